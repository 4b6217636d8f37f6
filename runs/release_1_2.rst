Run release_1_2: the 1.1 GHz grade
==================================

Release 1.2 is a second speed grade of the block, with the core clock at
0.909 ns in the functional, capture and BIST modes, in the die, pins, pin
order and macro places of release 1.1. It is an ECO on the final database of
release 1.1 (DEF sha256 100457bd...), built by ``make grade`` in
``build/grade_1100`` and judged by ``signoff/snowbrush_pf_1100.toml``. The
grade changes no logic and no RTL: its synthesised netlist is release 1.1's.

Start
-----

Sign-off's own timing of release 1.1's layout at 0.909 ns (``--only
slack``) gave -37.5 ps of setup at SS in func, capture and mbist, with 207 of
26,419 endpoints missing by 2.386 ns in all. Hold at FF stayed +7.9 ps.
All but one of the misses are register to register; the other is
``m_axis_tready`` into the output skid buffer (-1.6 ps). No macro pin and no
scan path misses. ``release_1_2_first_timing.txt`` holds the census by unit
(``scripts/slack_census.py``):

=========================  =========  ========
Unit                       Endpoints  Worst ps
=========================  =========  ========
u_backend.u_canceller      53         -37.5
u_fft.u_stage9, stage10    9          -37.2
u_pairing (comparators)    29         -33.7
u_fft.u_rotate4, rotate8   49         -29.6
u_pairing.u_lms            18         -22.3
other FFT stages,          48         -30.7
window, rotate2, rotate6
CFARs, pair reduce         5          -20.1
u_output (port)            1          -1.6
=========================  =========  ========

Method
------

An ECO on the routed database was chosen over a re-implementation. The die
is fixed and the outline check leaves about 238 um2 of cells, and most of
the late paths were LVT, so threshold swaps, which keep every footprint,
could take most of the miss without area. An ECO also keeps 1.1's placement,
which a re-implementation would lose. Every idea was first judged on the
flow's own timing of the repaired database before routing.

Attempts
--------

=====  ==========================================  ===============  ===========  ============  =========
Try    Change                                      Flow setup WNS   Sign-off     Cells moved   Cell area
=====  ==========================================  ===============  ===========  ============  =========
a1     threshold swaps, then the routed repair     0.0 ps           slack PASS   41            +0.6 um2
a2     as a1, every cell of 1.1 locked during      -9.3 ps          not run      0             +50.3 um2
       the repair
a3     as a1, then every moved cell returned and   -8.7 ps          -4.0 ps      0             +1.3 um2
       a repair with the cells of 1.1 locked
a4     as a3, swaps and first repair aiming at     0.0 ps           PASS         0             +47.4 um2
       +15 ps
=====  ==========================================  ===============  ===========  ============  =========

- a1: the swaps alone (``repair_timing -sequence vt_swap``) took the flow's
  worst slack from -44.6 to -20.0 ps by swapping 269 cells. The rest were
  chains of ``FAx1`` already in SLVT, as in ``u_fft.u_rotate6``'s product,
  whose capture clock also arrives 40 ps before its launch clock. The routed
  repair then met setup with 319 resized cells, 175 pin swaps and two
  buffers. Sign-off's ``slack`` passed, but its ``frozen`` check failed on
  placement: the up-sized cells were legalized by moving 16 of them and 25
  neighbours by one site (0.054 um).
- a2: with every cell of 1.1 locked, the repair could not resize or swap
  pins and buffered instead (556 buffers), which left -9.3 ps.
- a3: every cell that a1's repair moved went back to its place in 1.1, a
  resized one to its old size at its new threshold, and ten cells that had
  grown in place into a returned neighbour went back to their old size too.
  That cost 11.7 ps, and a last repair with the cells of 1.1 locked
  recovered 3 ps. Sign-off read -4.0 ps on three endpoints of
  ``u_fft.u_rotate2``.
- a4: the swaps and the first repair aim at +15 ps, so that returning the
  moved cells leaves setup met. The repair moved 1,306 cells and resized 93
  more in place that then overlapped; all went back, and setup stayed met.

The final layout (a4) swapped 1,539 cells to another threshold, resized 294,
added 549 buffers and removed none; no cell of release 1.1 moved. The clock
tree kept its cells. The added cells are mapped in
``release_1_2_eco_map.png``; the layout is ``release_1_2_layout.png``.

The hold repair had nothing to do: hold at FF stayed +7.9 ps in every mode,
because the swaps and sizes sped up only late paths and no hold buffer was
added (``GRADE_HOLD_MARGIN`` just under zero, ``flow/grade.mk``).

Figures
-------

Figures from sign-off of the final layout (DEF sha256 fbd5cec7...) unless
named otherwise.

Sign-off (``--record``, SIGNOFF PASS, 30 checks, then ``--release``, 31; the
latter's lines in ``release_1_2_signoff.txt``) and the own checks, beside
release 1.1:

=======================================  ======================  ======================
Figure                                   Release 1.1, 1.0 GHz    Release 1.2, 1.1 GHz
=======================================  ======================  ======================
Setup at SS between flip-flops           +53.5 ps                +7.4 ps
Setup at SS, every path                  0.0 ps (latches)        0.0 ps (latches)
Hold at FF, every mode                   +7.9 ps                 +7.9 ps
Clock skew, port-register skew           18.9 ps, 5.3 ps         18.8 ps, 5.3 ps
Clock insertion, latest register (SS)    270.1 ps of 300         270.1 ps of 272.7
Cells added, resized, moved (frozen)     75, 0, 0                549, 1,833, 0
Nets rerouted (frozen)                   238                     7,262
Cell area (sign-off)                     10,219 um2              10,266.5 um2
Utilization (own check)                  56.2%                   56.4%
SLVT share (own check)                   6.1%                    8.8%
Power, sustained workload (estimated)    60.0 mW                 65.9 mW
  of it: macros                          36.4 mW                 39.8 mW
  sequential                             12.8 mW                 14.0 mW
  combinational                          5.6 mW                  6.3 mW
  clock tree                             5.2 mW                  5.7 mW
  leakage                                1.8 mW                  1.8 mW
Static drop, sustained workload          2.28%                   2.51%
Static drop, BIST load (own check)       1.63% at 3 mW a macro   1.79% at 3.3 mW a macro
BIST on the final netlist (own check)    5,340 cycles            5,340 cycles
Bench, gate-level simulation             12 runs pass            12 runs pass at 0.909 ns
Coverage, lines and branches             99.25%, 99.13%          99.25%, 99.13%
Mutants                                  29/30, 19/20            29/30, 19/20
=======================================  ======================  ======================

The power classes overlap as sign-off reports them (the macros' internal
power is counted in ``macro``). The worst setup and hold paths of each mode
at both corners are in ``release_1_2_paths.txt`` (``make paths GRADE=1100``).
The memory BIST ran on the grade's final netlist with the core clock at
0.909 ns, from a copy of the netlist bench with only its half period
changed (``check_bist.py --clock-ns``); the locked bench file itself is
unchanged.

Files of the final layout:

=========================  ========================================================================
File                       sha256
=========================  ========================================================================
snowbrush_pf.def           fbd5cec71f8a3572c84ff681d8c3188c0e5e4c57f4533dbe494753f2e3c375a6
snowbrush_pf.gds           664c1ab8eab88e5134b30ac71ffbd64986c7e2d0fbbf012d732807399c62695c
snowbrush_pf.spef          c10a06f97afe51fb6a3a9df4b20d0eaa4da6490b5519e2477cb49aca4ab8c7b5
=========================  ========================================================================

The abstract in ``handoff/grade_1100`` equals 1.1's but for the checksum in
its header: the same pins, shapes, obstructions and outline.

Not done
--------

- The flow's own timing read 5 to 7 ps worse than sign-off's on these
  layouts (a3: -8.7 against -4.0 ps). No setup margin beyond zero is kept
  at sign-off for it.
- The macro timing and power views are typical only, as in release 1.1, so
  every macro figure is an estimate.
