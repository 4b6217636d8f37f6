Final outline: the core sized from the routed area
==================================================

The third route passed sign-off at 57.5% utilization, because its outline
was sized from the placed cell area. Its routed cells and taps (10,340 um2)
over the synthesized cells (8,621 um2) give a growth of 1.199, and
``OUTLINE_CELL_GROWTH`` is now 1.20. With the macros (6,362 um2) at 56% and
1.3:1 the core is 196.94 x 151.20 um and the die 201.26 x 155.52 um
(31,300 um2, against the specification's 31,350). Macros, pins, grid, bumps
and chains follow the outline by query. The layout was rebuilt from the
floorplan, and took four layouts to close.

Layouts of the new outline
--------------------------

1. The stitching stopped: a synchronizer's first stage stood alone in its
   branch's run. Such a cell now moves beside its synchronizer's next stage,
   into that chain if need be, traded for that chain's nearest cell.
2. On the same outline the chain check failed at 58.0 um, a scan pin pushed
   across a macro by the TAP pins in a channel mouth and an untangling move
   that traded a long inside stitch for a longer pin stitch. Scan pins now
   stand 0.3 um apart and no move may lengthen a pin stitch past the limit.
   This layout also set the don't-use list ahead of the floorplan's repair
   (below), with the HB delay cells freed. Sign-off failed on slew: setup
   repair had taken ``HB1xp67`` as a buffer with ten loads, 0.606 ns at
   ``rebuffer589/A`` against 0.32 (``final_outline_signoff.txt``).
3. With the HB cells barred again, the placement moved and stitches reached
   53.4 um: an address register beside a north macro stood in another
   chain's strip, and one channel holds no register below 38 um from the
   edge. Cells with a stitch over 30 um now move to the chain of their
   nearest cell for the best-fitting cell of that chain, and a chain end
   over 30 um from the edge comes halfway down to its pin.
4. Final: every check below passes.

The flow then ran again from the floorplan, after comment changes to its
settings, and gave the same DEF and netlist byte for byte; the GDS differs
only in its time stamps (KLayout's layout comparison finds no difference).

Barred cells
------------

The third route's netlist held 11 barred cells, 8,939 ``INVxp33`` among
them: the stock flow's floorplan repair runs before any ``set_dont_use``,
and the ECO ran without the list. ``flow/scripts/dont_use.tcl`` now sets it
in every stage that repairs. The final netlist holds no HB cell and no
fractional-drive cell but 13 of the 27 ``AOI22xp5`` scan muxes that the
RTL instantiates, repair having sized the others up (``make check-cells``,
permitted by name in ``HAND_PLACED_CELLS``).

Sign-off
--------

``signoff run signoff/snowbrush_pf.toml --record`` gave **SIGNOFF PASS**, 29
checks passed, the 13 rebuilt views among them (``final_outline_signoff.txt``;
figures in ``signoff.csv``).

=====================================  ===============  ===============
Figure                                 third_route      final_outline
=====================================  ===============  ===============
Die                                    199.26 x 153.36  201.26 x 155.52
Utilization (own check)                57.5%            56.2%
Setup slack, all modes, SS             0.0 ps *         0.0 ps *
Setup between flip-flops, SS           +72.6 ps         +53.5 ps
Hold slack, all modes, FF              +8.6 ps          +7.9 ps
Clock skew (sign-off)                  24.1 ps          18.9 ps
Clock-pin slew                         29.8 ps          30.9 ps
Static drop, workload                  2.40%            2.28%
Drop under the BIST load (own)         2.02%            1.63%
Power (estimate)                       59.4 mW          59.9 mW
Cell area (sign-off)                   10,179 um2       10,211 um2
Lockup latches                         431              450
Longest stitch, pins included          33.6 um          29.2 um
Hold buffers                           3,703, 264 um2   3,665, 296 um2
=====================================  ===============  ===============

\* Time borrowed by a lockup latch behind a falling-edge TAP register.

Margins by mode from sign-off's own endpoint tables
(``python3 scripts/margins.py build/flow/signoff/full``):

========  ============================  ==============
Mode      Setup between flip-flops, SS  Hold, FF
========  ============================  ==============
func      +53.5 ps                      +7.9 ps
capture   +53.5 ps                      +7.9 ps
shift     +4,685.3 ps                   +7.9 ps
mbist     +53.5 ps                      +7.9 ps
========  ============================  ==============

The worst setup path between flip-flops ends at
``u_backend.u_canceller.u_neg_correct.re_high[21]``, and the worst hold at
the scan input of ``u_pairing.bcast_level[14]``. The setup slack of 0.0 ps
comes from two lockup latches, ``scan_lockup_5_199`` (behind
``u_tap.g_instruction[3]``) and ``scan_lockup_8_81`` (behind
``u_tap.g_ctrl[7]``), which borrow time in every mode. In shift mode their
chain links keep at least +5,022 ps of hold into the latch and +4,985 ps out
of it at FF, and +5,053 ps and +4,992 ps at SS.

Own checks of the final layout
------------------------------

All passed, each check that has a bad input failing on it as it must.

==============================  ====================================================
Check                           Result
==============================  ====================================================
Outline (``check-final``)       56.2%, 1.302:1, pins on their sides, SLVT 6.1% of
                                72,231 cells, 20 chains of 621 to 622, longest
                                stitch 29.2 um
Lockup latches                  450 links between clock branches in the chains,
                                each with a lockup latch, and no latch within a
                                branch (``check-final``, added after the record's
                                sign-off run and run on the same layout)
Clocks (``check-clocks``)       clk skew 21.6 ps and insertion 270.1 ps at SS; the
                                furthest macro clock pin 5.5 ps from its branch's
                                registers nearby
Drop under the BIST load        1.62% VDD, 1.63% VSS
Barred cells                    none but those permitted by name
Abstract, chain map             LEF pins, size and supply pins agree with the DEF;
                                the chains traced through the netlist agree with
                                the map
Liberty models (``check-lib``)  every budgeted port within 3.2 ps of the flat
                                layout at both corners in every mode
Constraints (``check-sdc``)     each mode's worst setup and hold within 0.1 ps of
                                sign-off's
Netlist simulations             scan shift of all 20 chains, clean BIST within
                                5,340 cycles, 13 stuck bits each in its own macro,
                                four-state reset
==============================  ====================================================

The first ``check-lib`` on this layout failed: a bound that ignores clock
latency was allowed the latest register's midway insertion, 254 ps, where
the model and the flat layout differ by its late arrival, 260 ps. The
allowance now takes the late arrival.

Hold buffers (``make hold-census``): 1,337 on scan stitches, 496 at macro
inputs, 1,818 on functional paths and 14 mixed, all BUF cells, 295.8 um2.
