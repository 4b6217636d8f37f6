Run release_1_3: spare cells and decap
======================================

Release 1.3 is an all-layer revision of the 1.0 GHz grade. It lays out
release 1.1's RTL, unchanged, afresh from its fresh synthesis
(``build/eco/resynth``, 59,774 cells by sign-off's ``size``), in release
1.1's die, pins, pin order and macro places, and adds spare cells and decap
so that a later logic fix can be made in metal only. It is built by ``make
r13`` in ``build/r13`` (flow settings ``flow/release_1_3.mk``) and judged by
``signoff/snowbrush_pf_1_3.toml`` against the 1.0 GHz grade's locked limits.
The layout of this run has DEF sha256 371abde4...

Floorplan
---------

``scripts/floorplan_table.py`` wrote die, core, the 151 signal pins and the
13 macro places from release 1.1's final DEF (sha256 100457bd...) into
``flow/release_1_3/floorplan.tsv``, and the floorplan hooks read that table
(review H1). On the fresh synthesis the floorplan's DEF equals release 1.1's
in its die, rows, tracks, pins, macros and both supply nets' special wiring.
The stock outline script, run on the same netlist, would have made the core
three sites narrower (8,595 um2 of synthesized cells), so the table is
needed, although the review's figure of 8,621.5 um2 and one site wider does
not match this synthesis.

The stitch now takes the scan pins as fixed (``SCAN_PINS_FIXED``): each
chain's loop runs the way round that brings its ends nearer its own pair
of pins, and a far end is brought halfway down towards its pin (review H2).
Without the setting the stitch is unchanged, and release 1.0 rebuilt
byte for byte after the change.

Runs
----

===========  ===============================================  ===========================================
Run          Change                                           Outcome
===========  ===============================================  ===========================================
r13s         the table and fixed scan pins, no spare cells,   global route: setup met, hold +9.0 ps at
(scratch)    to global route                                  FF, no overflow, 16,611 um2 of design
                                                              area; 20 chains of 621 to 622, longest
                                                              stitch 23.3 um, 29.6 um from a pin
r13, first   spare cells and decap added, fill list of        stopped at fill: the filler placer found
             plain LVT filler alone                           no filler for the SLVT rows (DPL-0050)
release_1_3  plain filler of both thresholds                  signed off (below)
===========  ===============================================  ===========================================

The platform adds its SLVT filler and ``DECAPx*_ASAP7_75t_SL`` cells to the
fill list on its own. Releases 1.0 to 1.2 therefore hold DECAP cells laid as
fill after routing (1,598 cells and 254.1 um2 in release 1.1), although the
plan said that they hold none. Release 1.3 gives the fill list on the
command line, plain filler of both thresholds, so that its decap is only
the placed, locked and listed kind.

Spare cells
-----------

``flow/scripts/spares.tcl`` runs after the first global placement and
before the stitch. It seats a cluster 15 um into each of the 15 macro
channels and end strips, then tries a staggered grid at eight offsets,
fills the holes, re-centres and thins the clusters until every point of the
free core lies within 17 um of a cluster, 3 um under the 20 um reach, and
keeps the offset with the fewest clusters.

A cluster holds 13 cells (2 INVx1, BUFx2, 2 NAND2x1, 2 NOR2x1, AOI22x1,
OAI22x1, XOR2x1, SDFHx1, TIEHIx1 and TIELOx1, all LVT), 1.429 um2. The plan
and the issue count 14 cells a cluster and 910 cells for 65 clusters, but
their own list holds 13 and its area is that of 13.

==========================================  =========================================
Figure                                      Release 1.3
==========================================  =========================================
Clusters                                    68: 30 in the band between the macro
                                            rows, 38 in the macro rows (27 of them in
                                            channels and end strips)
Spare cells, area                           884, 97.2 um2
Worst reach, final layout                   17.69 um (x plus y), limit 20
Channels                                    15 of 15 with a cluster 15 +/- 5 um in
Spare flops in the chains                   68
==========================================  =========================================

The plan's estimate was about 65 clusters. Two more margin points (a 2 um
margin) gave 63 clusters on release 1.0's placement, but the worst cell
after legalization was then 19.3 um from a cluster, which leaves no room
for the tree and repair moves, so the 3 um margin stands.

Decap
-----

``flow/scripts/decap.tcl`` runs before detailed routing. It puts decap
beside the drivers of the clock nets, then into the densest 5.4 um bins of
the canceller, the FFT's butterflies and the pairing comparators. Every gap
keeps at least 8 sites and half its length free, a register or a cell of a
path within 5% of the period keeps 8 free sites beside it, and any other
cell 2. A trial on release 1.0's database before detailed routing found
that the routed repair puts 90% of its hold buffers within 1.24 um of the
register that they feed, and with this rule it added 1,372 hold buffers
against 1,381 without decap and ended with the same timing. Every decap
cell survived the repair.

=================================  ===================
Decap                              Release 1.3
=================================  ===================
Beside clock drivers               384 cells, 78.6 um2
In 90 dense bins                   1,912 cells, 262.7 um2
In all, LOCKED, in the final DEF   2,296 cells, 341.2 um2
Laid as fill                       none
=================================  ===================

The kit states no capacitance for its decap cells, so no figure here rests
on it. The outline check, power and drop leave decap out. Sign-off's
``drc`` and ``lvs`` passed with the decap in place.

Results
-------

Sign-off ran on the layout twice with ``--record``. The first run read
``handoff/`` before the hand-off views were committed and failed only its
``rebuilt`` check; its 16 figures are the rows of ``snowbrush_pf_1_3`` in
``signoff.csv``. The second gave **SIGNOFF PASS** with 30 checks passed
and wrote the same 16 figures, so ``signoff.csv`` did not change. The run
with ``--release`` then gave **SIGNOFF PASS** with 31 checks passed, the record and the 14
rebuilt hand-off views among them, and nothing pending
(``release_1_3_signoff.txt``). ``frozen`` found ports, pins, pin order and
outline unchanged against release 1.1's final DEF; placement and the clock
tree are new, so they are not kept (63,638 cells moved by its count).
``drc`` found 0 violations, and 65,346 markers in 14 rules that stock
blocks break too, which it does not judge. ``rtl`` leaves 1,189 of its
38,779 compare points to random cycles, and ``equiv`` proves the layout
equal to the fresh synthesis.

Figures beside release 1.1:

=================================  ===================  ===================
Figure                             Release 1.1          Release 1.3
=================================  ===================  ===================
synth_cells                        60,380               59,774
cell_area_um2                      10,219.1             10,258.4
Utilization (own check)            56.2%                56.4%
SLVT share                         6.1%                 6.9%
Setup, every path, SS              0.0 ps *             0.0 ps *
Setup between flip-flops, SS       +53.5 ps             +44.2 ps
Hold, FF                           +7.9 ps              +8.2 ps
Clock skew (sign-off)              18.9 ps              19.8 ps
Clock-pin slew                     30.9 ps              29.2 ps
Insertion, latest register, SS     270.1 ps             264.5 ps
Hold buffers                       3,665, 296 um2       3,542, 281 um2
power_mw (estimate)                59.96                59.72
Static drop, workload              2.28%                2.27%
Drop under the BIST load (own)     1.63%                1.61%
wire_length_um                     344,468              355,460
Lockup latches                     450                  493
Chains                             621 to 622           625 to 626
Longest stitch, pins included      29.2 um              34.1 um
Spare clusters, cells, area        none                 68, 884, 97.2 um2
Spare reach, worst cell            none                 17.69 um of 20
Decap placed and locked            none **              2,296, 341.2 um2
lines / branches                   99.25% / 99.13%      99.25% / 99.13%
mutants all / control              29 of 30 / 19 of 20  29 of 30 / 19 of 20
=================================  ===================  ===================

\* Time borrowed by the lockup latches behind the TAP's falling-edge
registers (``scan_lockup_6_552`` and ``scan_lockup_7_565`` in release 1.3).
Setup between flip-flops is from sign-off's own endpoint tables
(``python3 scripts/margins.py build/r13/signoff/record``); its worst
endpoint is in the canceller (``u_pos_correct.re_low[21]``).

\** Release 1.1 holds 1,598 ``DECAPx*_ASAP7_75t_SL`` cells laid as fill.

Every own check of the final layout and netlist passes on it, each seen to
fail on its bad input in the same build:

=============================  ==========================================================
Check                          Result on the layout of release 1.3
=============================  ==========================================================
``check-final``                56.4% (10,421 um2 of cells and taps), 1.302:1, SLVT 6.9%,
                               20 chains of 625 to 626, 493 branch crossings all
                               latched, longest stitch 34.1 um including pins
``check-floorplan-table``      die, core, 151 pins and 13 macros as in the table; fails
                               on scan_out[3] moved by 0.3 um
``check-macros``               13 macros with release 1.1's master, origin,
                               orientation and status
``check-spares``               68 clusters complete and placed, 1,428 inputs tied, 680
                               outputs open, 68 spare flops in the chains, reach
                               17.69 um, 15 channels, 2,296 decap of 2,296 in place;
                               fails on cluster 3 removed and spare_5_nand0's output
                               tied to a net
``check-cells``                no barred cell but the hand-placed ones
``check-clocks``               skew 22.6 ps (24.5 ps in capture and shift), insertion
                               264.5 ps at the latest register (bound 300), macro
                               clock pins within 8.2 ps of their branch
``ir-bist``                    1.61% VDD, 1.47% VSS under the BIST load at 3 mW a
                               macro
``check-lef``                  153 ports, size, supply pins and obstructions agree
``check-lib``                  budgeted ports within 3.16 ps of flat timing
``check-sdc``                  8 mode and corner runs, no miss
``check-scan``                 20 chains of 625 to 626 shift as the map gives
``check-bist``                 clean BIST in 5,340 cycles, each of the 13 stuck bits in
                               its own macro alone
``check-fourstate``            no control output unknown after the reset
=============================  ==========================================================

The hold repair added 3,542 buffers (281.2 um2; release 1.1 had 3,665 and
296 um2), 1,379 of them in the routed repair, which also resized 100 cells.
No cell is barred.

Hand-off views
--------------

``make views REL=1.3`` wrote the 14 views of ``handoff/release_1_3``: the
13 of release 1.1's kind and the spare map. The abstract equals release
1.1's but for the layout checksum in its header, so the SoC's floorplan
takes release 1.3 in place of 1.1. The RTL is unchanged, so IDCODE and
``VERSION`` read as in release 1.1. The GDS (sha256 434f294a...) and SPEF
(sha256 01776b92...) are built by ``make views REL=1.3``. A rebuild in a
clean checkout gave the same DEF and SPEF, and a GDS that differs only in
the date stamps of its library and cell records.

Not checked
-----------

* The reach and channel figures are measured from each cluster's centre;
  a fix that needs a particular cell of a cluster may have to go up to
  about 3 um further.
* A metal-only fix with the spares has not been tried on this layout.
* The decap count is checked against the insertion's own list; the list
  and the layout come from the same run.
