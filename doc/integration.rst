Snowbrush-PF integration guide
==============================

Snowbrush-PF is the point former of one receive channel, and the SoC carries
four of them. Each is a hard block of 201.26 x 155.52 um in ASAP7 that takes
samples on a 32-bit AXI4-Stream from the west, sends points on a 64-bit
AXI4-Stream to the east, and has its clock, resets, TAP and scan ports on
the south edge. It runs on one 1.0 GHz clock, holds 13 SRAM macros, and is
tested by full scan in 20 chains and by memory BIST started through its
own TAP. That is an embedded TAP, whose controller, instruction register,
BYPASS and IDCODE follow IEEE 1149.1. It has no boundary-scan register,
EXTEST or SAMPLE/PRELOAD, drives ``tap_tdo`` low outside the shift states,
and has a manufacturer field of zero in IDCODE. This guide gives what you
need to place the block, close timing around it, feed its power, and test
it in the chip. The word formats and registers are in the Snowbrush-PF
interface page, and the layout is derived in the specification (Physical
plan).

Figures marked with a run were measured on the layout of that run. The
layout of release 1.1 (run ``release_1_1``) is a functional ECO on that of
release 1.0 (run ``final_outline``), and gives the same figures as shown
here, apart from the rows that name it.

Ports and pins
--------------

===============  =====  =====  ==========================================================
Group            Edge   Layer  Ports
===============  =====  =====  ==========================================================
Samples in       West   M4     ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
                               ``s_axis_tready``, from the front end
Points out       East   M4     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
                               ``m_axis_tready``, to the point-cloud engine
Clock, reset     South  M5     ``clk``, ``rst_n``
TAP              South  M5     ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
                               ``tap_trst_n``
Test controls    South  M5     ``scan_mode``, ``scan_en``
Scan chains      South  M5     ``scan_in[19:0]``, ``scan_out[19:0]``, each pair below its
                               chain's ends
Supply           Above  M9     ``VDD``, ``VSS``, vertical straps over the whole block
===============  =====  =====  ==========================================================

The stream pins are spread over the band between the two macro rows, bit 0
southmost, and no pin is on the north edge. The pins stand on the die edge,
with the core 2.16 um inside it. ``tap_tdo`` is driven low, not released,
outside Shift-DR and Shift-IR, so the TDOs of the four blocks cannot be
wired together. Chain the TAPs or select one at a time.

Clocks
------

``clk`` is the only clock of the datapath, 1.0 GHz in the functional,
capture and BIST modes and 100 MHz in scan shift. Inside the block it feeds
five branch clock gates and the TAP's clock mux. ``tap_tck`` runs at up to
50 MHz, asynchronously to ``clk``, and every signal between the two crosses
through a two-flop synchronizer or through a holding register that a
synchronized flag qualifies. In the scan modes the TAP's registers take ``clk``
in place of ``tap_tck``.

The tree was built to a skew bound of 30 ps, and each macro clock pin hangs
on a buffer of its own beside its branch's leaves, so that the macros are
clocked with the registers around them.

==========================================  ===========================  ===========
Figure of the layout                        Value                        Run
==========================================  ===========================  ===========
Insertion of ``clk``, slow corner           248 to 270 ps                final_outline
Skew of ``clk``, slow corner (own check)    21.6 ps                      final_outline
Skew (sign-off)                             18.9 ps                      final_outline
Clock-pin slew (sign-off)                   30.9 ps                      final_outline
Setup slack, slow corner, all modes         0.0 ps (time borrowed by     final_outline
                                            two lockup latches behind
                                            the TAP's falling-edge
                                            registers), +53.5 ps
                                            between flip-flops
Hold slack, fast corner, all modes          +7.9 ps                      final_outline
==========================================  ===========================  ===========

Port budgets
------------

The block was closed against the budgets below, in the modes given. Each
budget is the time that the outside takes. An input delay of 450 ps leaves
the block the rest of the 1,000 ps cycle, less the 30 ps setup uncertainty,
and an output delay of 550 ps means that the block's output is valid within
450 ps. Inputs are driven by a ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 34 6 22 16 8 8

   * - Ports
     - Dir
     - Modes
     - Budget max, min
     - Clock
     - Load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - func, capture, mbist
     - 450 ps, 0
     - clk
     -
   * - ``s_axis_tready``
     - out
     - func, capture, mbist
     - 450 ps, 0
     - clk
     - 4 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - func, capture, mbist
     - 550 ps, 0
     - clk
     - 10 fF
   * - ``m_axis_tready``
     - in
     - func, capture, mbist
     - 550 ps, 0
     - clk
     -
   * - ``tap_tms``, ``tap_tdi``
     - in
     - func, mbist
     - 8,000 ps, 0
     - tck
     -
   * - ``tap_tdo``
     - out
     - func, mbist
     - 8,000 ps, 0
     - tck
     - 4 fF
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - in
     - shift
     - 4,000 ps, 0
     - clk
     -
   * - ``scan_out``
     - out
     - shift
     - 4,000 ps, 0
     - clk
     - 4 fF

The budgets count from the mean arrival of the clock at the block's
registers, not from the ``clk`` pin. In the chip, deliver the clock so that
the registers on the other side of these ports see its edge when the
block's registers do, which means balancing your tree against the block's
insertion delay (see Clocks). Sign-off holds the registers on the port paths
within 30 ps of that mean.

``rst_n`` and ``tap_trst_n`` have no budget, because they are asserted
asynchronously and released through synchronizers. Each is bounded to
1,000 ps from its pin to every register it reaches, with no hold check. In
the modes where the tester does not strobe an output (the stream outputs in
shift, ``tap_tdo`` in capture and shift, ``scan_out`` outside shift), the
output is bounded like an asynchronous one.

The block's own constraints are ``constraints/func.sdc``,
``constraints/capture.sdc``, ``constraints/shift.sdc`` and
``constraints/mbist.sdc``, all built from ``constraints/common.sdc``. The
hand-off constraints, ``handoff/snowbrush_pf_<mode>.sdc`` for each of the
four modes, hold the same clocks, test controls and exceptions. They stand
alone, with no file sourced, and are in ps and fF. Because they cannot find
the mean arrival, they state each budget against the clock port, moved by
the insertion delay of the register nearest the mean:

=====================  ==========================================
Delay                  Stated against the clock port as
=====================  ==========================================
Input, max             Budget + late insertion, slow corner
Input, min             Budget + early insertion, fast corner
Output, max            Budget - early insertion, slow corner
Output, min            Budget - late insertion, fast corner
=====================  ==========================================

Setup at the slow corner and hold at the fast corner are thus timed as the
block was signed off. Each file's header lists the insertion delays of the
final layout that it used.

Resets
------

==============  ================  =========================================================
Reset           Least length      Effect
==============  ================  =========================================================
``rst_n``       4 ``clk`` cycles  Every unit but the TAP to its reset state, the chirp in
                                  flight lost, the output word withdrawn, a running BIST
                                  stopped as aborted unless in its last cycles (Memory
                                  BIST). ``s_axis_tready`` rises after the 256-cycle
                                  coefficient clear.
``tap_trst_n``  4 ``clk`` cycles  TAP to Test-Logic-Reset with IDCODE selected, MBIST_CTRL
                                  cleared, a running BIST stopped as aborted unless in its
                                  last cycles (Memory BIST). The datapath is not touched
                                  when no BIST runs.
==============  ================  =========================================================

Assert both together for at least 4 ``clk`` cycles at power-up. Both are
asserted asynchronously. ``rst_n`` is released through a two-flop
synchronizer, and ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
cycle in which it falls.

The TAP reset clears the TAP at once, with or without ``tap_tck`` edges, but
it reaches the MBIST controller through a synchronizer on ``clk``. ``clk``
must therefore run while ``tap_trst_n`` is low, and the pulse must last at
least 4 ``clk`` cycles, even though ``tap_tck`` is far slower. Release
``tap_trst_n`` with ``tap_tms`` high, or with ``tap_tck`` stopped, because
the release is asynchronous to ``tap_tck``. The TAP then follows
``tap_tms`` from the first rising edge of ``tap_tck``.

Modes and test controls
-----------------------

=========  =========  ===================  ==============  ============  =============================
Mode       ``clk``    ``tap_tck``          ``scan_mode``   ``scan_en``   Held inputs
=========  =========  ===================  ==============  ============  =============================
func       1.0 GHz    50 MHz               0               0             ``scan_in`` low
mbist      1.0 GHz    50 MHz               0               0             ``scan_in`` low
capture    1.0 GHz    not used             1               0             ``scan_in`` low, ``tap_tms``
                                                                         and ``tap_trst_n`` high,
                                                                         ``tap_tdi`` low
shift      100 MHz    not used             1               1             ``tap_tms`` and
                                                                         ``tap_trst_n`` high,
                                                                         ``tap_tdi`` low, stream
                                                                         inputs low
=========  =========  ===================  ==============  ============  =============================

Hold ``scan_mode`` and ``scan_en`` low in functional use. ``scan_mode``
selects ``clk`` for the TAP and holds every asynchronous clear off. Change it
only while ``clk`` and ``tap_tck`` are stopped, because the TAP's clock mux
is a plain AO22 cell, and assert both resets after a test before functional
use. The stream inputs held low in shift are ``s_axis_tdata``,
``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``. The mbist mode is
the functional setting with a BIST run going, and its constraints time the
march buses into the macros.

The constraints of releases 1.1 to 1.4 hold ``scan_en`` and the stream
inputs at the table's values by case analysis. Release 1.5's constraints
time ``scan_en`` in shift and capture (Scan, below), and time the stream
inputs in shift with their budgets of the other modes instead of holding
them, so that every clock gate passes its clock to the timer in every
mode. Keep the stream inputs still in shift all the same.

Scan
----

The block has 20 chains of 621 or 622 cells, which hold every flop,
stitched by location. To shift, hold ``scan_mode`` and ``scan_en`` high,
keep the held inputs of the table above, and clock ``clk`` at up to
100 MHz. A load or unload takes 622 cycles. For an at-speed capture, lower
``scan_en`` and give the capture pulses at 1.0 GHz with ``scan_mode`` still
high. The branch clock gates take ``scan_en`` as their test enable, so every
branch runs during shift, and in capture each gate follows its functional
enable as the shift loaded it.

Change ``scan_en`` as you change ``scan_in``: from 0 to 4 ns after a rising
edge of ``clk``, with the next falling edge at least 5 ns and the next
rising edge at least 10 ns after that edge. Give the first capture pulse at
least 3 ns after ``scan_en`` has fallen. After the last capture pulse, raise
``scan_en`` in the same way before the next shift pulse. Release 1.5's
constraints time both changes at both corners: in shift against the scan
ports' 4 ns budget, and in capture against the 3 ns lead.

* The scan flops have only QN, so a chain inverts at every scan flop. The
  flops with an asynchronous reset shift through a scan mux in front of them
  and do not invert. ``scan_out`` repeats ``scan_in`` after as many cycles as
  the chain has cells, inverted when an odd number of its cells invert, and
  the bit in a cell is inverted once for each inverting cell ahead of it.
* A lockup latch stands wherever a chain passes from one clock branch to
  another. It holds the bit for half a cycle and adds no shift cycle.
* The TAP's instruction, MBIST_CTRL and ``tap_tdo`` registers (19 cells)
  are clocked by the inverted clock and shift and capture on the falling
  edge of ``clk``.

The chain map, ``handoff/snowbrush_pf_chains.tsv``, is traced in the
hand-off netlist from each ``scan_in`` to its ``scan_out``. Its comment lines
give each chain's length, pins, overall inversion and lockup latches. It
then has one line per scan cell with the columns ``chain``, ``position`` (0
next to ``scan_in``), ``instance``, ``cell``, ``scan_in_pin``,
``scan_out_pin``, ``inverting`` (1 where the cell and the stitch ahead of it
together invert), ``lockup_latch`` and ``lockup_cell`` (the latch between the
previous cell and this one, or ``-``). In the netlist simulation, ``scan_in`` changes a quarter period after the rising
edge of ``clk`` and ``scan_out`` is read a tenth of a period before the next
one.

==============================================  ===========  ===========
Figure of the layout                            Value        Run
==============================================  ===========  ===========
Lockup latches                                  450          final_outline
Longest stitch, pins included                   29.2 um      final_outline
Chains holding the 19 falling-edge cells        5 and 8      final_outline
==============================================  ===========  ===========

Memory BIST
-----------

One controller runs March C- twice, on a solid and on a checkerboard
background, on all 13 macros at once at the core clock. The TAP starts it
and reads the result. A run holds the datapath in reset while the collars
own the macros, so chirps in flight are lost and counted in
``LOST_CHIRPS``, and the coefficients are cleared when it ends. The
settings and counters survive. Up to three words waiting in the input stage
are discarded at the start, so start BIST with the input stream idle.

The TAP has a 4-bit instruction register, and Capture-IR loads 0001.
Registers shift in and out least significant bit first.

=====  ================  ======  ===========================================
Code   Instruction       Length  Data register
=====  ================  ======  ===========================================
0001   IDCODE            32      0x25B01001 in release 1.4 (version 2),
                                 0x15B01001 in releases 1.0 to 1.3
                                 (version 1), part 0x5B01, manufacturer
                                 field zero
1000   MBIST_CTRL        14      [0] start, [13:1] macro mask, 1 tests the
                                 macro
1001   MBIST_STATUS      16      [0] busy, [1] done, [2] aborted,
                                 [15:3] fail bit of each macro
1111   BYPASS            1       0
other  BYPASS            1       0
=====  ================  ======  ===========================================

The mask and fail bits follow the order dl512, dl256, dl128, dl64, dl32,
spec_pos_a, spec_pos_b, spec_neg_a, spec_neg_b, coef_pos, coef_neg,
cand_pos, cand_neg (mask bit 1 and fail bit 3 first). A run starts when
Update-DR of MBIST_CTRL writes ``start`` as 1 where it was 0, so write 0 and
then 1 to run again. The controller takes the start 3 or 4 ``clk`` cycles
after the falling ``tap_tck`` edge of that Update-DR, and sets ``done``
5,125 cycles later, so a run takes about 5,130 ``clk`` cycles (about 257
``tap_tck`` cycles at 50 MHz). Poll ``done``, not ``busy``, because the two
cross separately. Once ``done`` reads 1 the fail bits and ``aborted`` belong
to the run just ended and stay until the next start. A core reset or a TAP
reset stops a run, which then reports ``done`` and ``aborted``. A reset that
reaches the controller after the last march operation has been issued, in
the last four cycles before ``done``, lets the run complete instead, with
``done`` set and ``aborted`` clear, after a TAP reset once it ends. The
interface page (Resets) gives that window in cycles of ``rst_n`` and
``tap_trst_n``.

The sequence below runs every macro and polls the status. TMS and TDI are
changed after the falling edge of ``tap_tck`` and taken at the rising edge,
and TDO is read before the rising edge. Bits are listed in shift order.

====  ====================  ====================  =========================  ==================================
Step  TMS                   TDI                   State after the step       Effect
====  ====================  ====================  =========================  ==================================
1     1 1 1 1 1 0           0                     Run-Test/Idle              Test-Logic-Reset by TMS
2     1 1 0 0               0                     Shift-IR
3     0 0 0 1               0 0 0 1               Exit1-IR                   Instruction 1000, TDO gives
                                                                             1 0 0 0 (Capture-IR)
4     1 0                   0                     Run-Test/Idle              MBIST_CTRL selected
5     1 0 0                 0                     Shift-DR
6     0 (13 times), 1       0, then 1 (13 times)  Exit1-DR                   ``start`` 0, every mask bit 1
7     1 0                   0                     Run-Test/Idle              MBIST_CTRL written
8     1 0 0                 0                     Shift-DR
9     0 (13 times), 1       1, then 1 (13 times)  Exit1-DR                   ``start`` 1, every mask bit 1
10    1 0                   0                     Run-Test/Idle              Run starts from the falling edge
                                                                             in Update-DR
11    0 (about 260 times)   0                     Run-Test/Idle              Wait for the march
12    1 1 0 0               0                     Shift-IR
13    0 0 0 1               1 0 0 1               Exit1-IR                   Instruction 1001
14    1 0                   0                     Run-Test/Idle              MBIST_STATUS selected
15    1 0 0                 0                     Shift-DR                   Status captured
16    0 0 1                 0 0 0                 Exit1-DR                   TDO gives ``busy``, ``done``,
                                                                             ``aborted``
17    1 0                   0                     Run-Test/Idle              Repeat 15 to 17 until ``done``
                                                                             reads 1
18    1 0 0, 0 (15 times)   0                     Run-Test/Idle              16 bits, fail bits in the last 13
      and 1, 1 0
====  ====================  ====================  =========================  ==================================

Steps 5 to 7 write ``start`` as 0 first, because only a rising ``start``
starts a run. Step 1 already clears MBIST_CTRL, so they matter only when
you leave step 1 out after an earlier run. A clean run ends with
``busy`` 0, ``done`` 1, ``aborted`` 0 and every fail bit 0, and
``s_axis_tready`` returns after the coefficient clear.

Three lengths of a run are quoted in the project. They measure different
spans:

=========================  ===========================================  ===============================================
Figure                     What it counts                               Where it comes from
=========================  ===========================================  ===============================================
5,125 ``clk`` cycles       Inside the controller, from the cycle in     The controller's design, 1 cycle to take the
                           which it takes the start (``bist_abort``     start, 2 x 10 x 256 = 5,120 march operations
                           pulses) to the cycle in which ``done`` is    and 4 cycles to drain the collar pipeline
                           set                                          (specification, Test architecture, March)
5,340 ``clk`` cycles       Through the TAP, from the falling            Netlist BIST simulation of the final netlist
                           ``tap_tck`` edge that ends the Update-DR     (runs third_route and final_outline), clean
                           writing ``start`` as 1 to the end of the     run of all 13 macros, ``tap_tck`` at 50 MHz,
                           first 3-bit status scan that shows           polls of 3 bits (8 ``tap_tck`` cycles) from
                           ``done``, back in Run-Test/Idle. It          the update on
                           includes the start synchronizer, the
                           crossing of ``done`` to ``tap_tck`` and the
                           polling, so it bounds the run from above
5,380 ``clk`` cycles       The same span on the RTL                     Top-level testbench run ``mbist``
                                                                        (``FIGURE bist_cycles``), sign-off figure
                                                                        ``bench_bist_cycles``. The bench holds
                                                                        ``tap_tck`` stopped for 40 ``clk`` cycles after
                                                                        the update before it polls, which shifts the
                                                                        polls by those 40 cycles
=========================  ===========================================  ===============================================

The limit of 30,000 cycles holds for all three.

Power
-----

The supply pins are the vertical M9 straps, 1.6 um wide, VDD and VSS
alternating every 2.7 um across the whole block. Under them, horizontal M8
straps alternate the same way. The block was analysed with its grid fed
from one 50 um bump array centred on it, VDD and VSS alternating, each bump
feeding the M9 straps of its net under a 16 um pad (an assumed pad size).
If the chip's bumps over the block differ in pitch, pad size or position,
analyse the drop again.

In a hierarchy the static drops of the levels add. The chip's limit is 5%
of the supply on each rail, from the supply to any cell, and the block's
part of it is held to 3% a rail, measured from its bumps to its cells. The
chip's own network, from its supply down to the block's bumps, must
therefore stay within 2% a rail while the block keeps to its 3%. The
block's limits are the specification's and are kept for the sign-off
command in ``signoff/snowbrush_pf.limits.toml``.

==========================================  =================  ===========
Figure of the layout                        Value              Run
==========================================  =================  ===========
Power, sustained workload (estimated)       60.0 mW            release_1_1
Static drop, sustained workload             2.28%              final_outline
Static drop, all macros in BIST             1.63%              final_outline
==========================================  =================  ===========

Layers
------

The block's signals use M2 to M7 over the whole die, with its clock trunks
on M5 to M7. M8 and M9 carry only the block's power straps, which cover it
as well. Plan no chip wiring across the block. The signal pins are on M4
(west and east edges) and M5 (south edge).

Macro views
-----------

The 13 macros have a timing and power view at the typical corner only, and
it serves both the slow and the fast corner. The block's timing derates the
macros' cell delays by 10% for that reason. Every timing and power figure
of the block that rests on a macro, in this guide and in the hand-off
Liberty, is therefore an estimate.

The two power figures rest on different macro loads:

- Sign-off's power and its drop on the sustained workload charge each
  macro what the kit's Liberty gives it: 1.345 pJ on each edge of each
  clock pin, and 0.13 mW of leakage. On the workload of release 1.1 that
  is 1.86 to 5.22 mW a macro (a two-clock register file counts both clock
  pins) and 36.4 mW for the 13, of the block's 60.0 mW (sign-off
  ``power``, its instance table, run release_1_1). The drop of 2.28% on
  that workload rests on these figures.
- The drop under the BIST load (``make ir-bist``) takes the specification's
  3 mW a macro at full access, 39 mW for the 13, on top of the cells' own
  power. It is the only figure that uses 3 mW.

Hand-off
--------

=============================  ==================================================  ==========================================
View                           File                                                Note
=============================  ==================================================  ==========================================
Abstract                       ``handoff/snowbrush_pf.lef``                        Pins, obstructions on M1 to M8, M9 supply
                                                                                   pins on the straps
Timing models                  ``handoff/snowbrush_pf_<mode>_<corner>.lib``        func (which serves mbist), capture and
                                                                                   shift, each at slow and fast
Constraints                    ``handoff/snowbrush_pf_<mode>.sdc``                 func, capture, shift, mbist, in ps and fF
Netlist                        ``handoff/snowbrush_pf.v``                          Final, scan-inserted
Chain map                      ``handoff/snowbrush_pf_chains.tsv``                 Traced through the netlist
GDS                            ``build/eco/views/snowbrush_pf.gds``                Built by ``make views REL=1.1``, size
                                                                                   and checksum in the release record
Parasitics                     ``build/eco/views/snowbrush_pf.spef``               Sign-off's extraction; the kit's one rule
                                                                                   set serves every corner
=============================  ==================================================  ==========================================

Each model holds setup and hold on the inputs against ``clk`` or
``tap_tck``, setup alone on ``rst_n`` and ``tap_trst_n``, clock-to-output
with early and late tables, and the insertion delay, least pulse width and
period of each clock pin. It holds no combinational arc, and leaves out the
internal paths, the macros, the clock crossings and the exceptions, which
stay in the hand-off constraints: read both together. The setup and hold
tables already hold the block's own derates, while the clock-to-output
delays carry none, so your derate applies to them. Take input hold from the
fast corner or from the model. Read at the slow corner, the hand-off
constraints show input hold about 40 ps short, because one number per delay
cannot follow the corner.

The TAP instruction table is given above and in the interface page (TAP).
The scan and BIST results on the final netlist are in the netlist
simulation guide (Results on the final netlist).

The 1.1 GHz grade
-----------------

Release 1.2 is a second speed grade of the block, with ``clk`` at 1.1 GHz
(0.909 ns) in the functional, capture and BIST modes. It has the die, pins,
pin order, macro places and placement of release 1.1, so the SoC's
floorplan takes either grade unchanged, and its abstract equals 1.1's but
for the checksum in its header. Shift stays at 100 MHz and ``tap_tck`` at
50 MHz. Its port budgets are the same in picoseconds, so less of the cycle
is left inside the block: 459 ps for samples and 359 ps for points.

Its views are in ``handoff/grade_1100`` and ``build/grade_1100/views``
(``make views GRADE=1100``), with the names of the table above. Its
constraints differ from the 1.0 GHz grade's in the core period and in the
one-cycle bounds on the resets and on the clock crossings, which are 909 ps.
Everything else in this guide holds for both grades, with the figures of
release 1.2 in its run record (``runs/release_1_2.rst``). Under the BIST
load the grade's own check takes 3.3 mW a macro, because the energy of an
access is fixed and the clock is 10% faster.

Release 1.3, with spare cells
-----------------------------

Release 1.3 is a new layout of the 1.0 GHz grade with spare cells and decap
designed in, so that a later logic fix needs new metal layers only. It has
the die, pins, pin order and macro places of release 1.1, so it drops into
the SoC's floorplan in place of 1.1. Its placement and clock tree are new,
and its timing, power and drop figures are in its run record
(runs/release_1_3.rst). The power and drop figures leave the decap out,
because the kit states no capacitance for it. The rest of this guide holds
for release 1.3, apart from the figures, each of which names its run. The
RTL is that of release 1.1, unchanged, so IDCODE (0x15B01001) and
``VERSION`` (0x5B0100) read as in release 1.1, and the two releases cannot
be told apart from the ports.

Its hand-off views are in ``handoff/release_1_3``, with the names of the
table above, and its GDS and parasitics are built in ``build/r13/views``
(``make views REL=1.3``). The chains hold 625 to 626 cells
each, spare flops included, so a load or unload takes
626 cycles. One view is new, the spare map
``handoff/release_1_3/snowbrush_pf_spares.tsv``:

======================  ===========================================================
Column                  Content
======================  ===========================================================
``name``                Instance, ``spare_<k>_<cell>``, for example ``spare_12_nand0``
``cell``                Master, for example ``NAND2x1_ASAP7_75t_L``
``x_um``, ``y_um``      Place of the cell, in um
``orientation``         Orientation, as in the DEF
``cluster``             ``k``
======================  ===========================================================

A cluster holds two inverters, a buffer, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, a scan flop and a TIEHI and TIELO cell, and the
specification (Physical plan, Spare cells) gives the cells and their ties.
Every standard cell lies within 20 um of a cluster by route length, and
every macro channel holds at least one. The decap cells (``decap_<n>``)
stand LOCKED in the rows.

To make a fix in metal only:

#. Pick the cells from the spare map, from the cluster nearest to the logic
   that you change, and from the next one if it runs short. An unused
   input of a gate that you take stays on its tie net (a NAND2 with one
   input on ``spare_<k>_hi`` is an inverter).
#. Clear the dont_touch flag of each cell that you take and of the tie
   nets that you change. The spare gates, tie cells and tie nets carry it
   so that no repair touches them, and the database refuses to reconnect a
   dont_touch cell or net. Set it again on the tie nets, which still hold
   the cluster's other inputs.
#. Disconnect the cell's inputs from ``spare_<k>_hi`` or ``spare_<k>_lo``
   and connect them to the fix's nets, then connect its output, which is
   open, to the net that it drives.
#. Keep every cell, filler and decap cell where it stands, and run no
   placement, legalization or filler step. Sign-off's ``frozen`` check with
   ``base_layers``, against release 1.3's final DEF, rejects a moved or
   removed cell or filler.
#. Reroute only the nets that you touched: run global routing
   incrementally, remove the touched nets' wires, and route them in detail.

A spare flop is clocked from the branch of the registers nearest to it and
already sits in a scan chain, so you can use it as a register without
touching the clock or the chain. Disconnect its D from ``spare_<k>_lo``,
whose dont_touch flag you clear first, and connect it to the fix's logic. Take the register's output from QN, which is
inverted and already drives the next cell's SI (or ``scan_out``) in the
chain. Leave SI, SE and CLK as they are, so that the chain map still holds.

Release 1.4, metal-only revision
--------------------------------

Release 1.4 is a metal-only revision of release 1.3. It adds the read-only
register ``REFUSED`` at address 0x16, whose bit 0 tells you that the block
has refused a configuration word since the last core reset, and it changes
the identifiers (interface page, Refused-word flag and Identifiers by
release):

=============  ===================  ==============
Identifier     Releases 1.0 to 1.3  Release 1.4
=============  ===================  ==============
``VERSION``    0x5B0100             0x5B0104
IDCODE         0x15B01001           0x25B01001
=============  ===================  ==============

The 1.1 GHz grade stays at release 1.2 with the older identifiers. A test
program or boot code that compares IDCODE or ``VERSION`` with a fixed value
must take the value of the release that it runs on.

Nothing else changes for the SoC. The change is made with spare cells and
new wiring on release 1.3's layout, so the die, pins, pin order, macro
places, placement, clock tree and scan chains are release 1.3's. The pins
and the abstract are those of release 1.3, and the timing models and
constraints have the same ports, clocks, modes and budgets. They are built
again from release 1.4's layout, and its timing, power and drop figures
are in its run record. The hand-off views are in ``handoff/release_1_4``,
with the names of the hand-off table, and the GDS and parasitics are built
in ``build/r14/views`` (``make views REL=1.4``).

The flag is held in a spare flop that already sat in a scan chain, and its
SI, SE and CLK are unchanged, so the chains keep their lengths and release
1.3's chain map holds. After a scan test the flag holds whatever the test
left in it, and the core reset that you assert after every test clears
it.

The spare cells that release 1.4 uses, in clusters 21, 36 and 37, are no
longer free. For a later fix, take cells from release 1.3's spare map that
``eco/release_1_4/eco_table.tsv`` does not name, and follow the steps above
with release 1.4's final DEF in place of release 1.3's.

Release 1.5, power revision
---------------------------

Release 1.5 is an all-layer revision of release 1.4 that lowers the
block's power by gating the clocks of idle macro pins and idle register
banks. Its function, register map, pins and modes are release 1.4's, and
only the identifiers change:

=============  ===========  ===========
Identifier     Release 1.4  Release 1.5
=============  ===========  ===========
``VERSION``    0x5B0104     0x5B0105
IDCODE         0x25B01001   0x35B01001
=============  ===========  ===========

The die, pins, pin order, macro places and power grid are release 1.4's,
so the block drops into the SoC's floorplan in place of 1.4. Its abstract
has release 1.4's size, pins and obstructions on M1 to M8, and differs from
it only in the checksum of the layout in its header and in two more
obstructions over the whole block, on the RVT implant layers (RVTN, RVTP),
because the block now holds RVT cells beside LVT and SLVT ones. The
timing models and constraints have the same ports, clocks, modes and
budgets, and are built from release 1.5's own layout. The placement, clock
tree and scan chains are new, and the timing, power and drop figures are
in its run record. The hand-off views are in ``handoff/release_1_5``, with
the names of the hand-off table and the spare map, and the GDS and
parasitics are built in ``build/r15/views`` (``make views REL=1.5``).

The clock gates are inside the block and need nothing from the SoC. Ten
macro clock pins have a gate each, placed at the pin: the four spectrum
macros, the two coefficient macros and both ports of the two candidate
lists. A macro gate opens on the macro's chip enable after the BIST
collar's mux, so BIST clocks every macro as before, and the BIST sequence,
fail bits and run length are unchanged. The eight clock pins of the FFT
delay lines are not gated. Another 44 gates, of the branch gates' kind,
clock one register bank each. Their test enable is ``scan_en``, so every
flip-flop shifts in scan shift. Keep ``clk`` running as for release 1.4. There is no enable
pin, mode or constraint to add. The hand-off constraints and models time
the paths through the gates in all four modes, and under them every gate
passes its clock to the timer in every mode. They differ from release
1.4's in two places: ``scan_en`` is timed in shift and capture (Scan), and
the stream inputs are timed in shift instead of held.

For test, release 1.5 is a new part. Its 20 chains hold 625 to 626 cells
each, spare flops included, with 77 lockup latches, in an order that
differs from release 1.4's, so the scan patterns must be generated again
from the scan netlist and chain map in ``handoff/release_1_5``. The netlist
holds the clock gates as cells. In capture each bank gate follows its own
enable, so the pattern generator must model the gate cells.

The spare clusters and decap are laid as in release 1.3, and every spare
is free again. The spare map ``handoff/release_1_5/snowbrush_pf_spares.tsv``
has release 1.3's columns and lists 68 clusters. A spare flop is clocked
from a branch net that drives registers directly, never from behind a bank
or macro gate. For a fix in metal only, follow the steps above with release
1.5's spare map and final DEF in place of release 1.3's.

Programming rules
-----------------

The rules below are stated in full in the interface page, in the section
named with each, unless the specification is named.

* After a core reset, send nothing until ``s_axis_tready`` rises at the end
  of the coefficient clear (Resets).
* End every chirp with ``s_axis_tlast`` on its 1,024th sample. A chirp of
  another length is padded or cut, counted and dropped (Chirps and frames).
* A processing setting applies from the first chirp that starts after its
  write (When settings take effect).
* Inside a chirp, send one coefficient access at a time, and no other until
  two more chirps have started and the second has taken its 29th sample.
  After a ``COEF_Q`` read inside a chirp, send at most three more read
  requests in that time. A word that breaks this is refused and counted in
  ``BAD_WORDS``. Between chirps any number of accesses is taken, but one
  that waits for a chirp still in the FFT drains it first, so the input
  pauses (Coefficient port). After a table load, read ``REFUSED`` in
  releases 1.4 and 1.5, or ``BAD_WORDS`` in the earlier releases, to see
  that nothing was refused. Read it between chirps, because a read that is
  itself refused gets no answer (Refused-word flag).
* Read ``CHIRPS``, ``POINTS``, ``LMS_UPDATES`` and ``DROPPED`` only while the
  block is idle, which includes a wait after the last end-of-chirp word for
  its coefficient updates (Registers).
* Start BIST with the input stream idle (specification, Tags), and write
  ``start`` as 0 before each new run (TAP).

Known weaknesses
----------------

* In releases 1.1 to 1.3 a refused word is counted in ``BAD_WORDS``
  together with reserved-type and discarded words, so the counter does not
  tell them apart. Release 1.4's ``REFUSED`` tells a refusal from a
  malformed word.
* Releases 1.0 to 1.3 give the same ``VERSION`` and IDCODE, so software
  cannot tell them apart.
* A refused read gets no answer in every release. In release 1.4 this
  includes a read of ``REFUSED`` right behind a refused read, inside the
  window of a held-back ``COEF_Q`` read.
* A BIST start discards up to three words waiting in the input stage, read
  requests among them, which then get no answer.
* The macros' timing and power are estimates (see Macro views).
* No capture cycle has been simulated on the netlist. The scan and BIST
  netlist simulations run in two states and without delays.
* The constraints of releases 1.1 to 1.4 hold ``scan_en`` in every mode,
  so the change between shift and capture is not timed in those releases.
  Release 1.5's constraints time it, with +36.9 ps of setup left at SS into
  the TAP's falling-edge MBIST_CTRL flops when ``scan_en`` changes 4 ns
  after the edge.
* The release of ``tap_trst_n`` is asynchronous to ``tap_tck``, and the
  block relies on ``tap_tms`` being high, or ``tap_tck`` stopped, across it
  (see Resets). This is not verified.
