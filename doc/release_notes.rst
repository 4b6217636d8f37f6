Snowbrush-PF release notes
==========================

Snowbrush-PF is released as layouts of one flat block in two speed grades
of the core clock, 1.0 GHz and 1.1 GHz, which share the die, pins and macro
places. Every release is signed off. Each release below names the run that its figures
come from, and that run's record in ``runs/`` holds the detail. The newest
release comes first.

=======  =======  ================================================  =================  ============
Release  Grade    Form                                              Run                DEF sha256
=======  =======  ================================================  =================  ============
1.5      1.0 GHz  All-layer revision of 1.4 with macro and bank     ``release_1_5b``   6e20aaa8...
                  clock gates
1.4      1.0 GHz  Metal-only revision of 1.3 with its spare cells   ``release_1_4``    e8c5a3e2...
1.3      1.0 GHz  All-layer revision of 1.1's RTL with spare cells  ``release_1_3``    371abde4...
                  and decap
1.2      1.1 GHz  ECO on the final database of release 1.1          ``release_1_2``    fbd5cec7...
1.1      1.0 GHz  Functional ECO on the final database of 1.0       ``release_1_1``    100457bd...
1.0      1.0 GHz  First implementation                              ``final_outline``  108f314c...
=======  =======  ================================================  =================  ============

Release 1.5: clock gating
-------------------------

Release 1.5 is an all-layer revision of release 1.4 and the current release
of the 1.0 GHz grade. It keeps release 1.4's function, register map and
pins, gates the clocks of idle macro pins and idle register banks, and
draws 47.2 mW on sign-off's sustained workload where release 1.4 draws
59.7 mW. Its constraints time the scan enable and the stream inputs in the
test modes (Test timing, below). It is signed off on run ``release_1_5b``
with nothing pending.

For users only the identifiers change:

==================  ======================  ======================
Item                Release 1.4             Release 1.5
==================  ======================  ======================
``VERSION`` (0x00)  0x5B0104                0x5B0105
IDCODE              0x25B01001 (version 2)  0x35B01001 (version 3)
``REFUSED`` (0x16)  Refused-word flag       Unchanged
==================  ======================  ======================

Releases 1.0 to 1.3 read ``VERSION`` 0x5B0100 and IDCODE 0x15B01001,
release 1.4 reads 0x5B0104 and 0x25B01001, and release 1.5 reads 0x5B0105
and 0x35B01001. ``REFUSED`` is at address 0x16 in releases 1.4 and 1.5,
and that address is unused before. The 1.1 GHz grade stays at release 1.2
with the identifiers of releases 1.0 to 1.3 (Interface, Identifiers by
release). The cases of release 1.5 differ from release 1.4's only in the
answers to reads of ``VERSION``.

The release takes the ECO form of the requirements. ``rtl/``, ``tb/``,
``tests/`` and ``model/`` stay as release 1.3 has them, and ``make
r15-design`` applies the patches of ``eco/release_1_4`` and then those of
``eco/release_1_5`` to a copy in ``build/r15/design``. Release 1.5's
identifier patches for the bench, model and cases were locked with the
bench before the power change was made (design review J5). The power
change is ``eco/release_1_5/rtl_power.patch``, and its gate set comes from
the measurement of release 1.4 (``runs/release_1_5_measure.rst``).

The clock gating
~~~~~~~~~~~~~~~~

Ten macro clock pins are gated: those of the four spectrum macros and the
two coefficient macros, and both ports of the two candidate lists. Each has
a gate of its own on an ICGx8DC cell, whose enable is the chip enable at
the pin after the BIST collar's multiplexer, so a BIST run clocks the macro
as before. The worst output slew of these gates is 46.4 ps at SS and
22.5 ps at FF. The eight pins of the FFT delay lines are accessed on nearly
every edge and stay ungated.

Forty-four register banks, 2,267 registers in all, are gated through ICGx1
cells with their test enable on ``scan_en``, so every bank shifts in scan
shift. A bank gate opens under every condition in which the bank takes a
new value, its synchronous reset included (design review K1). The banks'
hold paths are removed, so a wrong enable is a functional fault that the
bench can see. The five branch gates and the TAP clock multiplexer are as
in release 1.4.

Layout flow and threshold swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is laid out afresh in release 1.4's die (201.26 by 155.52 um),
pins, pin order, macro places and power grid, with release 1.3's spare
clusters and decap and every spare free. It is built by ``make r15`` in
``build/r15`` with the settings of ``flow/release_1_5.mk`` and the
constraints of ``constraints/release_1_5``, from the flow of commit 1852390
(DEF sha256 6e20aaa8...), and judged by ``signoff/snowbrush_pf_1_5.toml``
against the 1.0 GHz grade's locked limits. Its frozen check holds ports, pins, pin order and outline to
release 1.4's final DEF. Four changes of the flow scripts take effect for
release 1.5 alone:

* Each macro gate stays at its pin in place of the pin's clock buffer, and
  its clock input is hung on the nearest clock leaf after the tree is built
  (design review J1).
* Every clock trace of the flow and of the checks passes through bank and
  macro gates to the branch gate above them, and no spare flop or macro
  gate hangs behind a bank gate (design review K2).
* Once the tree is built, each chain is stitched again in order of clock
  leaf. Leaf changes fell from 5,527 to 1,406 and lockup latches from 455
  to 77, with 20 chains of 625 to 626 cells and a longest stitch of
  39.6 um (design review J4).
* The hold passes of the tree and global-route repairs may use HB1xp67 to
  HB4xp67, and the barred-cell check admits an HB cell only where a hold
  pass listed it. Setup repair keeps the don't-use list.

After the routed repair, a stage of its own (``r15-swap``) moves data-path
cells from LVT and SLVT to RVT where every path through them keeps at least
+15 ps of setup at SS. It moved 35,330 cells: 1,622 buffers, 13,162
inverters and 20,546 logic cells, and no flip-flop. Clock-network cells,
lockup latches, the scan muxes of the asynchronous-reset flops and spare,
tie and decap cells are never swapped (design review K3). Leakage fell from
2.497 to 2.237 mW at SS and from 1.731 to 1.713 mW at FF, of which the
macros draw 1.676 mW at each corner. By the router's own timing after the
swap, the worst setup slack at SS is +15.0 ps in func, capture and mbist,
and +23.3 ps in shift, on ``scan_en``'s path into ``u_tap.g_ctrl[5]``.

Test timing
~~~~~~~~~~~

Release 1.5 reads its own constraints, ``constraints/release_1_5``, which
set one flag before reading the common file of releases 1.1 to 1.4. They
differ in two places:

* ``scan_en`` is timed in shift with the other scan inputs, from 0 to 4 ns
  after the clock edge, and in capture it is bounded to 3 ns from its
  change to the first capture pulse, with its hold at the clock edge. It
  is held low in func and mbist only. The integration guide gives the
  tester both rules (Scan).
* The stream inputs are timed in shift with their budgets of the other
  modes instead of being held at 0. Held at 0, they made the enable of the
  input buffer's bank gate constant, and the sign-off timer took the gate
  as closed although its test enable opens it in shift (design review L1).

The flow's repairs, the threshold swap, the checks, the hand-off
constraints and sign-off read these files. On the final layout ``scan_en``
has +36.9 ps of setup at SS into the TAP's falling-edge MBIST_CTRL flops in
shift, +12.2 ps of hold at FF and +1,185 ps against the capture bound at
SS. Sign-off's configuration of release 1.5 holds the stream inputs in
shift to the budgets that the specification gives them in the other modes.

Figures
~~~~~~~

The figures of release 1.5 are from sign-off's whole run of the released
layout (run ``release_1_5b``) and from the project's own checks on it, and
those of release 1.4 from run ``release_1_4``:

=====================================  ===========================  ===========================
Figure                                 Release 1.4                  Release 1.5
=====================================  ===========================  ===========================
Power, sustained workload, TT          59.724 mW                    47.218 mW (target at most
                                                                    50.0 mW)
Hold buffers (own census)              3,542                        2,375 (target at most
                                                                    2,500)
Setup at SS, every path                0.0 ps (lockup latches       0.0 ps (the same)
                                       borrowing)
Setup at SS between flip-flops         +44.2 ps                     +20.2 ps
Hold at FF                             +8.2 ps                      +7.2 ps
Clock skew                             19.8 ps                      31.1 ps
Clock-pin slew                         29.2 ps                      27.1 ps
Insertion, latest register, SS (own    264.5 ps                     289.2 ps
check, bound 300 ps)
Static drop, sustained workload        2.27%                        2.19%
Synthesized cells                      59,942                       58,146
Cell area                              10,258.4 um2                 9,896.4 um2
Utilization                            56.4% (own outline check)    55.1% (sign-off)
SLVT share (own check)                 6.9%                         4.1%
Wire length                            355.7 mm                     319.4 mm
Lockup latches                         493                          77
Longest stitch                         34.1 um                      39.1 um
Coverage, lines and branches           99.26%, 99.13%               99.35%, 99.12%
Mutants caught, all and control        29 of 30, 19 of 20           29 of 30, 19 of 20
=====================================  ===========================  ===========================

The layout holds 63,690 placed cells, with no router violation and no DRC
error. The split below is of run ``release_1_5``, the first layout of these
gates, which drew 47.215 mW. Of the 12.51 mW saved, the macro gates save 9.26 mW, as the
measurement of release 1.4 predicted, and the bank gates 1.50 mW against
1.78 mW predicted. Most of the rest comes from the layout: 0.75 mW in the
tree's buffers and inverters, 0.47 mW in other logic (0.24 mW of it from
the threshold swap), 0.25 mW in the lockup latches, 0.15 mW in the hold
buffers and 0.05 mW of leakage. The run record gives every class and gate
(``runs/release_1_5.rst``, Power).

The hold census (``make hold-census REL=1.5``) counts 549 buffers on scan
stitches, 717 at macro inputs, 1,102 functional and 7 mixed, against
1,289, 389, 1,846 and 18 in release 1.4. Of the 2,375, 1,413 are HB cells,
all of which the tree stage's hold pass lists (the global routes' pass
lists none), and 962 are BUFx2 and BUFx4 cells.

Checks
~~~~~~

Sign-off's ``--record`` run of the released layout wrote its row of
``signoff.csv``, and its ``--release`` run gave SIGNOFF PASS with nothing
pending (``runs/release_1_5_signoff.txt``).

The project's own checks ran on the released layout as follows:

* The gating check (``make gating-check REL=1.5``) passes all 54 gates on
  the patched RTL's workload run, on each of the bench's twelve runs and
  on the final netlist: every gate passes its load edges and no idle edge.
  It fails on each of its bad inputs (Power measurements, Clock gating
  check).
* ``make check-gate-clocks REL=1.5`` reads each mode's constraints in the
  sign-off timer. In all four modes every one of the 59 gates passes its
  clock and all 12,573 clock pins behind them have one.
  ``check-gate-clocks-bad`` fails on release 1.4's shift constraints, with
  ``u_input.u_gate_buffer`` closed and 68 clock pins unclocked.
* The netlist simulations run on the final netlist with IDCODE 0x35B01001:
  a scan shift through the 20 chains with their 77 lockup latches, a clean
  BIST run in 5,340 cycles and one for each of the 13 stuck bits, and the
  four-state reset from closed and from unknown gates, with the enables of
  the 59 clock gates and ``u_regs.refused`` watched. Each fails on its bad
  netlist (Netlist simulations, Results of release 1.5).
* The hand-off views are in ``handoff/release_1_5`` (14 files). The
  abstract equals release 1.4's in size, pins and M1 to M8 obstructions.

The design review's findings J1 to J5, K1 to K3 and L1 to L3 name the
check or run that covers each (Design review, Review of the power-recovery
revision and Review of release 1.5's test timing).

``make signoff`` ran from clean checkouts in two parts side by side,
releases 1.1 to 1.3 at commit 1852390 and 1.4 and 1.5 at commit 3061292,
with ``NUM_CORES=6`` (159 and 111 minutes). Every layout of releases 1.0
to 1.5 rebuilt byte for byte and every hand-off view as committed, sign-off
gave SIGNOFF PASS on every release, and every own check passed with each
bad input failing (``runs/clean_signoff.txt``).

Open in this release
~~~~~~~~~~~~~~~~~~~~

* The macro-input hold class rose from 389 buffers in release 1.4, and
  431 in release 1.5's first layout without gates, to 717. The cause was
  not worked out (``runs/release_1_5.rst``, Hold buffers).
* The abstract differs from release 1.4's in whole-block obstructions on
  the RVT implant layers (RVTN and RVTP), which the threshold swap brings,
  as well as in its checksum. An SoC flow that compares the abstract with
  release 1.4's must accept these two layers (Integration guide,
  Release 1.5, power revision).
* The routed repair buffers with BUFx2 and BUFx4 and cannot take HB cells
  without a change to the tool scripts in ``tools/``. 962 of the hold
  buffers are of those two cells.
* ``scan_en`` reaches the TAP's falling-edge MBIST_CTRL flops with only
  +36.9 ps of setup in shift at SS, and no bench simulates a capture, so the
  tester's rules for changing it (Integration guide, Scan) are exercised by
  no run. ``scan_mode`` stays held in every mode, because it selects the
  clocks and changes only while they are stopped.
* The gating check's workload run, its only run on the final netlist,
  never starts the LMS, so the LMS term of the two coefficient write-word
  gates is judged only in the bench's other runs (``make gating-check-runs
  REL=1.5``), where it loads, and a copy of the RTL without the term fails
  the bench's ``adapt`` run. No run of the bench puts an LMS write in the
  same cycle as a walk read, so the part of the term that stops the load
  behind a walk read is never exercised. Both were found by a probe that
  ran the gating check on the twelve runs with these conditions alone in
  its gate table, in a scratch folder.

Release 1.4: the refused-word flag
----------------------------------

Release 1.4 is a metal-only revision of release 1.3 in the 1.0 GHz grade.
For users it adds one register and changes the identifiers:

==================  ==================================  ======================================
Item                Releases 1.0 to 1.3                 Release 1.4
==================  ==================================  ======================================
``VERSION`` (0x00)  0x5B0100                            0x5B0104
IDCODE              0x15B01001 (version 1)              0x25B01001 (version 2)
``REFUSED`` (0x16)  Unused address, reads 0             [0] set by the first refused
                                                        configuration word, cleared only by a
                                                        core reset
``BAD_WORDS``       Reserved-type, discarded and        Unchanged
                    refused words (from release 1.1)
==================  ==================================  ======================================

``REFUSED`` lets software tell a refusal of the input stage from a
malformed word, which ``BAD_WORDS`` counts alike. Reserved-type and
discarded words do not set it, and a BIST run and the coefficient clear
leave it as it is. A read of it behind a refused word returns 1, as the
status registers are read in stream order, but a read that is itself
refused still gets no answer (Interface, Refused-word flag). Traffic that
keeps to the programming rules gets the same output words as from release
1.3, apart from the answer to a read of ``VERSION``. Release 1.4 reads the
new identifiers, and releases 1.0 to 1.3 the old ones. The 1.1 GHz grade
stays at release 1.2 with the old identifiers. The flag removes a weakness
listed for releases 1.1 to 1.3 (Integration guide, Known weaknesses).

The release takes the ECO form of the requirements. ``rtl/``, ``tb/``,
``tests/`` and ``model/`` stay as release 1.3 has them, and the RTL, bench,
cases and model of release 1.4 are patches in ``eco/release_1_4`` that
``make r14-design`` applies to a copy in ``build/r14/design``. The layout
changes release 1.3's final database in metal alone, as the committed
table ``eco/release_1_4/eco_table.tsv`` gives it (Specification,
Metal-only revision of release 1.4). The flag is held in the spare flop of
cluster 37 on the always-on branch, and bits 0 and 2 of the read answer and
bits 28 and 29 of the IDCODE capture are patched with spare gates of
clusters 21, 36 and 37. No cell is added, moved or removed. The layout is
built by ``make r14`` in ``build/r14`` and judged by
``signoff/snowbrush_pf_1_4.toml``, whose frozen check holds the base
layers, pins, pin order, outline and clock tree to release 1.3's final DEF.
Its hand-off views are in ``handoff/release_1_4``, and the SoC takes it in
place of release 1.3 with nothing changed but the identifiers (Integration
guide, Release 1.4, metal-only revision). The review's findings I1 to I5
and their fixes are in the design review (Review of the metal-only
revision).

The table uses 13 of the 884 spare cells: one flop, one AOI22, one OAI22,
four NAND2, two NOR2 and four inverters. Sign-off's ``frozen`` counts 0
cells added, removed, resized or moved and 31 nets routed again, 12 of
them new. Every other net keeps release 1.3's wiring, the 493 clock nets
among them (``make check-wiring``). Run ``release_1_4`` gave **SIGNOFF
PASS** with ``--record`` (30 checks) and with ``--release``, and every own
check passed, each failing on its bad input (``runs/release_1_4.rst``).
Its figures equal release 1.3's: +44.2 ps of setup between flip-flops at
SS, 0.0 ps through the two borrowing lockup latches, +8.2 ps of hold at
FF, 19.8 ps of skew, 264.5 ps of insertion, 59.7 mW, and drops of 2.27%
on the workload and 1.61% under the BIST load. The worst paths through the
ECO's nets have +153.6 ps of setup and +20.6 ps of hold. ``rtl`` leaves
1,188 of 38,780 compare points to random cycles, none of them in a changed
cone, and ``equiv`` proves the layout equal to release 1.3's synthesised
netlist with ``u_input``, ``u_regs`` and ``u_tap`` rebuilt from the
synthesis of the patched RTL.

``make signoff`` in a clean checkout of commit 057505d built and signed off
releases 1.1 to 1.4 in turn in 245 minutes (make without ``-j``, sign-off
with ``-j 6``). It rebuilt the layouts of releases 1.0 to 1.4 byte for byte
and every release's hand-off views as committed, gave SIGNOFF PASS on each
with 31 checks, and every own check passed and failed on its bad input.

Release 1.3: spare cells and decap
----------------------------------

Release 1.3 is an all-layer revision of the 1.0 GHz grade and its current
release. It lays out release 1.1's RTL, unchanged, afresh from the fresh
synthesis of that RTL, in release 1.1's die, pins, pin order and macro
places, and adds spare cells and decap, so that a later logic fix of the
block can be made in metal only. The RTL is that of release 1.1, so IDCODE
and ``VERSION`` read as in release 1.1. Releases 1.1 and 1.2 stay as they
were, buildable from the same checkout with their own configurations and
views, and the 1.1 GHz grade stays at release 1.2 without spares.

The layout is built by ``make r13`` in ``build/r13`` from the flow inputs
of commit f3ca973 (DEF sha256 371abde4...) and judged by
``signoff/snowbrush_pf_1_3.toml`` against the 1.0 GHz grade's locked limits
(``runs/release_1_3.rst``). Die, core, pins and macro places come from a
table written once from release 1.1's final DEF, and the stitch keeps the
scan pins where the table puts them. The layout holds 68 spare clusters of
13 cells (884 cells, 97.2 um2), every standard cell within 17.7 um of a
cluster and every macro channel with a cluster 15 um in, and 2,296 locked
decap cells (341.2 um2). Its hand-off views, with the spare map, are in
``handoff/release_1_3``. The abstract equals release 1.1's but for its
header's checksum.

The sign-off command gives **SIGNOFF PASS** on the layout with ``--record``
(30 checks) and with ``--release`` (31 checks, the record and the 14 rebuilt
hand-off views among them), with nothing pending
(``runs/release_1_3_signoff.txt``), and every own layout and netlist check
passes on it, each failing on its bad input. Beside release 1.1, setup
between flip-flops is +44.2 ps (+53.5 ps), hold +8.2 ps (+7.9 ps), the
static drop 2.27% on the workload (2.28%) and 1.61% under the BIST load
(1.63%), power 59.7 mW estimated (60.0 mW), SLVT 6.9% (6.1%), and the
chains hold 625 to 626 cells with 493 lockup latches. CI passed in a fresh
clone with an empty HOME at commit c9b3e26 (15 passed, 0 failed), with its
flow through placement now that of release 1.3.

``make signoff`` in a clean checkout of commit 6fb862d built and signed off
releases 1.1, 1.2 and 1.3 in turn in 179 minutes (make without ``-j``, the
sign-off command with ``-j 4``). It rebuilt the layouts of 1.0, 1.1, 1.2
and 1.3 byte for byte (DEF sha256 108f314c..., 100457bd..., fbd5cec7...
and 371abde4...) and every release's hand-off views as committed, and
passed every step: SIGNOFF PASS on each release (31 checks, the record
compared), then every own check and its bad-input run.

Closed in this release: the spare cells and decap with the review's
findings H1 to H5 (``doc/design_review.rst``), and four faults found in
reading release 1.2. The README is short and the release history is here.
``make signoff`` builds and signs off every configuration in ``signoff/``.
The two surviving mutants got a better test, ``coef_banks``, which catches
two bank mutants that no earlier run caught, and an argument in the bench
README for why neither survivor can change an output. The path excerpts'
second line is labelled "worst to non-latch", which is what it selects.

Found and left alone: releases 1.0 to 1.2 hold ``DECAPx*_ASAP7_75t_SL``
cells laid as fill by the platform's fill list (1,598 cells and 254.1 um2
in release 1.1), although the plan said that they hold none. The plan's
cluster of "14 cells" is 13 by its own list and area.

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 is a second speed grade of the block, with the core clock at
1.1 GHz (0.909 ns) in the functional, capture and BIST modes. It keeps the
die, pins, pin order, macro places and placement of release 1.1, so the
SoC's floorplan takes either grade unchanged. It changes no logic and no
RTL. Its hand-off views are in ``handoff/grade_1100``, and its abstract
equals 1.1's but for its header's checksum.

The grade is an ECO on the final database of release 1.1, built from the
flow inputs of commit 87f08c7 (DEF sha256 fbd5cec7...), and its
`run record <../runs/release_1_2.rst>`__ gives the method in full. At
0.909 ns release 1.1's layout missed setup by 37.5 ps on 207 endpoints, all
of them register to register but one port path
(`first timing <../runs/release_1_2_first_timing.txt>`__). The ECO swaps
1,539 cells between LVT and SLVT, which share footprints, and the router's
routed repair then resizes 294 cells and adds 549 buffers. The repair moves
cells to make room for larger ones, so every moved cell of 1.1 is returned
to its place afterwards. Sign-off's ``frozen`` check finds no cell moved and
the clock tree unchanged. Four tries shaped the method, and the run record
gives each.

The grade is signed off. The sign-off command gives SIGNOFF PASS on it with
``--record`` (30 checks) and with ``--release`` (31 checks, the record and
the 13 rebuilt hand-off views among them), against the grade's own
configuration ``signoff/snowbrush_pf_1100.toml`` and limits, with nothing
pending (`sign-off excerpt <../runs/release_1_2_signoff.txt>`__). Every own
layout and netlist check passes on it. At the end of this work the 1.0 GHz
grade's own ``--release`` run gave SIGNOFF PASS again (31 checks, nothing
pending, `excerpt <../runs/release_1_1_signoff_at_1_2.txt>`__).

Figures of the 1.1 GHz grade are from its sign-off runs and own checks, run
``release_1_2``, beside those of release 1.1 from run ``release_1_1``:

=====================================  ==================================  ====================================
Figure                                 1.0 GHz grade (release 1.1)         1.1 GHz grade (release 1.2)
=====================================  ==================================  ====================================
Setup at SS between flip-flops         +53.5 ps at 1.0 ns                  +7.4 ps at 0.909 ns
Setup at SS, every path                0.0 ps (two lockup latches          0.0 ps (the same latches)
                                       borrowing)
Hold at FF, every mode                 +7.9 ps                             +7.9 ps
Clock insertion, latest register, SS   270.1 ps (bound 300)                270.1 ps (bound 272.7)
Cell area, utilization                 10,219 um2, 56.2%                   10,266.5 um2, 56.4%
SLVT share                             6.1%                                8.8%
Power, sustained workload (estimated)  60.0 mW                             65.9 mW
Static drop, sustained workload        2.28%                               2.51%
Static drop, BIST load                 1.63% (3 mW a macro)                1.79% (3.3 mW a macro)
BIST on the final netlist              5,340 cycles, 13 stuck bits found   5,340 cycles, 13 stuck bits found
Bench, coverage, mutants               twelve runs pass; 99.25% lines,     the same twelve runs pass at
                                       99.13% branches; 29/30, 19/20       0.909 ns; 99.25% lines, 99.13%
                                                                           branches; 29/30, 19/20
=====================================  ==================================  ====================================

``make signoff GRADE=1100`` builds release 1.0, then 1.1, then the grade,
and runs the sign-off command and the own checks on the grade. In a clean
checkout of commit a784c66 it rebuilt the layouts of release 1.0, 1.1 and
the grade byte for byte (DEF sha256 108f314c..., 100457bd... and
fbd5cec7...) and the grade's 13 hand-off views as committed. It passed every
step: the sign-off command with SIGNOFF PASS (31 checks, the record
compared), then every own layout and netlist check and its bad-input run.
CI passed in a fresh clone with an empty HOME at commit 731c43a (12 passed,
0 failed), with the bench at the grade's clock among its steps.

Closed in this release are the grade itself, with the review's findings G1
to G5 (Design review, Review of the 1.1 GHz grade), and three faults of
release 1.1:

* The views have rules for the final database, DEF and parasitics, so a
  parallel make builds them. A dry run of ``make -j4 signoff`` in a fresh
  clone found a rule for every file. The runs named here used make without
  ``-j`` and the sign-off command with ``-j 4``.
* The ECO form of release 1.1 is written down (Release 1.1 below).
* What the power figures rest on is written down (README, Targets and
  results).

Open in this release are the grade's setup margin between flip-flops of
7.4 ps and its insertion bound, which is met by 2.6 ps. The flow's own
timing read 5 to 7 ps worse than sign-off's on these layouts, and no setup
margin beyond zero is kept at sign-off for it. The earlier releases'
weaknesses stand for the grade too.

Release 1.1
-----------

Release 1.1 removes the one way a host could stop the block's input for
good (review S7). The input stage now refuses, and counts in
``BAD_WORDS``, every coefficient access or read request inside a chirp that
could wait for samples behind it, and an access between chirps drains the
FFT at once (Interface, Coefficient port). With ``m_axis_tready`` high,
``s_axis_tready`` is never low for more than 6,144 cycles. Legal traffic
gives the same words as in 1.0, and ``bench_chirp_cycles`` stays 1,024. The
layout of release 1.1 is built from the flow inputs of commit 7b902c7 (DEF
sha256 100457bd...). The commits after it, up to the release's record,
change records, documents, checks and CI only.

The layout is a functional ECO on the final database of release 1.0
(`run record <../runs/release_1_1.rst>`__). ``make final`` rebuilds 1.0
from its own RTL (``rtl/release_1_0`` holds its two changed files). It then
rebuilds the input stage's register inputs from the new RTL's synthesis
inside 1.0's netlist, stitches the seven new registers into the chains, and
lets the router place and route only what changed. The ECO added 75 cells
(7 registers, 43 gates and 25 inverters), removed 3, resized and moved
none, and rerouted 238 nets. The outline, pins, placement and clock tree of
1.0 are kept, as sign-off's ``frozen`` check shows. Every margin is that of
1.0, with setup at 0.0 ps (two lockup latches borrowing, +53.5 ps between
flip-flops) and hold at +7.9 ps in every mode
(`worst paths <../runs/release_1_1_paths.txt>`__). The added and removed
cells are mapped in the `ECO map <../runs/release_1_1_eco_map.png>`__.

On this layout the sign-off command gives SIGNOFF PASS with ``--record``
(30 checks passed) and with ``--release`` (31 checks passed, the record and
the 13 rebuilt hand-off views among them), with nothing pending
(`sign-off excerpt <../runs/release_1_1_signoff.txt>`__). Every one of the
project's own layout and netlist checks passes. ``make signoff`` in a clean
checkout of commit cbe6659 rebuilt both layouts (DEF sha256 108f314c... and
100457bd...), the release's synthesised netlist and all 13 hand-off views
byte for byte as committed. It passed every step: the sign-off command with
SIGNOFF PASS (31 checks, the record compared), then every own layout and
netlist check and its bad-input run. CI passed in a fresh clone with an
empty HOME at commit de11743 (11 passed, 0 failed).

The hand-off views in ``handoff/`` were rebuilt from the ECO layout. The
chain map and scan netlist take the new registers, and the Liberty models
gain 7.7 um2 and up to 6.4 ps of clock-to-output on ``s_axis_tready``. The
constraints and abstract change only in figures of their headers and 0.2 ps
of clock insertion.

Release 1.0 stays buildable from this checkout. ``make base`` rebuilds its
layout in ``build/flow/final``, byte for byte the DEF that was signed off
(sha256 108f314c...). Its sign-off record stays in
``runs/release_signoff.txt``, because the sign-off configuration and the
bench now read the RTL of 1.1. Timing checks of 1.0 alone can still be run
with ``-D build=build/flow --only slack``.

Release 1.1 does not take the form that the requirements give an ECO
(Requirements, Sign-off). In that form the frozen design's RTL and scripts
stay as they are, an RTL or test change is a patch in ``eco/`` that make
applies to a copy, and the ECO has a sign-off configuration of its own with
the same limits. In 1.1 the RTL and the bench were changed in place, 1.0's
two changed RTL files were kept in ``rtl/release_1_0``, and the one
configuration, ``signoff/snowbrush_pf.toml``, became 1.1's. This was done
because the bench, the reference model and the sign-off command read the
RTL where it stands. As a result, 1.0's full sign-off, its bench included,
can no longer be run from this checkout, only its build and its timing.
From release 1.2 on the requirements' form is kept. The 1.1 GHz grade has
its own configuration, ``signoff/snowbrush_pf_1100.toml``, and an RTL
change for it would be a patch in ``eco/``.

Closed in this release are review S7, with the two failing cases of 1.0 as
bench cases (``coef_hang`` and ``coef_hang_read``) and a random interleave
of configuration words with samples and back-pressure, all run in the
twelve sign-off runs, and a test that sees a one-LSB change of the FFT's
twiddle rounding after stage 8 (the ``adapt`` case). The input stage is the
one RTL change after the freeze (commit bfe4097). The weaknesses that stay
open are listed in the README.

Release 1.0
-----------

Release 1.0 is the layout of run ``final_outline``
(`run record <../runs/final_outline.rst>`__), built from the flow inputs of
commit 4bfb473. The commits after it, up to the release's record, change
records, documents and checks only. ``make signoff`` in a clean checkout of
commit 7d8503a rebuilt the same DEF and netlist byte for byte and passed
every step: the sign-off command with SIGNOFF PASS (30 checks, the record
compared), then every own layout and netlist check and its bad-input run.

On this layout the sign-off command gives SIGNOFF PASS both with
``--record`` (29 checks passed) and with ``--release`` (30 checks passed,
the record and the 13 rebuilt hand-off views among them), with nothing
pending (``runs/final_outline_signoff.txt``, ``runs/release_signoff.txt``).
Every one of the project's own checks of the final layout passes as well.
The block is flat, so its own timing is the flat timing. Its figures beside
those of release 1.1 are in the run record of release 1.1 (Sign-off and own
checks).

Closed in this release are the outline at 56% sized from the routed area,
the barred cells kept out of every repair, the hand-off views with their
checks (``handoff/`` and the integration guide), and the review's findings
F1 to F5 (Design review).

Two weaknesses of release 1.0 alone were closed in release 1.1:

* The coefficient port stops the input for good if its programming rules
  are broken (review S7).
* The FFT's twiddle rounding after stage 8 has no test that sees a one-LSB
  change.

Its equivalence proof rests on 20,000 random cycles for 1,154 of its 38,637
compare points (sign-off ``rtl``). The README's open items on the macro
views, the ``tap_trst_n`` release, the bump pad size and the list writer's
redundant compare held for release 1.0 as well.
