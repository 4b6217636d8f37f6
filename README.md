# Snowbrush-PF

Snowbrush-PF is the chirp point former of one receive channel of a coherent
FMCW lidar SoC. It takes 12-bit complex samples on a 32-bit AXI4-Stream,
windows each 1,024-sample chirp, transforms it with a streaming radix-2^4 FFT,
cancels the residual image of every bin, finds up-chirp and down-chirp peaks
with two CFARs, pairs them, and sends range, radial velocity and intensity out
as 64-bit AXI4-Stream points. Image pairs adapt the image-rejection
coefficients by LMS for the next chirp. The block is one flat level,
`snowbrush_pf`, in ASAP7, with 13 SRAM macros, full scan, memory BIST and an
embedded TAP whose controller, instruction register, BYPASS and IDCODE
follow IEEE 1149.1. The TAP has no boundary-scan register, EXTEST or
SAMPLE/PRELOAD, drives `tap_tdo` low outside the shift states, and has a
manufacturer field of zero in IDCODE. The block comes in two speed grades
of the core clock, 1.0 GHz and
1.1 GHz, with the same die, pins and macro places, so the SoC's floorplan
takes either grade unchanged. The 1.0 GHz grade's newest release, 1.5, is
an all-layer revision of release 1.4 that gates the clocks of idle macro
pins and idle register banks and is laid out afresh in the same die, with
new identifiers, `VERSION` 0x5B0105 and IDCODE 0x35B01001.

Release 1.5 is signed off on its layout of run `release_1_5b`, with
nothing pending. Its constraints time the scan enable in shift and capture
and the stream inputs in shift, so that every clock gate passes its clock
to the timer in every mode (Test timing of release 1.5, below).

![Routed layout of release 1.5 with its clock gates](doc/layout.png)

The picture is the routed layout of release 1.5, run `release_1_5b` (macros
in mirrored pairs on the north and south edges, samples entering on the
west, points leaving on the east, test pins on the south, power grid left
out), drawn by `scripts/layout_image.tcl`, with the 10 macro clock gates
framed in white at the clock pins of the spectrum, coefficient and
candidate-list macros and the 44 register-bank gates framed in black by
`scripts/mark_layout.py`. The picture without the frames is
[runs/release_1_5_layout.png](runs/release_1_5_layout.png), and release
1.4's is [runs/release_1_4_layout.png](runs/release_1_4_layout.png).

## Releases

Every figure in this README comes from the sign-off runs and own checks of
the release it names, unless the table names another source. Each layout
is built from the flow inputs of the commit given below. The [release
notes](doc/release_notes.rst) give the method, figures and rebuilds of
every release, and the run records in [runs/](runs/) give the detail.

| Grade | Release | Run | Layout built from commit | DEF sha256 | Sign-off |
|---|---|---|---|---|---|
| 1.0 GHz | 1.5, all-layer revision with clock gating (newest) | `release_1_5b` | 1852390 | 6e20aaa8... | SIGNOFF PASS with `--release`, 31 checks, nothing pending ([excerpt](runs/release_1_5_signoff.txt)) |
| 1.0 GHz | 1.4, a metal-only revision of release 1.3 with its spare cells | `release_1_4` | ef1110d | e8c5a3e2... | SIGNOFF PASS with `--release`, 31 checks, nothing pending ([excerpt](runs/release_1_4_signoff.txt)) |
| 1.1 GHz | 1.2, an ECO on release 1.1 | `release_1_2` | 87f08c7 | fbd5cec7... | SIGNOFF PASS with `--release`, 31 checks, nothing pending ([excerpt](runs/release_1_2_signoff.txt)) |

Release 1.5 ([runs/release_1_5.rst](runs/release_1_5.rst) for the gating
and its first layout, [runs/release_1_5b.rst](runs/release_1_5b.rst) for
the layout that is handed off) has release
1.4's function, register map, die, pins, pin order, macro places and power
grid, and its abstract differs from 1.4's only in the layout checksum and in
obstructions over the whole block on the RVT implant layers, which its
threshold swap brings. Its RTL is release 1.4's with two patches in
`eco/release_1_5`: the identifiers, and the power change
(`rtl_power.patch`). The power change puts an ICGx8DC gate at each of the
ten macro clock pins that the workload accesses on less than 90% of their
edges (four spectrum, two coefficient, both ports of the two candidate
lists), enabled by the chip enable at the pin after the BIST collar, and an
ICGx1 gate on each of 44 register banks that load under an RTL enable,
enabled by every condition under which the bank takes a new value (the
settings' core reset included), with the bank's own hold path removed. The
eight FFT delay-line pins, accessed on 99.9% of their edges, stay ungated.
The layout flow stitches the chains again by clock leaf once the tree is
built, lets the hold passes use the kit's HB cells, listed by each pass,
and swaps data-path cells from LVT and SLVT to RVT after the routed repair
where every path through them keeps +15 ps of setup at SS.

| Target of release 1.5 | Release 1.4 (run `release_1_4`) | Release 1.5 (run `release_1_5b`) |
|---|---|---|
| Sign-off power, sustained workload, TT: at most 50.0 mW | 59.72 mW | 47.22 mW |
| Hold buffers, own census: at most 2,500 | 3,542 | 2,375 (1,413 of them HB cells) |
| Every limit of the 1.0 GHz grade | met | met |

In the split of run `release_1_5`, whose layout drew 47.21 mW, the macro
gates save 9.26 mW and the bank gates 1.50 mW (1.78 mW predicted; the tree's buffers draw 0.75 mW less, since the flip-flops'
clock-pin load is charged to them), and the chains' 77 lockup latches in
place of 455, the hold buffers, other logic (0.24 mW of it from the swap) and leakage save 0.92 mW more
([power/README.rst](power/README.rst), Power split of release 1.5). The
gating check, the project's own, runs the workload on the patched RTL and
on the final netlist and passes all 54 gates, each passing exactly its
load edges; it fails on a gate enabled on every edge, on gates that block
an access and on the settings gate without its reset term (`make
gating-check REL=1.5`, in CI).

Test timing of release 1.5: its constraints (`constraints/release_1_5`)
time `scan_en` in shift against the scan ports' 4 ns budget and in capture
against a 3 ns lead from its fall to the first capture pulse, with its hold
at the clock edge, and time the stream inputs in shift with their budgets
of the other modes instead of holding them at 0. Held at 0, they made the
input buffer's bank gate look closed to the sign-off timer, which then left
the 68 clock pins behind it unclocked in shift. The flow's repairs, the
checks, the hand-off constraints and sign-off read these files. On run
`release_1_5b`, `scan_en` has +36.9 ps of setup at SS into the TAP's
falling-edge MBIST_CTRL flops in shift, +12.2 ps of hold at FF, and
+1,185 ps against the capture lead at SS. The own check `make
check-gate-clocks REL=1.5` reads each mode's constraints in the sign-off
timer and passes all 59 gates and 12,573 clock pins behind them in every
mode; it fails on release 1.4's shift constraints. Releases 1.1 to 1.4
keep their constraints, and their layouts and views rebuild unchanged.

Releases 1.0 to 1.3 and the 1.1 GHz grade's release 1.2 read `VERSION`
0x5B0100 and IDCODE 0x15B01001, and address 0x16 reads 0. Release 1.4
reads `VERSION` 0x5B0104 and IDCODE 0x25B01001, and release 1.5
0x5B0105 and 0x35B01001, both with `REFUSED` at 0x16. Releases 1.1 (run
`release_1_1`, DEF sha256 100457bd..., commit 7b902c7), 1.3 (run
`release_1_3`, DEF sha256 371abde4..., commit f3ca973) and 1.4 stay
buildable and signed off with their own configurations and views.

`make signoff` builds and signs off releases 1.1 to 1.5 in turn. It was run
from clean checkouts on 2026-12-27 in two parts side by side, each in a
clone of its own with an empty build folder, with make run without `-j`
and the sign-off command with `-j 6` (`NUM_CORES=6`) on this 15-core
machine: `make signoff REL=1.1`, then `REL=1.2` and `REL=1.3` at commit
1852390 (159 minutes, 07:50 to 10:29 UTC), and `make signoff REL=1.4`,
then `REL=1.5` at commit 3061292 (111 minutes, 08:57 to 10:49 UTC). The
second part had first been started at 08:31 and was stopped during release
1.4's sign-off for want of memory, then started again in the same clone,
where make reused the stages that it had built. Each part rebuilds what its
releases need, release 1.0's synthesis, floorplan and placement and release
1.3's layout included. Both parts ended with status 0. They rebuilt the
layouts of releases 1.0 to 1.5 byte for byte (DEF sha256 108f314c...,
100457bd..., fbd5cec7..., 371abde4..., e8c5a3e2... and 6e20aaa8...), and
sign-off's `rebuilt` check found every release's hand-off views as
committed. Sign-off gave SIGNOFF PASS on every release (31 checks, the
record compared), and every own layout and netlist check passed, each
failing on its bad input: 21, 21, 25, 32 and 36 make targets after the
sign-offs of releases 1.1 to 1.5 ([excerpt](runs/clean_signoff.txt)). The
commits after 3061292 change documents only.

RTL freeze was declared at commit f813d26 (`CAND_PER_HALF` = 16). Every RTL change
after it needs a reason from a report, a review or a failing test, given in
its commit message and in `runs/`. There have been two. The input stage of
release 1.1 answered review S7 and the two failing cases of the coefficient
port (commit bfe4097, [runs/release_1_1.rst](runs/release_1_1.rst)). The
refused-word flag and identifiers of release 1.4, a patch beside the
unchanged RTL, answer two weaknesses listed since release 1.1: releases
that read the same identifiers, and a refusal that software could not tell
from a malformed word (commit 122a48e,
[runs/release_1_4.rst](runs/release_1_4.rst)).

## Targets and results

Figures of release 1.5 are from run `release_1_5b` and those of release 1.2
from run `release_1_2`, unless the row names another source. Releases 1.1,
1.3 and 1.4 are in the [release notes](doc/release_notes.rst). The 1.1 GHz
grade is timed at 0.909 ns, its clock insertion is bound by 272.7 ps, and
its BIST-load check takes 3.3 mW a macro. Its other limits are those of the
1.0 GHz grade. A cell that reads "passes" means that the check passed on
that layout and its figure was not recorded.

| Target | Specification | 1.0 GHz grade, release 1.5 | 1.1 GHz grade, release 1.2 | Source |
|---|---|---|---|---|
| Throughput | one chirp per 1,024 cycles | 1,024 cycles a chirp (`bench_chirp_cycles`) | 1,024 cycles a chirp | sign-off `bench`, run `workload` |
| Input never stopped | `s_axis_tready` low at most 6,144 cycles with `m_axis_tready` high, any word sequence | at most 3,071 cycles over the twelve runs of the patched bench (`bench_max_max_ready_low`) | the RTL of release 1.1, and its twelve runs pass at 0.909 ns | sign-off `bench` |
| Identifiers and `REFUSED` | `VERSION` 0x5B0105, IDCODE 0x35B01001, `REFUSED` as in release 1.4 | read in the twelve runs of the patched bench; IDCODE shifted out of the final netlist in its BIST and four-state runs | 0x5B0100 and 0x15B01001, no `REFUSED` | sign-off `bench`, `make check-netsim` |
| Clock gating | idle macro edges and idle bank loads gated, every access and load passed | 10 macro gates and 44 bank gates; in the workload every idle edge gated and every load edge passed, on the patched RTL and the final netlist | none | own check `make gating-check`, `gating-check-netlist` |
| Equivalence | the layout equals the patched synthesis and the patched RTL | proved | proved | sign-off `equiv`, `rtl` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps, all four modes | slack >= 0 | 0.0 ps (time borrowed by a lockup latch behind a falling-edge TAP register, as in release 1.4), +20.2 ps between flip-flops (release 1.4: +44.2 ps; the threshold swap keeps +15 ps on every path through a swapped cell), `scan_en` +36.9 ps in shift and +1,185 ps against its 3 ns capture lead | 0.0 ps (the same latches), +7.4 ps between flip-flops | sign-off `slack`, `scripts/margins.py`, swap stage log |
| Hold at FF, 10 ps, all four modes | slack >= 0 | +7.2 ps, `scan_en` +12.2 ps | +7.9 ps | sign-off `slack` |
| Constrained endpoints | every register input timed in some mode | met in every mode: every clock gate passes its clock to the sign-off timer in all four modes, and all 12,573 clock pins behind the gates are clocked | met | sign-off `constrained`, own check `check-gate-clocks` |
| Clock skew, clock-pin slew | sign-off bars | 31.1 ps, 27.1 ps; macro gate outputs at most 46.4 ps at SS | 18.8 ps, passes | sign-off `clocks`, own check `check-clocks` |
| Clock insertion, latest register at SS | 30% of the core period | 289.2 ps of 300 (capture and shift; 285.6 ps in func) | 270.1 ps of 272.7 | own check `check-clocks` |
| Cells | about 52,000 planned, at most 156,000 | 58,146 in the synthesized netlist | 60,380, the netlist of release 1.1 | sign-off `size` |
| Candidates per half | 24 planned, 16 to 32 after trial synthesis | 16 (`CAND_PER_HALF`) | 16 | [runs/candidate_list_trial.rst](runs/candidate_list_trial.rst) |
| Die area | at most 31,350 um2 | 31,300 um2 (201.26 x 155.52 um), release 1.1's die | the same die | sign-off `goals` |
| Utilization and outline | 56%, 1.3:1 | 55.1%, 1.302:1, core 196.9 x 151.2 um, 10,059 um2 of cells | 56.4% in the same outline, 10,266.5 um2 of cells | own check `check-final` |
| SLVT share | at most 35% | 4.1% (35,330 cells swapped to RVT) | 8.8% | own check `check-final` |
| Hold buffers | at most 2,500 (release 1.5's target) | 2,375: 549 stitch, 717 macro input, 1,102 functional, 7 mixed | not counted | own check `make hold-census` |
| Scan chains | 20, within one flop, stitches at most 40 um | 20 chains of 625 to 626 cells, the 68 spare flops among them, stitched again by clock leaf, longest stitch 39.1 um, all shift in the final netlist's simulation | passes | own checks `check-final`, `check-chain-rules`, `check-scan` |
| Lockup latches | one at every clock and branch crossing of a chain | 77 crossings, each with a latch, and none at the 329 steps into gated banks of the same branch | passes, 450 latches | own checks `check-final`, `check-chain-rules` |
| Macro clock arrival | within 30 ps of its own branch's registers nearby | 9.4 ps, the gated pins through their gates | passes | own check `check-clocks` |
| BIST length | at most 30,000 cycles | 5,380 cycles through the TAP in the RTL bench (`bench_bist_cycles`), 5,340 on the final netlist with its 13 stuck bits found | 5,380 in the RTL bench, 5,340 on the final netlist at 0.909 ns with its 13 stuck bits found | sign-off `bench`, `make check-bist` |
| Static IR drop, sustained workload | at most 3% a rail | 2.19% | 2.51% | sign-off `ir` |
| Static IR drop, all macros in BIST | at most 3% a rail, every macro gate open | 1.60% VDD, 1.36% VSS | 1.79% | own check `ir-bist` |
| Barred cells | the platform's don't-use list | none but hand-placed cells named in the flow settings, the macro gates, the HB cells that the hold passes list and the RVT cells that the swap lists | passes | own check `check-cells` |
| Spare cells | every standard cell within 20 um (x plus y) of a cluster, a cluster in every macro channel | 68 clusters, every spare free, no spare flop behind a gate | none | own check `check-spares` |
| Decap | locked, in the final DEF | 2,420 cells, 383.6 um2, all in place | none placed (DECAP cells laid as fill only) | own check `check-spares` |
| Signal layers | M1 to M7, M8 and M9 power only | met | met | sign-off `routing` |
| DRC, LVS, routing | clean | 0 violations | 0 violations | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% lines and branches | 99.35% lines, 99.12% branches | 99.25% lines, 99.13% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Hand-off views | equal to a rebuild | 14 of 14 | 13 of 13 | sign-off `rebuilt` |
| Power |  | 47.2 mW on the sustained workload, estimated | 65.9 mW, estimated | sign-off `power` |

The macros have only a typical timing view, so every figure that rests on
them is an estimate and carries a 10% derate. The power figure and the drop
on the sustained workload rest on the kit Liberty's energy per macro clock
edge (1.345 pJ an edge of each clock pin). Sign-off's power report of
release 1.1 gives 1.86 to 5.22 mW a macro on the workload, a two-clock
register file counting both clock pins, and 36.4 mW for the 13 of the
block's 60.0 mW (36.4 of 59.7 mW in releases 1.3 and 1.4, and 27.1 of 47.2 mW in release 1.5, whose gated pins are charged only on their accesses). Neither figure counts
the decap, for which the kit states no capacitance. Only the own BIST-load check (`make ir-bist`) takes the
specification's 3 mW a macro at full access.

## Closed and open

Release 1.0 closed the review's findings F1 to F5, release 1.1 review S7,
release 1.2 the grade's findings G1 to G5, release 1.3 the spare-cell
findings H1 to H5, release 1.4 the metal-only findings I1 to I5, and
release 1.5 the power-recovery findings J1 to J5 and K1 to K3 and the
test-timing findings L1 to L3
([doc/design_review.rst](doc/design_review.rst)). Release 1.4 also closes
two weaknesses of releases 1.1 to 1.3: software can tell release 1.4 from
the others by `VERSION` and IDCODE, and a refused word from a malformed one
by `REFUSED`. The `Input never stopped` row now names the run that made its
figure, and the spare check and map give the reach of each kind of spare,
not only of the clusters. The release notes list everything that each
release closed.

Open, as known weaknesses rather than failed checks (every release unless
marked):

- Release 1.5: the macro-input hold class rose from 431 buffers in its
  first layout without gates (389 in release 1.4) to 717, at gated and
  ungated macros alike; the cause was not worked out. The routed repair
  uses plain buffers, not HB cells (962 of the 2,375 are BUFx2 or BUFx4).
  The latest register arrives at 289.2 ps of the 300 ps insertion bound at
  SS.
- Release 1.5: `scan_en` reaches the TAP's falling-edge MBIST_CTRL flops
  with only +36.9 ps of setup in shift at SS. The tester must keep to the
  integration guide's rules for changing it, and no bench of the block
  exercises them, since no capture is simulated.
  `scan_mode` stays held in every mode, because it selects the clocks and
  changes only while they are stopped.
- Release 1.5: the gating check counts gated edges against load conditions
  read by hand from release 1.4's RTL, on the workload and the bench's
  twelve runs. No run has an LMS write in the same cycle as a walk read,
  so the term of the coefficient write-word gates that keeps such a write
  from loading is never exercised, and three gates never load in the
  workload run. Which registers a gate clocks is left to the bench, since
  the hold paths are removed. Banks of kind `use` (CFAR windows and
  values, comparator scores, collar read words) stay ungated, with no
  proof that their held values are unused.
- Release 1.5: the abstract differs from release 1.4's in whole-block
  obstructions on the RVT implant layers as well as its checksum. The
  four-state bench's log counts the 59 gate enables that it watches among
  its "registers named after unit ports".
- The two mutants that sign-off's draw leaves alive, #25 (the always-on
  clock gate's `SE` at 1) and #101 (`coef_req_bin[9]` at 0 in the
  coefficient port's bank compare; #99 in the draw on release 1.5's
  patched RTL), can change no output, by an argument
  from the RTL and scratch builds, not by proof
  ([tb/README.rst](tb/README.rst), Surviving mutants). The new case
  `coef_banks` catches two neighbouring bank mutants instead.
- Release 1.4: a later fix near clusters 36 and 37 finds its nearest free
  gate of some kinds about 32 um away, and only two spare flops are left on
  the always-on branch, the nearest 230.6 um from the farthest cell; no
  spare flop sits behind the BIST clock gate. The reach is reported, not
  bounded.
- Release 1.4: the changed cones were found by comparing the two
  synthesised netlists over 65,536 random values (`check-changed-cones`),
  not by proof, and the nets of release 1.3 that the table names were found
  with scratch scripts that are not kept. The layout's function rests on
  sign-off's `equiv` and `rtl` and on the bench. The flag sits in a scan
  flop, so a scan test loads it; the core reset that follows clears it.
  The patched copy's case guide (`tests/cases/README.rst`) still lists the
  register reads of release 1.3.
- Release 1.5, first step: the prediction of 49.92 mW is 0.09 mW under the
  target, less than a new placement and clock tree can change, and it rests
  on a model of the gates at TT from the kit's Liberty, not on a layout.
  The load conditions of banks without an enable (kind `use`) were read
  from the RTL by hand and are not proven, so none of them was chosen. The
  bank counts run on the RTL alone. The census weighs skew by each
  branch's mean insertion at the fast corner, and counts connections, not
  the paths that made the repair add each buffer.
- Releases 1.1 to 1.3 read the same `VERSION` and IDCODE, and count a
  refused word in `BAD_WORDS` with reserved and discarded ones, with no
  flag to tell them apart.
- Releases 1.3 and 1.4: the decap count is checked against the insertion's
  own list from release 1.3's run.
- Releases 1.0 to 1.2 hold `DECAPx*_ASAP7_75t_SL` cells that the platform's
  fill list laid as fill after routing (1,598 cells in release 1.1),
  although the plan says that they hold no decap. They were left as they
  are.
- The 1.1 GHz grade's setup margin between flip-flops is 7.4 ps, and its
  insertion bound is met by 2.6 ps. The flow's own timing read 5 to 7 ps
  worse than sign-off's on its layouts, and no setup margin beyond zero is
  kept at sign-off for it.
- Release 1.1 changed the RTL and the bench in place instead of taking the
  requirements' ECO form, so release 1.0's full sign-off, its bench
  included, can no longer be run from this checkout, only its build and its
  timing (release notes, Release 1.1).
- Release 1.1's synthesised netlist is 1.0's with the input stage rebuilt
  from the new synthesis, because sign-off's `equiv` left the window's
  products undecided against a fresh synthesis of the whole RTL. Release
  1.3 is built from the fresh synthesis, and `equiv` proves it.
- The macros have typical views only, so every macro timing, power and drop
  figure is an estimate and carries a 10% derate.
- Sign-off takes the `tap_trst_n` release as a crossing of scheme "other"
  without verifying it. The bench shows the logic of the release at eight
  phases of `tap_tck`, not its timing.
- The bump pad size of 16 um is an assumption of the power grid.
- The list writer holds one redundant compare, whose mutant can only
  survive.
- The equivalence proof rests on 20,000 random cycles for part of its
  compare points (sign-off `rtl`): 1,188 of 38,780 in release 1.4, 1,189 of
  38,779 in release 1.3, 1,160 of 38,658 in release 1.1 and 1,159 in
  release 1.2.
- Sign-off's `drc` runs its deck on 68 of the die's 336 windows, and does
  not judge the markers of the rules that stock blocks break too (65,353 in
  14 rules on release 1.4, 65,346 on release 1.3, 66,288 on release 1.1,
  66,731 on release 1.2).

The integration guide lists the weaknesses that an integrator meets
([doc/integration.rst](doc/integration.rst), Known weaknesses).

## Using the repository

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Python 3 with NumPy, and the team's tools listed
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make signoff` | Every release in `signoff/` in turn (1.1, 1.2, 1.3, 1.4, 1.5), from a clean checkout to GDS and the hand-off views, then the sign-off command and the project's own layout and netlist checks; `REL=1.1` to `REL=1.5` does one |
| `make r15` | Release 1.5 to GDS in `build/r15`: the patched copy (`r15-design`), its synthesis (`r15-synth`), floorplan from the table, placement with spare cells, clock tree with the chains stitched again by leaf, routing with decap, routed repair, threshold swap and the final views (`r15-floorplan`, `r15-place`, `r15-cts`, `r15-grt`, `r15-route`, `r15-eco`, `r15-swap` for one stage) |
| `make gating-check`, `make gating-check-netlist` | Release 1.5's gated edges against each gate's load condition in the workload, on the patched RTL and on the final netlist ([power/README.rst](power/README.rst)) |
| `make check-chain-rules`, `make check-gate-clocks` | Release 1.5: lockup latches at every change of top-level branch and nowhere else, traced through the gates, and in each mode's constraints, read in the sign-off timer, every clock gate passing its clock and every clock pin behind the gates clocked |
| `make r14` | Release 1.4 to GDS in `build/r14`: the patched copy of the sources (`r14-design`), its synthesis (`r14-synth`) and reference netlist (`r14-splice`), the ECO table applied to release 1.3's final database (`r14-apply`), the changed nets routed with every other net held (`r14-route`), and the final report and GDS |
| `make check-changed-cones`, `make check-unproved`, `make check-wiring`, `make eco-paths`, `make spare-reach` | Release 1.4: the registers whose logic changed, the changed cones among the proof's unproved points, every untouched net's wiring against release 1.3, the paths through the ECO's nets, and the reach of each kind of free spare (`REL=1.3` writes 1.3's into `runs/`) |
| `make r13` | Release 1.3 to GDS in `build/r13`: floorplan from the table, placement with spare cells and the stitch, clock tree, routing with decap, routed repair, fill and the final views (`r13-floorplan`, `r13-place`, `r13-cts`, `r13-grt`, `r13-route`, `r13-eco` for one stage) |
| `make final` | Release 1.1 to GDS: release 1.0, then the functional ECO (`eco-synth`, `eco-target`, `eco-route`) and the release's synthesised netlist (`eco-splice`), in `build/eco` |
| `make grade` | Release 1.2, the 1.1 GHz grade, to GDS: release 1.1, then the grade's ECO (`grade-eco`), in `build/grade_1100` |
| `make synth`, `make place`, `make base` | Release 1.0: synthesis with cell counts by unit, placement, and the layout to GDS in `build/flow/final` |
| `make check-final`, `make check-macros`, `make check-clocks`, `make ir-bist`, `make check-cells`, `make check-spares` | Own checks of the final layout: outline, chains, SLVT share, macro places against the release it starts from, clock skew and insertion, drop under the BIST load, barred cells, and for releases 1.3 to 1.5 the spare cells and decap (1.4 against its ECO table); `REL` picks the release (1.4 by default) |
| `make views`, `make handoff` | Hand-off views of the final layout, and the copy of the committed ones into `handoff/` |
| `make check-lef check-lib check-sdc` | The abstract, the Liberty models and the stand-alone constraints checked against the layout |
| `make hold-census` | Hold buffers of the final layout by class, and the functional ones by the clock branches they join |
| `make r15-design` | Release 1.5's patched copy of the sources in `build/r15/design`: release 1.4's patches, then 1.5's identifier and power patches |
| `make access-count`, `make access-count-netlist`, `make power-split` | Release 1.4's macro accesses and bank loads in the workload run, on the patched RTL and on the final netlist, and the power split of its sign-off run with the saving of each possible clock gate ([power/README.rst](power/README.rst)) |
| `make paths` | Worst setup and hold paths of each mode and corner from the release's sign-off run |
| `make picture` | Picture of the final layout, with the spare clusters and decap of releases 1.3 and 1.4 marked, and the map of an ECO's cells or, for release 1.4, of its rerouted nets and used spares |
| `make check-scan check-bist check-fourstate NETLIST=...` | Scan shift, BIST and four-state simulations of a netlist, comparing the IDCODE of the release that `REL` names ([tb/netlist/README.rst](tb/netlist/README.rst)) |
| `make check-floorplan-table` | Die, core, pins and macros of release 1.5's placed design against release 1.3's floorplan table, which releases 1.4 and 1.5 keep |
| `make check-floorplan`, `make check-place`, `make timing` | Floorplan and scan targets, stage check in all four modes and timing of release 1.5's placed design, on release 1.5's constraints |
| `make equivalence`, `make equivalence-synth` | Proof that release 1.5's placed netlist, spare cells included, and its synthesized netlist equal its patched RTL (`equivalence-base` for release 1.0's placed netlist) |
| `make equivalence-eco` | Proof that the fresh synthesis of the checkout's RTL (release 1.1's) equals that RTL |
| `make ir-early` | Static drop of release 1.5's floorplanned grid, release 1.3's, under a uniform load |
| `python3 model/test_model.py` | The reference model's own tests |
| `signoff run signoff/snowbrush_pf_1_4.toml --only lock,design,bench` | Sign-off of release 1.4's patched sources and testbench (after `make r14-design`); `snowbrush_pf_1_3.toml` for release 1.3's, `snowbrush_pf_1_5.toml` for release 1.5's (after `make r15-design`) |
| `bash .ci/run` | What CI runs on every landing |

Every check target ending in `-bad` runs its check on a bad input and fails
unless the check does.

A stage is redone when the content of its inputs changes. `build/` is meant
to be a link to a scratch folder and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): what the block computes, bit for bit, and how it is built
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, resets and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): integrating the block: pins, clocks, budgets, resets, test modes, scan and BIST through the TAP, power and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run covering each finding
- [doc/release_notes.rst](doc/release_notes.rst): each release, newest first: its method, figures, rebuilds and what it closed
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [tests/cases/README.rst](tests/cases/README.rst): the generated test cases
- [model/README.rst](model/README.rst): the reference model
- [power/README.rst](power/README.rst): the macro access and bank load counts, the power split and the hold census
- [runs/](runs/): the record of each run that decided something
