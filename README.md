# Snowbrush-PF

Snowbrush-PF is the chirp point former of one receive channel of a coherent
FMCW lidar SoC. It takes 12-bit complex samples on a 32-bit AXI4-Stream,
windows each 1,024-sample chirp, transforms it with a streaming radix-2^4 FFT,
cancels the residual image of every bin, finds up-chirp and down-chirp peaks
with two CFARs, pairs them, and sends range, radial velocity and intensity out
as 64-bit AXI4-Stream points. Image pairs adapt the image-rejection
coefficients by LMS for the next chirp. The block is one flat level,
`snowbrush_pf`, in ASAP7 at 1.0 GHz, with 13 SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP. Release 1.2 adds a 1.1 GHz speed grade of the
same block in the same outline and pins.

![Routed layout of the block](doc/layout.png)

The picture is the routed layout of release 1.1, run `release_1_1` (macros in mirrored
pairs on the north and south edges, samples entering on the west, points
leaving on the east, test pins on the south; power grid left out), drawn by
`scripts/layout_image.tcl`.

## Release 1.2: the 1.1 GHz grade

Release 1.2 is a second speed grade of the block, with the core clock at
1.1 GHz (0.909 ns) in the functional, capture and BIST modes, and the die,
pins, pin order, macro places and placement of release 1.1, so that the
SoC's floorplan takes either grade unchanged. It is signed off: the sign-off
command gives **SIGNOFF PASS** on it with `--record` (30 checks) and with
`--release` (31 checks, the record and the 13 rebuilt hand-off views among
them; [runs/release_1_2_signoff.txt](runs/release_1_2_signoff.txt)), against the grade's own configuration
`signoff/snowbrush_pf_1100.toml` and limits, with nothing pending, and every
own layout and netlist check passes on it. The 1.0 GHz grade, release 1.1,
stays as it was, and the tables below describe it: at the end of this work
its own `--release` run again gave SIGNOFF PASS (31 checks, nothing
pending; [runs/release_1_1_signoff_at_1_2.txt](runs/release_1_1_signoff_at_1_2.txt)).

The grade is an ECO on the final database of release 1.1
([runs/release_1_2.rst](runs/release_1_2.rst)), built from the flow inputs
of commit 87f08c7 (DEF sha256 fbd5cec7...). It changes no logic and no RTL.
At 0.909 ns release 1.1's layout missed setup by 37.5 ps on 207 endpoints,
all register to register but one port path
([runs/release_1_2_first_timing.txt](runs/release_1_2_first_timing.txt)).
The ECO swaps 1,539 cells between LVT and SLVT, which share footprints, and
the router's routed repair resizes 294 and adds 549 buffers. The repair
moves cells to make room for larger ones, so every moved cell of 1.1 goes
back to its place afterwards, and sign-off's `frozen` check finds no cell
moved and the clock tree unchanged. Four tries shaped this; the record
gives each. The grade's hand-off views are in `handoff/grade_1100`, and its
abstract equals 1.1's but for its header's checksum.

| Figure | 1.0 GHz grade (release 1.1) | 1.1 GHz grade (release 1.2) |
|---|---|---|
| Setup at SS between flip-flops | +53.5 ps at 1.0 ns | +7.4 ps at 0.909 ns |
| Setup at SS, every path | 0.0 ps (two lockup latches borrowing) | 0.0 ps (the same latches) |
| Hold at FF, every mode | +7.9 ps | +7.9 ps |
| Clock insertion, latest register at SS | 270.1 ps (bound 300) | 270.1 ps (bound 272.7) |
| Cell area, utilization | 10,219 um2, 56.2% | 10,266.5 um2, 56.4% |
| SLVT share | 6.1% | 8.8% |
| Power, sustained workload (estimated) | 60.0 mW | 65.9 mW |
| Static drop, sustained workload | 2.28% | 2.51% |
| Static drop, BIST load | 1.63% (3 mW a macro) | 1.79% (3.3 mW a macro) |
| BIST on the final netlist | 5,340 cycles, 13 stuck bits found | 5,340 cycles, 13 stuck bits found |
| Bench, coverage, mutants | as listed below | the same twelve runs pass at 0.909 ns; 99.25% lines, 99.13% branches; 29/30, 19/20 |

Figures of the 1.1 GHz grade are from its sign-off runs and own checks
(run `release_1_2`). `make signoff` builds and signs off the 1.0 GHz grade
from a clean checkout, and `make signoff GRADE=1100` the 1.1 GHz grade:
both build release 1.0, then 1.1, and the second then the grade, before the
sign-off command and the own checks. `make signoff GRADE=1100` in a clean
checkout of commit a784c66 rebuilt the layouts of release 1.0, 1.1 and the
grade byte for byte (DEF sha256 108f314c..., 100457bd... and fbd5cec7...)
and the grade's 13 hand-off views as committed, and passed every step: the
sign-off command with SIGNOFF PASS (31 checks, the record compared), then
every own layout and netlist check and its bad-input run. CI passed in a
fresh clone with an empty HOME at commit 731c43a (12 passed, 0 failed), the
bench at the grade's clock among its steps.

Closed in this release: the grade itself, with its review findings G1 to
G5 ([doc/design_review.rst](doc/design_review.rst)), and three faults of
release 1.1: the views now have rules for the final database, DEF and
parasitics, so that a parallel make builds them (a dry run of `make -j4
signoff` in a fresh clone found a rule for every file; the runs named here
used make without `-j` and the sign-off command with `-j 4`), and the
README states the ECO form of 1.1 and what the power figures rest on. Open: the grade's
setup margin between flip-flops is 7.4 ps and its insertion bound is met by
2.6 ps; the flow's own timing read 5 to 7 ps worse than sign-off's; and the
earlier releases' weaknesses stand for it too.

## Release 1.1

Release 1.1 removes the one way a host could stop the block's input for
good (review S7): the input stage now refuses, and counts in `BAD_WORDS`,
every coefficient access or read request inside a chirp that could wait for
samples behind it, and an access between chirps drains the FFT at once
([doc/interface.rst](doc/interface.rst), Coefficient port). With
`m_axis_tready` high, `s_axis_tready` is never low for more than 6,144
cycles. Legal traffic gives the same words as in 1.0, and
`bench_chirp_cycles` stays 1,024. The layout of release 1.1 is built from the
flow inputs of commit 7b902c7 (DEF sha256 100457bd...); the commits after it
change records, documents, checks and CI only.

The layout is a functional ECO on the final database of release 1.0
([runs/release_1_1.rst](runs/release_1_1.rst)). `make final` rebuilds 1.0
from its own RTL (`rtl/release_1_0` holds its two changed files), rebuilds
the input stage's register inputs from the new RTL's synthesis inside 1.0's
netlist, stitches the seven new registers into the chains, and lets the
router place and route only what changed. The ECO added 75 cells (7
registers, 43 gates, 25 inverters), removed 3, resized and moved none, and
rerouted 238 nets; outline, pins, placement and clock tree of 1.0 are kept,
as sign-off's `frozen` check shows. Every margin is that of 1.0: setup 0.0
ps (two lockup latches borrowing, +53.5 ps between flip-flops) and hold
+7.9 ps in every mode ([runs/release_1_1_paths.txt](runs/release_1_1_paths.txt)).
The added and removed cells are mapped in
[runs/release_1_1_eco_map.png](runs/release_1_1_eco_map.png).

On this layout the sign-off command gives **SIGNOFF PASS** with `--record`
(30 checks passed) and with `--release` (31 checks passed, the record and
the 13 rebuilt hand-off views among them), with nothing pending
([runs/release_1_1_signoff.txt](runs/release_1_1_signoff.txt)), and every one of the
project's own layout and netlist checks passes. `make signoff` in a clean
checkout of commit cbe6659 rebuilt both layouts (DEF sha256 108f314c... and
100457bd...), the release's synthesised netlist and all 13 hand-off views
byte for byte as committed, and passed every step: the sign-off command
with SIGNOFF PASS (31 checks, the record compared), then every own layout
and netlist check and its bad-input run. CI passed in a fresh clone with
an empty HOME at commit de11743 (11 passed, 0 failed). The hand-off views in
`handoff/` were rebuilt from the ECO layout: the chain map and scan netlist
take the new registers, the Liberty models 7.7 um2 more and up to 6.4 ps
more clock-to-output on `s_axis_tready`, and the constraints and abstract
change only in figures of their headers and 0.2 ps of clock insertion.

Release 1.0 stays buildable from this checkout: `make base` rebuilds its
layout in `build/flow/final`, byte for byte the DEF that was signed off
(sha256 108f314c...). Its sign-off record stays in
`runs/release_signoff.txt`, because the sign-off configuration and the
bench now read the RTL of 1.1; timing checks of 1.0 alone can still be run
with `-D build=build/flow --only slack`.

Release 1.1 does not take the form that the requirements give an ECO
(Requirements, Sign-off). There the frozen design's RTL and scripts stay as
they are, an RTL or test change is a patch in `eco/` that make applies to a
copy, and the ECO has a sign-off configuration of its own with the same
limits. In 1.1 the RTL and the bench were changed in place, 1.0's two
changed RTL files were kept in `rtl/release_1_0`, and the one configuration,
`signoff/snowbrush_pf.toml`, became 1.1's. The reason was that the bench,
the reference model and the sign-off command read the RTL where it stands.
As a result, 1.0's full sign-off, its bench included, can no longer be run
from this checkout, only its build and its timing. From release 1.2 on the
requirements' form is kept: the 1.1 GHz grade has its own configuration,
`signoff/snowbrush_pf_1100.toml`, and an RTL change for it would be a patch
in `eco/`.

Closed in this release: review S7, with the two failing cases of 1.0 as
bench cases (`coef_hang`, `coef_hang_read`) and a random interleave of
configuration words with samples and back-pressure, all run in the twelve
sign-off runs; and a test that sees a one-LSB change of the FFT's twiddle
rounding after stage 8 (the `adapt` case).

## Release 1.0

Release 1.0 is the layout of run `final_outline` (`runs/final_outline.rst`),
built from the flow inputs of commit 4bfb473; the commits after it change
records, documents and checks only. `make signoff` in a clean checkout of
commit 7d8503a rebuilt the same DEF and netlist, byte for byte, and passed
every step: the sign-off command with SIGNOFF PASS (30 checks, the record
compared), then every own layout and netlist check and its bad-input run. On this
layout the sign-off command gives **SIGNOFF PASS** both with `--record` (29
checks passed) and with `--release` (30 checks passed, the record and the 13
rebuilt hand-off views among them), with nothing pending
(`runs/final_outline_signoff.txt`, `runs/release_signoff.txt`). Every one of
the project's own checks of the final layout passes as well. The block is
flat, so its own timing is the flat timing.

Closed in this release: the outline at 56% sized from the routed area, the
barred cells kept out of every repair, the hand-off views with their checks
(`handoff/`, [doc/integration.rst](doc/integration.rst)), and the review's
findings F1 to F5 ([doc/design_review.rst](doc/design_review.rst)).

Open, as known weaknesses rather than failed checks (release 1.1 unless
marked):

- Release 1.0 only: the coefficient port stops the input for good if its
  programming rules are broken (review S7).
- A refused word is counted in `BAD_WORDS` with reserved and discarded ones,
  and `VERSION` still reads 0x5B0100, since the scenarios read it.
- The release's synthesised netlist is 1.0's with the input stage rebuilt
  from the new synthesis, because sign-off's `equiv` left the window's
  products undecided against a fresh synthesis of the whole RTL; CI proves
  that fresh synthesis equal to the RTL.
- The macros have typical views only, so every macro timing, power and drop
  figure is an estimate and carries a 10% derate.
- Sign-off takes the `tap_trst_n` release as a crossing of scheme "other"
  without verifying it; the bench shows the logic of the release at eight
  phases of `tap_tck`, not its timing.
- The bump pad size of 16 um is an assumption of the power grid.
- Release 1.0 only: the FFT's twiddle rounding after stage 8 has no test
  that sees a one-LSB change. In both releases the list writer holds one
  redundant compare, whose mutant can only survive.
- The equivalence proof rests on 20,000 random cycles for 1,160 of its
  38,658 compare points (sign-off `rtl`; 1,154 of 38,637 in 1.0).

RTL freeze was declared at commit f813d26 (list depth 16). Every RTL change
after it needs a reason from a report, a review or a failing test, given in
its commit message and in `runs/`. There has been one, the input stage of
release 1.1, for review S7 and the two failing cases of the coefficient
port (commit bfe4097, `runs/release_1_1.rst`).

## Targets and results

Figures are from run `release_1_1`, the layout of release 1.1, unless the row
names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one chirp per 1,024 cycles | 1,024 cycles a chirp (`bench_chirp_cycles`) | sign-off `bench`, run `workload` |
| Input never stopped | `s_axis_tready` low at most 6,144 cycles with `m_axis_tready` high, any word sequence | at most 3,071 cycles over the twelve runs (`bench_max_max_ready_low`), the refusal and interleave cases among them | sign-off `bench` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps, all four modes | slack >= 0 | 0.0 ps (time borrowed by two lockup latches behind falling-edge TAP registers); +53.5 ps between flip-flops | sign-off `slack`; `scripts/margins.py` |
| Hold at FF, 10 ps, all four modes | slack >= 0 | +7.9 ps | sign-off `slack` |
| Clock skew, clock-pin slew | sign-off bars | 18.9 ps, 30.9 ps | sign-off `clocks` |
| Cells | about 52,000 planned; at most 156,000 | 60,380 in the release's synthesised netlist (60,092 in 1.0), `CAND_PER_HALF` = 16 | sign-off `size` |
| Die area | at most 31,350 um2 | 31,300 um2 (201.26 x 155.52 um) | sign-off `goals` |
| Utilization and outline | 56%, 1.3:1 | 56.2%, 1.302:1, core 196.94 x 151.20 um | own check `check-final` |
| SLVT share | at most 35% | 6.1% | own check `check-final` |
| Scan chains | 20, within one flop, stitches at most 40 um | 20 chains of 621 to 622 cells, longest stitch 29.2 um (pins included), 450 lockup latches; all shift in the final netlist's simulation | own checks |
| Lockup latches | one at every clock and branch crossing of a chain | 450 crossings, each with a latch | own check `check-final` |
| Macro clock arrival | within 30 ps of its own branch's registers nearby | 5.5 ps | own check `check-clocks` |
| BIST length | at most 30,000 cycles | 5,380 cycles through the TAP in the RTL bench (`bench_bist_cycles`); at most 5,340 on the final netlist; 5,125 inside the controller, counted from the RTL | sign-off `bench`, `make check-bist`, specification (Test architecture) |
| Static IR drop, sustained workload | at most 3% a rail | 2.28% | sign-off `ir` |
| Static IR drop, all macros in BIST | at most 3% a rail | 1.62% VDD, 1.63% VSS | own check `ir-bist` |
| Barred cells | the platform's don't-use list | none but hand-placed cells named in the flow settings | own check `check-cells` |
| Signal layers | M1 to M7, M8 and M9 power only | met | sign-off `routing` |
| DRC, LVS, routing | clean | 0 violations | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% lines and branches | 99.25% lines, 99.13% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Hand-off views | equal to a rebuild | 13 of 13 | sign-off `rebuilt` |
| Power | | 60.0 mW on the sustained workload, estimated | sign-off `power` |

The macros have only a typical timing view, so every figure that rests on
them is an estimate and carries a 10% derate. The power figure and the drop
on the sustained workload rest on the kit Liberty's energy per macro clock
edge (1.345 pJ an edge of each clock pin): sign-off's power report of
release 1.1 gives 1.86 to 5.22 mW a macro on the workload, a two-clock
register file counting both clock pins, and 36.4 mW for the 13 of the
block's 60.0 mW. Only the own BIST-load check (`make ir-bist`) takes the
specification's 3 mW a macro at full access.

## Using the repository

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Python 3 with NumPy, and the team's tools listed
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make synth` | Synthesis of release 1.0's RTL, cell counts by unit |
| `make place` | Floorplan, power grid, scan swap, placement and stitching of release 1.0 |
| `make base` | Release 1.0 to GDS: clock tree, routing, repair, fill and the final views, in `build/flow/final` |
| `make final` | Release 1.1 to GDS: release 1.0, then the functional ECO (`eco-synth`, `eco-target`, `eco-route`) and the release's synthesised netlist (`eco-splice`), in `build/eco` |
| `make grade` | Release 1.2, the 1.1 GHz grade, to GDS: release 1.1, then the grade's ECO (`grade-eco`), in `build/grade_1100` |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then the sign-off command and the project's own layout and netlist checks, for release 1.1 |
| `make signoff GRADE=1100` | The same for release 1.2; `GRADE=1100` points every check, view and picture target below at the grade |
| `make check-final`, `make check-macros`, `make check-clocks`, `make ir-bist`, `make check-cells` | Own checks of the final layout: outline, chains, SLVT share, macro places against the layout the release starts from, clock skew and insertion, drop under the BIST load, barred cells |
| `make views`, `make handoff` | Hand-off views of the final layout, and the copy of the committed ones into `handoff/` |
| `make check-lef check-lib check-sdc` | The abstract, the Liberty models and the stand-alone constraints checked against the layout |
| `make hold-census` | Hold buffers of the final layout by class |
| `make paths` | Worst setup and hold paths of each mode and corner from the release's sign-off run |
| `make picture` | Picture of the final layout and the map of the ECO's cells |
| `make check-scan check-bist check-fourstate NETLIST=...` | Scan shift, BIST and four-state simulations of a netlist ([tb/netlist/README.rst](tb/netlist/README.rst)) |
| `make timing` | Timing of the placed design in each mode |
| `make equivalence` | Proof that the placed netlist of release 1.0 equals its RTL |
| `make equivalence-eco` | Proof that the synthesis of the release's RTL equals that RTL |
| `make check-floorplan` | Floorplan and scan targets held to the plan |
| `make ir-early` | Static drop of the floorplanned grid under a uniform load |
| `python3 model/test_model.py` | The reference model's own tests |
| `signoff run signoff/snowbrush_pf.toml --only lock,design,bench` | Sign-off of the sources and testbench |
| `bash .ci/run` | What CI runs on every landing |

A stage is redone when the content of its inputs changes. `build/` is meant
to be a link to a scratch folder and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): what the block computes, bit for bit, and how it is built
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, resets and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): integrating the block: pins, clocks, budgets, resets, test modes, scan and BIST through the TAP, power and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run covering each finding
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [tests/cases/README.rst](tests/cases/README.rst): the generated test cases
- [model/README.rst](model/README.rst): the reference model
- [runs/](runs/): the record of each run that decided something
