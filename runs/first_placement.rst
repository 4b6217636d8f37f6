First placement of the full RTL
===============================

The full RTL was synthesized and taken through global placement, scan
stitching, repair and detailed placement in about one minute on four threads.
This run set the outline's cell growth and gave the first early IR figure of
the floorplanned grid. Clocks are ideal and hold is not repaired yet, so the
hold figures show only what the clock tree step has to mend.

Synthesis
---------

==================  ========  ==========
Unit                Cells     Area um2
==================  ========  ==========
u_fft               18,799    2,659.5
u_backend           17,886    2,719.1
u_pairing           13,456    1,882.4
u_regs              2,113     302.7
u_spec_writer       945       150.3
u_input             765       123.8
u_output            532       87.5
u_tap               355       49.0
u_mbist             197       28.7
13 memory wrappers  3,060     6,874.6
top, gates, resets  1,995     104.3
total               60,103    14,982.2
==================  ========  ==========

The wrappers' area holds the macros' 6,362 um2. The first synthesis counted
the TAP reset's path into the MBIST synchronizer against the TAP's 8 ns input
budget and missed the clock by 6.9 ns. The constraints now bound
``tap_trst_n`` like ``rst_n``, as an asynchronous input.

Floorplan
---------

The outline was first sized with the planning allowance of 30% over the
synthesized cell area, which left the stand-in netlist at 53.2% after repair.
The placed and repaired cell area of the full RTL is 1.16 times the
synthesized one (scan flops, taps, port buffers, lockup latches and repair),
and with that figure the core is 194.9 x 150.1 um.

=====================================  =============  =============
Figure                                 Growth 1.18    Growth 1.16
=====================================  =============  =============
Core, um                               196.0 x 150.9  194.9 x 150.1
Utilization after repair               55.3%          55.9%
Lockup latches                         433            443
Longest stitch between cells, placed   31.4 um        33.8 um
Longest stitch from a pin to a cell    42.0 um        41.8 um
=====================================  =============  =============

Both runs have 12,431 scan cells in 20 chains of 621 to 622. The SLVT share
of the second is 4.8% of the cells. The stitches between cells are the
stitcher's figures before legalization; the floorplan check measures the
legalized ones and reports only the longest stitch of all, which is a pin's.

The pin-to-cell figure misses the 40 um limit: chain 10's first flop stands
41 um up the channel west of ``coef_neg``, whose lower part holds the collar
muxes and no flops. The floorplan check reports it.

Timing after placement
----------------------

Slow corner for setup, fast corner for hold, ideal clocks, placement
parasitics.

=======  =========  =========  ========  =========
Mode     Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =========  =========  ========  =========
func     +30.4 ps   0          -17.3 ps  -932 ps
capture  +30.4 ps   0          -17.3 ps  -932 ps
shift    +848 ps    0          -17.3 ps  -947 ps
mbist    +30.4 ps   0          -16.6 ps  -406 ps
=======  =========  =========  ========  =========

The worst setup paths lie in the FFT's constant rotations
(``u_fft.u_rotate6.sum_1[0]`` to ``product_im_2[31]``). The worst hold misses
are at the macro inputs (``u_fft.u_stage2.ram_addr[0]`` into ``u_dl256``),
against the macros' 50 ps hold time.

Early IR drop
-------------

The floorplanned grid was loaded with 100 mW spread evenly over the rows and
macros (3.56 mW per 1000 um2) and fed from 12 bumps of 16 um on a 50 um
checkerboard, six a rail, at 0.70 V.

====  =========  ======
Net   Drop       Share
====  =========  ======
VDD   15.7 mV    2.24%
VSS   17.3 mV    2.48%
====  =========  ======

The limit is 3%. The margin of about half a point is for the block's own
share and the uneven load of the real workload, which this check does not
model. The bump pad size of 16 um is an assumption.
