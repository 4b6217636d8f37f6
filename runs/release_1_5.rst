Run release_1_5: clock gating and a fresh layout of the 1.0 GHz grade
======================================================================

Release 1.5 is an all-layer revision of release 1.4 in the 1.0 GHz grade,
with the same function, register map and pins, and the identifiers
``VERSION`` 0x5B0105 and IDCODE 0x35B01001. It gates the clocks of ten
macro pins and 44 register banks, and is laid out afresh in release 1.4's
die, pins, macro places and grid, with release 1.3's spare clusters and
decap and every spare free. Its RTL, bench, cases and model are release
1.4's with the patches of ``eco/release_1_4`` and ``eco/release_1_5``
applied, in the copy that ``make r15-design`` writes to
``build/r15/design``. ``make r15`` builds the layout in ``build/r15`` with
the settings of ``flow/release_1_5.mk``, and ``signoff/snowbrush_pf_1_5.toml``
judges it against the 1.0 GHz grade's locked limits. The targets of this
step are at most 50.0 mW at sign-off on the sustained workload (release
1.4: 59.72 mW) and at most 2,500 hold buffers (3,542). The layout of this
run has DEF sha256 97e9d0a0... It is the layout of run g2 below (DEF
sha256 b129ccaf...) after the threshold swap, which moved 35,491
data-path cells to RVT. Release 1.5 is handed off on run ``release_1_5b``,
the same flow with release 1.5's own constraints, which time the scan
enable and the stream inputs in the test modes (``release_1_5b.rst``); the
``make check-shift-gates`` named below was replaced then.

The gating
----------

The power patch (``eco/release_1_5/rtl_power.patch``, commit b913d8b)
takes its gate set from the first step's prediction (run record "Release
1.5, first step", section Prediction): every macro pin accessed in less
than 90% of its edges, and every bank with an RTL enable and a positive
predicted saving.

===========  ====================  =========================================  =====
Gates        Cell                  Enable                                     Count
===========  ====================  =========================================  =====
Macro gates  ICGx8DC, SE tied low  chip enable at the macro pin, after the    10
                                   collar's multiplexer
Bank gates   ICGx1, SE on          every condition under which the bank       44
             ``scan_en``           takes a new value, its reset included
===========  ====================  =========================================  =====

The macro gates sit on the four spectrum macros, the two coefficient
macros and both ports of the two candidate lists. The eight FFT
delay-line pins stay ungated, since they are accessed on 99.9% of their
edges. The bank gates replace each bank's hold path, so a wrong enable is
a functional fault. The settings gate opens on the core reset as well as
on a write (design review K1). The bench passes its twelve runs on the
patched copy.

The gating check (Power measurements, section "Clock gating check")
passes all 54 gates on the patched RTL's workload run, on each of the
bench's twelve runs and on the final netlist of run g1 below, and fails on
each of its five bad inputs. The answer gate enabled on every edge passes
8,674 idle edges while the bench still passes, which is the fault that
only this check sees. On the final netlists of run g2 (sha256
ee4b941d...) and of run release_1_5 after the threshold swap (sha256
532ff154...), with the same workload and seed, the check passes all 54
gates too, each gate cell passing exactly the RTL run's load edges.

Layout flow
-----------

Four changes to the flow scripts, each for release 1.5 alone, make the
fresh layout (commits 057ff8a, de06b11, 4f2a0ed and 6fe63f0). Release 1.3's
placement, tree and global-route databases rebuild byte for byte with
them.

* A macro gate stays at the clock pin it drives, and its clock input, not
  the pin, is hung on the nearest leaf after the tree is built, in place
  of the pin's ``clkbuf_macro`` buffer (design review J1). In the flow
  scripts' runs all ten gates stood 1.2 to 6.8 um from their pins, hung on
  leaf buffers 1.2 to 27.9 um away.
* The scan stitch, the spare flops' clock and the leaf search trace a
  clock through bank and macro gates to the branch gate above them (design
  review K2). A leaf is a net that drives register or macro clock pins
  directly, so no macro gate and no spare flop hangs behind a bank gate.
* Once the tree stands, each chain is stitched again in its own cells in
  order of clock leaf, within the 40 um rule and with a lockup latch at
  every change of top-level branch or polarity (design review J4).
* The hold pass of the tree's and the global routes' repair may use
  HB1xp67 to HB4xp67, and lists the ones it put in for the barred-cell
  check. Setup repair keeps the don't-use list. The routed repair cannot
  use HB cells without a change in ``tools/``, so it still buffers with
  BUFx2 and BUFx4.

The reorder on the gated netlist, before and after, as the tree stage's
log gives it (the chain check of the final layout, which counts the
stitches to the scan pins, gives 39.6 um as the longest):

=====================  ==========  =========
Chains                 Before      After
=====================  ==========  =========
Leaf changes           5,527       1,406
Lockup latches         455         77
Longest stitch         32.0 um     39.1 um
Total stitch length    39,037 um   21,980 um
=====================  ==========  =========

Runs
----

The runs of this step, with the hold buffers that each stage's repair put
in, from the repair logs. The trial runs stopped at global route and ran
in a folder of their own.

==================  ===========================  ======  ======  ======  ===================================
Run                 Netlist and scripts          Tree    Global  Routed  Outcome
                                                 stage   route   repair
==================  ===========================  ======  ======  ======  ===================================
first layout        identifier patches only,     2,243   0       1,370   3,613 hold buffers, the census
                    release 1.4's tree and                               baseline before any gate
                    repair
trial               identifier patches only,     1,120   0       not     the two levers work without gates
                    reorder and HB                               run
g1                  gated, release 1.4's tree    3,281   0       1,346   4,627 hold buffers, 48.17 mW, every
                    and repair                                           design check of sign-off passed
trial               gated, reorder alone         2,743   0       not     the reorder is worth 538 buffers
                                                                 run     at the tree stage
trial               gated, HB alone              2,021   0       not     the HB cells are worth 1,260
                                                                 run
g2                  gated, reorder and HB        1,453   0       903     2,356 hold buffers, and 16 input
                                                                         buffers sized to HB cells
release_1_5         g2 with the threshold swap   1,453   0       903     the released layout, hold buffers
                                                                         as in g2
==================  ===========================  ======  ======  ======  ===================================

Run g1 was the first layout of the gated RTL, with the macro gates at
their pins but before the reorder and the HB cells. Its power already met
the target, but it held 4,627 hold buffers, more than release 1.4. A
whole sign-off run of it passed 29 checks, ``slack``, ``clocks``,
``equiv``, ``rtl``, ``gatesim`` and ``mutants`` among them, with
48.172 mW and +7.9 ps of hold, and failed only ``rebuilt`` and ``record``,
because release 1.5's abstract and its row of ``signoff.csv`` did not
exist yet. Its layout is not released.

In run g2 the tree stage's setup pass put in 68 buffers and its hold
pass 1,385, all of the latter HB cells. The global routes needed none, and
the routed repair added 903 BUFx2 and BUFx4. By the flow's own final
timing no mode had a setup violation (worst slack 0.0 ps, total 0), and
hold had +7.6 ps at the fast corner.

A whole sign-off run of g2 passed 28 checks, with 47.517 mW and +7.5 ps
of hold, and failed ``rebuilt`` and ``record`` as g1 did, and
``constrained``, which found one endpoint timed in no mode in shift, the
D pin of the core reset synchronizer's first stage
(``u_core_reset_sync.u_first.u_flop``). Run g1, without the reorder and
the HB cells, had passed it. A whole sign-off run of the released layout
gave the same 28 passes and the same three failures, with 47.215 mW.

The ``constrained`` failure is a fault of the sign-off timer. In shift the
stream inputs are held at 0, so the enable of ``u_input.u_gate_buffer`` is
a constant 0, and only its test enable, at 1 in shift, passes the clock,
as the kit's Liberty statetable gives it. The timer's logic values give
the gate's output as 0 (ENA 0, SE 1, GCLK 0, read with the timer on the
final netlist), so the 68 registers behind it have no clock in shift, and
the synchronizer's first stage, whose D the chain alone drives in shift
and whose chain predecessor is ``u_input.buffer[0][31]``, is timed in no
mode. In g1 a lockup latch preceded it. The router clocks all 2,267
registers behind the bank gates in shift and times the endpoint at
+66.5 ps of hold at SS and +27.1 ps at FF (``make check-shift-gates
REL=1.5``, which fails with that gate's test enable held low). The row
stands in ``signoff/pending`` with a reason that starts with ``tool:``.

Power
-----

The figures are from the power check's instance table of each sign-off
run, on ``test=workload`` at TT over 8,677.5 ns, split by ``make
power-split`` (``scripts/power_split.py``). Run release_1_5's figures come
from a whole sign-off run of the released layout (DEF sha256
97e9d0a0...), and g2's from one of the same layout before the threshold
swap. The split of release_1_5 is ``release_1_5_power_split.tsv`` and each
gate's saving ``release_1_5_power_gates.tsv``, both written by that
script.

======================================  ===============  ===============  ===============  ===============
Class                                   release_1_4 mW   g1 mW            g2 mW            release_1_5 mW
======================================  ===============  ===============  ===============  ===============
Macro clock pins (18)                   34.611           25.410           25.410           25.410
Macro input pins and outputs            0.065            0.063            0.063            0.063
Macro leakage                           1.676            1.676            1.676            1.676
Clock network                           4.896 (481)      4.291 (877)      4.090 (795)      4.090 (795)
(tree buffers and inverters)            4.665 (457)      4.113 (809)      3.912 (727)      3.912 (727)
(macro pin buffers)                     0.225 (18)       0.118 (8)        0.117 (8)        0.117 (8)
(macro gates)                           none             0.037 (10)       0.037 (10)       0.037 (10)
(bank gates)                            none             0.019 (44)       0.019 (44)       0.019 (44)
(branch gates)                          0.006 (5)        0.006 (5)        0.006 (5)        0.006 (5)
(TAP clock mux)                         0.000 (1)        0.000 (1)        0.000 (1)        0.000 (1)
Registers (flip-flops, lockup latches)  12.883 (12,999)  11.263 (12,962)  11.065 (12,584)  11.051 (12,584)
Hold buffers                            0.331 (3,542)    0.374 (4,627)    0.187 (2,356)    0.183 (2,356)
Other logic                             5.139            4.979            4.911            4.668
Cell leakage                            0.123            0.116            0.115            0.074
Total, equal to the report              59.724           48.172           47.517           47.215
======================================  ===============  ===============  ===============  ===============

Figures in brackets are instances.

Release 1.5 draws 47.21 mW, 12.51 mW less than release 1.4 and 2.79 mW
under the target. The first step predicted 48.68 mW for this gate set.
The threshold swap took 0.30 mW off run g2's 47.52 mW: 0.24 mW of other
logic, whose RVT cells draw less internal power at TT, and 0.04 mW of
leakage.

Each gate's saving is measured between release 1.4's run and release
1.5's, in dynamic power: for a macro pin, the pin and its clock buffer in
1.4 less the pin and its gate now; for a bank, its flip-flops in 1.4 less
the same flip-flops and the gate now (Power measurements, section "Power
split of release 1.5"). For run release_1_5, in mW:

=========================================  =====  ======  =====  =====  =====  ======  =========  ==========
Gates                                      Flops  Before  After  Gate   Tree   Saving  Predicted  Difference
                                                                        below
=========================================  =====  ======  =====  =====  =====  ======  =========  ==========
spectrum macros (4)                               6.972   2.857  0.021         4.095   4.097      -0.002
coefficient macros (2)                            3.486   2.063  0.014         1.409   1.409      0.000
candidate write ports (2)                         3.486   0.060  0.001         3.425   3.425      0.000
candidate read ports (2)                          0.422   0.089  0.001         0.332   0.332      0.000
``u_regs`` settings and answer             226    0.285   0.000  0.001  0.000  0.284   0.306      -0.022
``u_input`` buffer                         66     0.096   0.074  0.002  0.029  0.020   0.028      -0.008
``u_input`` tag                            82     0.103   0.000  0.000  0.000  0.102   0.112      -0.010
``u_output`` data and skid                 129    0.162   0.002  0.001  0.001  0.160   0.193      -0.033
``u_spec_writer`` tag head and next        168    0.198   0.000  0.001  0.000  0.196   0.240      -0.044
``u_spec_writer`` quarter words (4)        136    0.164   0.048  0.004  0.022  0.111   0.136      -0.025
FFT stages 1 and 2, odd and even (4)       192    0.277   0.185  0.006  0.048  0.085   0.132      -0.047
``u_backend`` pend, cur, spec_wdata        299    0.244   0.033  0.001  0.013  0.210   0.254      -0.044
``u_backend`` coefficient write words (2)  128    0.104   0.005  0.001  0.002  0.099   0.118      -0.019
candidate writer kept and write (4)        246    0.189   0.007  0.001  0.002  0.181   0.201      -0.020
``u_pairing`` bcast, point, queue          242    0.026   0.005  0.000  0.002  0.021   0.024      -0.003
``u_pairing`` comparators (16)             336    0.032   0.003  0.000  0.000  0.028   0.038      -0.010
Macro gates (10)                                  14.365  5.069  0.037         9.259   9.263      -0.004
Bank gates (44)                            2,250  1.880   0.363  0.018  0.118  1.498   1.782      -0.284
=========================================  =====  ======  =====  =====  =====  ======  =========  ==========

Runs g2 and g1 give the same savings within 0.001 mW in every row, but
for the tree below the bank gates in g1 (0.130 mW).

The macro gates save what the first step predicted, 9.26 mW. This follows
from the method, since a pin's power is its counted edges at sign-off's
charge in both runs. The check that does not rest on the model is the
macros' own rows of the instance table, which fell from 36.351 to
27.149 mW, by 9.20 mW, and which the model meets within 0.6% in both
runs. A gate draws 0.3 to 0.7 uW at the candidate ports and 5.1 to 6.8 uW
at the spectrum and coefficient macros, against the 1.3 to 12.0 uW of the
clock buffer that it replaces.

The bank gates save 1.50 mW against 1.78 mW predicted. The prediction
charged each idle edge of a flip-flop with its own clock energy (1.278 fJ)
and its clock pin's 0.49 fF at 0.7 V (0.24 fJ). The instance table charges
the pin's capacitance to the tree buffer that drives it, not to the
flip-flop, so the flip-flops' rows show only the first part, about 84% of
the predicted saving, and that is what the banks show (the settings bank,
for one, saves 0.093 of 0.112 mW). The rest appears in the clock tree,
whose buffers and inverters draw 0.75 mW less than in release 1.4
although there are 727 of them against 457, because 2,250 flip-flops hang
behind closed gates on most edges. The tree buffers below the bank gates
draw 0.118 mW, which no prediction counted, most of it below the busy
gates of the FFT stages' write words (0.048 mW), the input buffer
(0.029 mW) and the spectrum writer's quarter words (0.022 mW). Those
banks also load on 25% to 71% of their edges, so they save least.

The rest of the difference from release 1.4 comes from the layout:

==============  ===========  ===========  ===========  ===========
Part            release_1_4  g1           g2           release_1_5
==============  ===========  ===========  ===========  ===========
Lockup latches  0.274 (493)  0.160 (455)  0.028 (77)   0.028 (77)
Hold buffers    0.331        0.374        0.187        0.183
                (3,542)      (4,627)      (2,356)      (2,356)
Other logic     5.139        4.979        4.911        4.668
Cell leakage    0.123        0.116        0.115        0.074
==============  ===========  ===========  ===========  ===========

Figures are in mW, instances in brackets. The reorder removed 378 lockup
latches, and the hold buffers' power halved with their count. Other logic,
which held the banks' hold paths (release 1.4's ``u_regs.settings`` takes
its D from an AO32 that holds the value), fell by 0.23 mW before the swap,
0.05 mW of it in the FFT delay-line units, which have no gate, and by
0.47 mW after it. In all, of the 12.51 mW, the gates' own accounts give
10.76 mW, the tree's buffers and inverters 0.75 mW, other logic 0.47 mW,
the lockup latches 0.25 mW, the hold buffers 0.15 mW, cell leakage
0.05 mW, and the other registers the last 0.08 mW. From run g1 to run g2,
with the same gates, the layout alone saved 0.65 mW.

Hold buffers
------------

``make hold-census`` (``scripts/hold_buffers.py``) classes the hold buffers
of each final netlist by the pins that they reach. The census of the
released layout is ``release_1_5_hold_census.txt``, written by that
script. The threshold swap changed no hold buffer but the cells of the
BUFx2 and BUFx4 ones, which are RVT in release_1_5, so g2's census is the
same. Release 1.5's first layout, made from the identifier patches alone
before any gate, is the baseline for the macro-input class.

===========  ===========  ============  ======  ===========
Class        release_1_4  first layout  g1      release_1_5
===========  ===========  ============  ======  ===========
Stitch       1,289        1,313         1,667   553
Macro input  389          431           516     714
Functional   1,846        1,862         2,407   1,098
Mixed        18           7             37      7
All          3,542        3,613         4,627   2,372
===========  ===========  ============  ======  ===========

The census counts 2,372 in release_1_5, 16 more than the repair logs,
because the tree stage's hold pass also sized 16 input port buffers
(``input<N>``) to HB cells, which reach the same pins as a hold buffer.
By cell, the hold buffers of release_1_5 are:

==============  ===========  ===========  ======
Cell            Tree stage   Routed       Census
                             repair
==============  ===========  ===========  ======
HB1xp67         536                       550
HB2xp67         231                       232
HB3xp67         349                       350
HB4xp67         269                       269
BUFx2 (RVT)     37           896          933
BUFx4 (RVT)     31           7            38
All             1,453        903          2,372
==============  ===========  ===========  ======

The census column includes the 16 input port buffers. The macro inputs
hold 665 of the HB cells and only 49 BUF cells, while the 971 BUF cells,
903 of them from the routed repair, sit mostly on functional paths (578)
and stitches (341).

The stitch class fell from 1,313 to 553: the reorder left no stitch buffer
on a link within one leaf or across a branch change, and 512 on the 1,329
links that still change leaf. The functional class fell from 1,862 to
1,098, largely from the HB cells, as the trial with HB cells alone showed
(2,021 against 3,281 at the tree stage). An HB cell gives in one cell the
delay for which the repair used to chain buffers (1,792 runs of one buffer
and 20 of three, against 1,609 and 174 in the first layout).

The macro-input class rose, before and after the macro gates, from 431 in
the first layout to 714 (release 1.4: 389). It rose at the gated and the
ungated pins alike:

==================================  ============  ======  ===========
Macro input hold buffers            first layout  g1      release_1_5
==================================  ============  ======  ===========
At the ten gated pins' macros       246           258     417
At the eight ungated FFT pins'      185           258     297
macros
==================================  ============  ======  ===========

The first layout's figures are by the unit of each buffer, the others by
the macro that it reaches. In release_1_5 the buffers moved from the
address pins to the write data: 526 of 714 reach ``wdata_in`` or
``wd_in``, against 4 in the first layout. A scratch timing of g2's final
layout at the fast corner in the functional mode (scripts not kept) puts
most macro clock pins 2 to 8 ps after the mean clock of the registers that
launch into them, at gated and ungated pins alike, and the read port of
``u_cand_pos`` 12 ps after. The write-data registers behind bank gates
launch up to 10 ps ahead of the gated spectrum and candidate pins that
they write. The first layout was not timed this way, so how much of the
rise the gates cause is not known. No corner, uncertainty or derate
changed.

Against release 1.4, the functional buffers that join registers of
different branches rose from 316 to 470, while those within one branch
fell from 1,747 to 724. The mean insertion of every branch at the fast
corner rose by 7 to 14 ps (release_1_5: always-on 158.3 ps, back end
157.4, FFT 159.5, pairing 157.5, BIST 154.2), and the means of the four
large branches lie within 2.1 ps of one another (the project's clock check
on the final layout).

Sign-off
--------

``signoff run signoff/snowbrush_pf_1_5.toml --record`` on run
release_1_5 (``build/r15/signoff/full``) wrote release 1.5's rows in
``runs/signoff.csv`` and gave 28 passes, ``constrained`` open on its
pending row, and ``rebuilt`` failed, because the views had not been built
into ``build/r15/views`` yet. ``make views REL=1.5`` then built them, and
all 14 equal the committed ones in ``handoff/release_1_5``. ``--release``
(``build/r15/signoff/release``) gave 30 passes and failed ``constrained``
alone, since the release bars allow nothing open: SIGNOFF FAIL. A plain
run afterwards (``build/r15/signoff/full``) gave SIGNOFF OPEN: 30 passed,
``constrained`` open on its pending row, the record compared. Release 1.5 is
therefore not signed off. The excerpt is ``release_1_5_signoff.txt`` and
the worst paths ``release_1_5_paths.txt``.

===========================================  ==================  ==================
Figure                                       Release 1.4         release_1_5
===========================================  ==================  ==================
Sign-off power, workload, TT                 59.72 mW            47.21 mW
Hold buffers (own census)                    3,542               2,372
Setup at SS between flip-flops               +44.2 ps            +19.1 ps
Hold at FF                                   +8.2 ps             +7.5 ps
Clock skew, clock-pin slew (sign-off)        19.8 ps, 29.2 ps    29.9 ps, 27.2 ps
Latest register at SS (bound 300 ps)         264.5 ps            284.5 ps
Static drop, workload                        2.27%               2.19%
Static drop, BIST load (own check)           1.61%, 1.47%        1.60%, 1.36%
Synthesized cells                            59,942              58,146
Utilization (own check)                      56.4%               55.1%
SLVT share                                   6.9%                3.6%
Chains, longest stitch                       20, 34.1 um         20, 39.6 um
Lockup latches                               493                 77
Spares                                       68 clusters         68 clusters, all free
Decap                                        2,296 cells         2,420 cells, 383.6 um2
Leakage at SS before and after the swap      not swapped         2.488, 2.233 mW
===========================================  ==================  ==================

Every own check of ``make signoff-release REL=1.5`` passed on run
release_1_5, and each of their bad inputs failed as it must: the
floorplan, macro-place, clock, drop under the BIST load, barred-cell,
abstract, Liberty and constraint checks, the floorplan table, spares and
decap, the chain rules, clock gates, spare gates, cell gates, census and
shift-gate checks, and the netlist simulations on the final netlist
(scan shift through all 20 chains, MBIST clean and with each of its 13
stuck bits, four-state reset with the 59 gate enables watched, and the
IDCODE 0x35B01001 read back), with the gating check on the final netlist.
Sign-off ``equiv`` and ``rtl`` prove the layout against the patched
synthesis and the patched RTL. The GDS built by make has sha256
0d165d86..., and the SPEF of ``make views`` 823304e5....

Open items
----------

* The power split of the released layout was first taken from a whole
  sign-off run of the same layout outside ``build/r15/signoff/full``.
  ``make power-split REL=1.5`` on the ``--record`` run gives the same
  47.215 mW and 12.509 mW under release 1.4, and ``power-split-bad
  REL=1.5`` fails on each of its six bad inputs.
* Sign-off's ``constrained`` fails on g2 and on the released layout with
  the core reset synchronizer's first stage unconstrained in shift, a
  fault of the sign-off timer (pending row); the router's shift check
  stands in.
* The pending row was tried again at the start of the session of
  2026-12-26 with the same sign-off command (``signoff run
  signoff/snowbrush_pf_1_5.toml --only constrained`` on release_1_5,
  1,165 s): ``u_core_reset_sync.u_first.u_flop/D`` is still unconstrained
  in shift.
* The routed repair cannot use HB cells without a change in ``tools/``,
  so its 903 buffers are BUFx2 and BUFx4.
* The macro-input class rose to 714 and is not worked. Most macro pins
  arrive a few ps after their launching registers, and the write data
  behind bank gates launch earlier still.
* The bank prediction counted each flip-flop's clock pin, which the
  instance table charges to the tree, and no tree buffer below a gate.
  The split measures the gates' own accounts and the tree apart, not the
  share of each leaf buffer that each bank used to take.
* The first layout's netlist was not kept, so its macro-input buffers are
  given by unit, not by the macro that each reaches.
* The 16 input port buffers that the hold pass sized to HB cells are
  listed by the flow, and the census counts them as hold buffers.
* In g2 and release_1_5, 17 lockup latches take their clock from behind a
  bank gate, which scan enable opens in shift (the power split's trace of the
  final netlist). Whether the chain check accepts this was not looked at
  here.
