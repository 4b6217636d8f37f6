Release 1.1: functional ECO for review S7
=========================================

Release 1.0 could stop its input for good when a host broke the coefficient
port's rules (design review, S7). Release 1.1 changes the input stage so that
no word sequence stops the input, and brings the change into the routed
layout of release 1.0 as a functional ECO. The outline, pins, macros, grid,
clock tree and every cell of 1.0 stay where they were.

The change
----------

The input stage now takes or refuses each configuration word by its place
in the stream (interface page, Coefficient port; specification, Refused
words). Inside a chirp, a coefficient access within two chirps of one that
may still wait for its spectrum, and a fourth read request behind such a
``COEF_Q`` read, are refused and counted in ``BAD_WORDS``. Between chirps
every word is taken, and a word that waits on the coefficient port starts
the drain at once. The register unit is unchanged; the input stage also
reads its ``coef_req_valid``. Seven registers are new: ``coef_age`` (2 bits),
``took_29``, ``bound_read``, ``reads_after`` (2 bits) and ``coef_between``.

The RTL change was made for review S7 and the two failing cases below, as
the freeze requires.

Failing cases on release 1.0
----------------------------

Both failing cases of the issue became bench cases before the RTL changed
(``tests/cases``, ``coef_hang`` and ``coef_hang_read``), with a bound on every
stretch of ``s_axis_tready`` low: 6,144 cycles with ``m_axis_tready`` high.
Run on the input stage of release 1.0 (``rtl/release_1_0`` in a scratch
build, with the bench and cases of 1.1), every case stops the input for good:

==========================================  ===================  ===========  ==============
Run on release 1.0                          ``s_axis_tready``    Bound fails  Input words
                                            low from cycle       at cycle     taken
==========================================  ===================  ===========  ==============
``+test=coef_hang``                         978                  7,122        707 of 11,330
``+test=coef_hang +case=coef_hang_read``    1,303                7,447        1,032 of 2,067
``+test=interleave +seed=1``                2,801                16,113       1,735 of 7,421
``+test=interleave +seed=2``                1,407                12,503       724 of 7,589
``+test=interleave +seed=3``                1,010                10,801       472 of 7,514
==========================================  ===================  ===========  ==============

::

    ERROR cycle 7122: s_axis_tready low for more than 6144 cycles with m_axis_tready high, low since cycle 978
    ERROR cycle 16978: coef_hang: no progress for 16000 cycles (input 708 of 11330, point stream 0 of 105, register words 0 of 26, s_axis_tready low since cycle 978)

``s_axis_tready`` stays low in every case until the watchdog ends the run.
In ``coef_hang`` the second access of chirp 0 (case 1) holds the input; in
``coef_hang_read`` a read request behind a waiting ``COEF_Q`` read with the
four answers queued (case 2) holds the next chirp's first sample. On release
1.1 every run passes, and the longest stretch of ``s_axis_tready`` low over
the twelve sign-off runs is 3,071 cycles (``test=config,then=coef_hang``,
sign-off figure ``bench_max_max_ready_low``). The testbench page (Release 1.0
on the hang cases) has the detail.

The ECO
-------

The flow (``make final``) rebuilds release 1.0 in ``build/flow`` from its own
RTL, which ``rtl/release_1_0`` keeps, and goes on from its final database:

1. The new RTL is synthesised on its own (``build/eco/resynth``).
   Synthesis restructures every unit a little when one changes (59,785
   cells against 60,103), so its netlist is not taken whole.
2. ``scripts/eco_target.py`` writes the target netlist from the netlist of
   the 1.0 layout. The inputs of the registers and hand-made gates of
   ``u_input`` are rebuilt from the new netlist (269 inputs, with copies of
   788 gates back to registers, macros and ports). The seven new registers
   become scan flip-flops, each between two chain neighbours on a leaf of
   its own clock (``u_gate_aon``) within 50 um of its logic, and the chains
   are evened out again by moving 30 flip-flops one chain along, each
   between neighbours on its own leaf (``chain_changes.tsv`` in the build).
   98 stitches change. Gates left without a load are dropped.
3. The router's netlist update takes the 1.0 database to that netlist. It
   proved 160 nets of the copies equal to nets of the layout and kept them,
   so of 52,042 inputs of registers, macros and ports only 120 got another
   signal. It brought 75 cells: the 7 registers, 43 gates of the new
   netlist and 25 inverters where the new logic reads the complement of a
   net that stays. Every cell of 1.0 was then held in place, the new cells
   were legalized into free sites, the changed nets routed, and the layout
   repaired on extracted wires (``flow/eco.mk``, hold margin below).
4. The final report, fill and GDS follow as for release 1.0.
5. The release's synthesised netlist, which sign-off's ``equiv`` proves the
   layout against, is made by the same script from the synthesised netlist
   of release 1.0 (``--no-scan``, ``make eco-splice``): 270 inputs of
   ``u_input`` rebuilt with 787 gates, the seven new registers as synthesis
   made them, and 506 gates left without a load dropped (60,391 cells).

Step 5 came from a failed check. With the fresh synthesis of step 1 as its
netlist, ``equiv`` matched every register but could not decide the 32
output registers of the window's products in 2,303 s, and failed::

    ERROR equiv        5 of 6 items passed, 2303 s
            error registers: 32 of 12443 registers' next states are undecided: u_fft.u_window.out_im[0], ...

The two syntheses build those multipliers differently, and the layout keeps
1.0's. Against the netlist of step 5, whose unchanged units are 1.0's own,
``equiv`` passed in 64 s (``--only equiv``). ``rtl`` proves the layout against the RTL itself
either way.

A first build cut the buffers of the 84 output ports ``m_axis_tdata`` and
``scan_out``: the target script took their nets for loadless ones, and the
router then dropped the ports' pins. Timing did not see it, since the ports
were gone, but sign-off's ``frozen`` check failed on ports, pins and pin
order. The script now keeps every gate that drives a port.

Before the script rebuilt the changed unit alone, the new netlist was given
to the router whole. The router then changed the kind of 12,404 registers
to plain flip-flops and removed the 450 lockup latches, since the new
netlist has no scan. With scan added to it, the router still rebuilt the
product logic of the window (32 registers), whose synthesised form differs
from 1.0's, and setup missed by 350 ps there. Both tries are the reason for
step 2.

ECO figures
-----------

From sign-off's ``frozen`` check of run ``release_1_1`` (start: the final
DEF of release 1.0):

==================  =======  ==================================================
Figure              Value    Note
==================  =======  ==================================================
cells_added         75       7 registers, 43 gates and 25 inverters, all
                             within about 25 um of the input stage
cells_removed       3        ``rebuffer2105``, ``rebuffer2428``, ``u_input._0827_``
cells_resized       0
cells_moved         0
nets_rerouted       238
==================  =======  ==================================================

::

    PASS  frozen       7 of 7 items passed, 230 s
            ports: 0 changes          pins: 0 changes       pin_order: 0 changes
            outline: 0 changes        placement: 0 changes  clock_tree: 0 changes
            listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 7 changes

Repair added no cell. The change made no hold miss, and the worst hold
slack of the seven new registers is +14.0 ps at FF (``bound_read``, on its
scan input). The first full build of the ECO repaired hold with the 5 ps
margin of the 1.0 ECO, and padded 398 endpoints away from the change with
313 buffers (388 cells added, 22 resized, 898 nets rerouted), because
repair mends every endpoint below its margin and many of 1.0's sit between
zero and that margin. ``flow/eco.mk`` therefore gives the ECO a margin just
under zero (``PATCH_HOLD_MARGIN``), so that it mends only what the change
breaks. Both builds gave the same slack in every mode. The map of the
added and removed cells is ``release_1_1_eco_map.png`` (red added, blue
removed).

Margins against release 1.0
---------------------------

From sign-off's endpoint tables (``scripts/margins.py``) of run
``release_1_1`` and of a ``slack`` run on the rebuilt layout of release 1.0
(``-D build=build/flow``); both layouts give the same figures:

=======  =================================  ==================
Mode     Setup SS, flip-flop to flip-flop   Hold FF
=======  =================================  ==================
func     +53.5 ps (1.0: +53.5 ps)           +7.9 ps (+7.9 ps)
capture  +53.5 ps (+53.5 ps)                +7.9 ps (+7.9 ps)
shift    +4,685.3 ps (+4,685.3 ps)          +7.9 ps (+7.9 ps)
mbist    +53.5 ps (+53.5 ps)                +7.9 ps (+7.9 ps)
=======  =================================  ==================

Setup is 0.0 ps in every mode at both corners as in 1.0, time borrowed by the
lockup latches ``scan_lockup_5_199`` and ``scan_lockup_8_81``. In ``u_input``
itself the worst setup at SS is +118.4 ps (1.0: +117.8 ps), at
``u_ready_flop`` from ``s_axis_tvalid``, and the worst hold at FF +8.9 ps
(1.0: +9.2 ps), on a scan input of the sample buffer. The seven new
registers have at least +175.9 ps of setup and +14.0 ps of hold. The worst
paths of each mode and corner are in ``release_1_1_paths.txt``, and those
of 1.0 in ``release_1_0_paths.txt``; they name the same paths, and only the
setup slack of the line then labelled "between flip-flops" at FF moves, by
0.4 ps. That line selects the worst path not ending at a latch, here one
from the port ``m_axis_tready``, and is now labelled "worst to non-latch".

Hand-off views
--------------

``make views`` rebuilt all 13 views from the ECO layout, and ``handoff/``
holds the text ones. Every view changed, because each carries the layout's
checksum or its cells. The chain map and the scan netlist take the seven new
registers and the 30 flip-flops moved between chains. The Liberty models
gain 7.7 um2, and the clock-to-output of ``s_axis_tready`` grows by up to
6.4 ps at SS (3.1 ps at FF), the largest change of any arc. The constraints
move the fast corner's clock insertion by 0.2 ps. The abstract changes only
in its header.

Sign-off and own checks
-----------------------

Run ``release_1_1`` is sign-off on this layout, first with ``--record``
(SIGNOFF PASS, 30 checks passed; ``signoff.csv`` written) and then with
``--release`` (SIGNOFF PASS, 31 checks passed, the record and the 13
rebuilt views among them). Excerpts are in
``release_1_1_signoff.txt``. Against release 1.0 the figures move as the
change asks and no further:

=========================  ===================  ===================
Figure                     Release 1.0          Release 1.1
=========================  ===================  ===================
synth_cells                60,092               60,380
cell_area_um2              10,211.4             10,219.1
wire_length_um             343,700              344,468
power_mw (estimate)        59.94                59.96
setup_slack_ns             0                    0
hold_slack_ns              0.007865             0.007865
ir_drop_pct                2.28                 2.28
clock_skew_ns              0.0189               0.0189
lines / branches           99.25% / 99.12%      99.25% / 99.13%
mutants all / control      29 of 30 / 19 of 20  29 of 30 / 19 of 20
bench_chirp_cycles         1,024                1,024
bench_bist_cycles          5,380                5,380
=========================  ===================  ===================

``synth_cells`` counts the netlist of step 5. ``equiv`` passed, and
``rtl`` leaves 1,160 of 38,658 compare points to random cycles (1.0: 1,154
of 38,637). The bench now runs the refusal cases after five of its twelve
runs; ``bench_max_max_ready_low`` is 3,071 cycles, in
``test=config,then=coef_hang``. The mutant draw put one mutant into the input
stage (``head_type == WORD_READ``), caught by
``test=malformed,then=interleave_2``; the two survivors are those of 1.0
(the always-on gate's ``SE`` and ``coef_req_bin[9]``).

Every own check of the final layout and netlist passes on it, each seen to
fail on its bad input in the same build:

=====================  ======================================================
Check                  Result on the ECO layout
=====================  ======================================================
``check-final``        56.2%, 1.302:1, SLVT 6.1%, 20 chains of 621 to 622,
                       450 branch crossings all latched, longest stitch 29.2 um
``check-cells``        no barred cell but the hand-placed ones
``check-clocks``       skew 21.6 ps (24.9 ps in capture and shift), insertion
                       270.1 ps, macro clock pins within 5.5 ps of their branch
``ir-bist``            1.62% VDD, 1.63% VSS under the BIST load
``check-lef``          153 ports, size, supply pins and obstructions agree
``check-lib``          budgeted ports within 3.22 ps of flat timing
``check-sdc``          8 mode and corner runs, no miss
``check-scan``         20 chains shift as the map gives
``check-bist``         clean BIST in 5,340 cycles, each of the 13 stuck bits in
                       its own macro alone
``check-fourstate``    no control output unknown after the reset
=====================  ======================================================

What was not done
-----------------

* The mutants of sign-off's draw hit the input stage once. The new logic was
  also mutated by hand in a scratch copy (24 mutants, not part of the
  project); one survives, ``reads_after`` wrapping past 3, which by reasoning
  changes nothing visible, not by proof (testbench page).
* ``VERSION`` still reads 0x5B0100, because the scenarios read it and legal
  traffic must give the same words. Software cannot tell 1.0 from 1.1 by it.
* ``BAD_WORDS`` counts refused words with reserved and discarded ones.
* The release's synthesised netlist is not a fresh synthesis of the whole
  RTL (step 5). CI proves that fresh synthesis equal to the RTL with the
  team's equivalence tool, and sign-off's ``rtl`` proves the layout against
  the RTL, with the random cycles noted above.
* The requirements place an ECO's RTL change in a patch applied to a copy.
  Here the new RTL stands in ``rtl/`` and release 1.0's two changed files in
  ``rtl/release_1_0``, because sign-off, the bench and the model all read
  the release's RTL in place; ``make base`` still rebuilds 1.0 from them
  byte for byte.
