Run release_1_5b: release 1.5 with its scan enable and shift paths timed
=========================================================================

Run ``release_1_5b`` is release 1.5 laid out again by its own flow (``make
r15``) with release 1.5's constraints in ``constraints/release_1_5``, which
time ``scan_en`` in shift and capture and bound the stream inputs in shift
instead of holding them. The RTL, synthesis, floorplan, placement and flow
settings are those of run ``release_1_5``. Only the repairs see the new
constraints, and the layout changes where they act. The layout has DEF
sha256 6e20aaa8... and is built from the flow inputs of commit 6d1e8bc
(the constraint comments changed after it, and the rebuild gave the same
DEF).

Cause
-----

Run ``release_1_5`` held the stream inputs at 0 in shift. That made the
enable of ``u_input.u_gate_buffer`` constant low, and the sign-off timer
took the gate as closed although its test enable is high in shift. The 66
registers and two lockup latches behind it then had no clock in shift, so
no chain step into or out of them was timed, and sign-off's
``constrained`` check failed on the next stage of chain 8, the core reset
synchronizer's first flop. The constraints also held ``scan_en`` in every
mode, so its 4 ns shift budget and the change between shift and capture
were timed nowhere.

Read with release 1.5's new constraints in the sign-off timer (OpenROAD,
scratch sessions on run ``release_1_5``'s final DEF and SPEF), the old
layout showed what the repairs had never seen:

=============================================  ===========  ===========
Path of ``scan_en`` in shift                   SS           FF
=============================================  ===========  ===========
Setup into ``u_tap.g_ctrl[5]`` (falling        -217.2 ps    +328.2 ps
edge, 1 ns left of the 4 ns budget)
Hold into ``u_coef_neg.u_collar.rdata_q[0]``   -51.2 ps     -33.4 ps
and ``spare_6_flop`` (SE, on the port's
own net)
=============================================  ===========  ===========

An early sign-off of that layout with the new constraints (``--early`` on
its final DEF, ideal clocks) passed ``constrained`` in all four modes
(33 of 33 items), ``sdc`` (39 of 39) and ``exceptions`` (3 of 3).

Fix
---

The stream inputs are timed in shift with the budgets they have in the
other modes, so no gate's enable is constant in any mode.
``scan_en`` is timed in shift with the other scan inputs, from 0 to 4 ns
after the clock edge, and in capture it is bounded to 3 ns from its change
(``set_max_delay 3000``) with its hold kept at the clock edge. It is held
low in func and mbist only. The flow's repairs then buffered the two
port-side loads for hold and sped up the path into the TAP's falling-edge
flops. The placement is run ``release_1_5``'s, and the layout differs from
it in the repairs and in the cells that the threshold swap moved.

Two first tries were dropped. Bounding the stream inputs in shift like
the stream outputs (10 ns, no hold check) left them unclocked, and
sign-off's ``crossings`` check failed on 200 crossings from them into
``clk`` with no scheme listed. Timed with their budgets they are
synchronous inputs, and the layout came out the same. Bounding ``scan_en``
in capture by a negative maximum input delay (the change counted back from
the edge before the first capture pulse) made the timer take that delay for
the hold check as well. The tree stage showed -2,050 ps of hold on the
loads of ``scan_en`` in capture, so that run was stopped there and the
bound was written as a ``set_max_delay``.

Results
-------

Sign-off's ``--record`` and ``--release`` runs of the new layout
(``build/r15/signoff/full``), the own checks of ``make signoff-release
REL=1.5`` on it, and the same of run ``release_1_5``:

====================================  ===================  ===================
Figure                                release_1_5          release_1_5b
====================================  ===================  ===================
Sign-off verdict                      SIGNOFF OPEN,        SIGNOFF PASS with
                                      ``constrained`` on   ``--release``, 31
                                      its pending row      checks
Power, sustained workload, TT         47.215 mW            47.218 mW
Hold buffers (own census)             2,372                2,375
Setup at SS between flip-flops        +19.1 ps             +20.2 ps
Hold at FF                            +7.5 ps              +7.2 ps
Clock skew, clock-pin slew            29.9 ps, 27.2 ps     31.1 ps, 27.1 ps
Latest register at SS (bound 300)     284.5 ps             289.2 ps
Cells swapped to RVT, SLVT share      35,491, 3.6%         35,330, 4.1%
Cell area                             9,882.5 um2          9,896.4 um2
Wire length                           320.0 mm             319.4 mm
Timed endpoints (sign-off)            104,672              129,872
Endpoints under an exception          522                  13,078
====================================  ===================  ===================

The timed endpoints grow by the paths of ``scan_en`` and of the stream
inputs in shift and capture, and the excepted ones by the loads of
``scan_en``, which its capture bound covers. The hold census counts 549
buffers on stitches, 717 at macro inputs, 1,102 functional and 7 mixed,
1,413 of them HB cells.

``scan_en`` in sign-off's timing of the new layout, worst endpoint of each
check:

=======  ======  ===========================================  ===========
Mode     Corner  Check and endpoint                           Slack
=======  ======  ===========================================  ===========
shift    SS      setup, ``u_tap.g_ctrl[5].u_flop.u_flop/D``   +36.9 ps
shift    FF      hold, ``u_coef_neg.u_collar.rdata_q[0]/SE``  +12.2 ps
shift    SS      hold, ``spare_28_flop/SE``                   +35.6 ps
capture  SS      3 ns bound, ``u_gate_write.u_icg/SE`` of     +1,185.2 ps
                 the candidate writer's port 1
capture  FF      3 ns bound, ``u_fft.u_stage6.line[12][1]``   +2,039.4 ps
=======  ======  ===========================================  ===========

The core reset synchronizer's first stage, which sign-off left
unconstrained in run ``release_1_5``, is now timed in shift from
``u_input.buffer[0][31]``, behind the input buffer's gate: +64.4 ps of
hold at SS and +26.4 ps at FF. The worst hold of a chain step into that
gate's registers is +9.6 ps at FF (``u_input.buffer[1][15]``, SI).

Checks
------

Every own layout and netlist check of ``make signoff-release REL=1.5``
ran on the new layout, 36 targets, and passed, each bad input failing as it
must. ``check-sdc`` and ``check-sdc-bad`` read sign-off's report and ran
after the ``--release`` run. Two checks changed with this run:

* ``check-gate-clocks`` (in place of the router's ``check-shift-gates``)
  reads each mode's constraints in the sign-off timer. In all four modes
  every one of the 59 gates passes its clock and all 12,573 clock pins
  behind them have one. ``check-gate-clocks-bad`` reads release 1.4's
  shift constraints and fails on ``u_input.u_gate_buffer.u_icg`` (ENA 0,
  SE 1) with 68 clock pins unclocked.
* ``check-spares`` traced each spare flop's SE through buffers only, and
  failed 41 of them behind the inverter pair that the repair put into
  ``scan_en``'s tree (``rebuffer2356`` and ``rebuffer2357``). The trace now
  takes an inverter pair for a buffer, and a copy of the layout with one
  spare flop's SE moved behind the first inverter alone fails.

The steps that CI adds for release 1.5 ran here on the new placement: the
stage check in all four modes (0 unconstrained endpoints in each), its bad
input without the scan ports' delays (12,549 unconstrained endpoints), the
proofs of the synthesized and placed netlists against the patched RTL
(both EQUIVALENT), and the floorplan, table and early drop checks.

Releases 1.3 and 1.4 rebuilt byte for byte in the same build after the
common constraints file changed (DEF sha256 371abde4... and e8c5a3e2...),
and release 1.4's views rebuilt from its layout equal the committed ones.

Not checked: no bench simulates a capture, so the tester's rules for
``scan_en`` are exercised by no run, and ``scan_mode`` stays held in every
mode.
