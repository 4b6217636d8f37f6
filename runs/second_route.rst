Second route: crossings, macro clocks and macro grids
=====================================================

Three changes followed the first sign-off run: [[crossing]] entries written
from the specification's table of clock crossings, with synchronizer first
stages kept ahead of a cell of their own branch in the scan chains; a buffer
of its own for each macro clock pin, the same cell as its nearest leaf buffer
and driven from the same net; and M5 straps of their own over every macro at
1.08 um, joined to the macro's M4 pins and to the M6 straps. The stitcher also
took, at the same time, a change that gives the cells behind an inverted clock
a branch of their own, so the TAP's falling-edge registers get lockup latches.

Sign-off gave SIGNOFF FAIL with 27 checks passed, and only ir and record
failing:

==================================  ============  ============
Figure                              First route   Second route
==================================  ============  ============
Crossings                           56 unlisted   all listed, pass
Clock-pin slew, typical             76.0 ps       28.1 ps
Clock skew (sign-off)               42.4 ps       18.6 ps
Static drop VDD                     4.54%         3.21%
Static drop VSS                     4.63%         3.65%
Setup slack, all modes              +44.5 ps      0.0 ps
Hold slack, all modes               +8.5 ps       +8.6 ps
Cell area                           10,250 um2    10,189 um2
==================================  ============  ============

The setup slack of 0.0 ps is time borrowed by the lockup latches behind the
TAP's falling-edge registers, which are transparent when the shifted bit
arrives. The worst path between flip-flops keeps +44.6 ps (func, slow corner,
the flow's own extraction).

The VDD drop stayed at ``u_dl32.u_macro``, 22.5 mV. The VSS drop moved to the
die's south-west corner (``clkbuf_leaf_61__2508_`` at (11.6, 11.3) um), which
lies 65 um from the nearest VSS bumps. The own check under the BIST load read
2.25% there. The next run halves the pitch of the M8 and M9 straps.

A layout check found 8 of the 20 chains broken after this run, because timing
repair had put the next SI pin behind a pair of inverters, or swapped the two
AND pins of a scan mux. The chains were whole; the check now follows
inverters, counts their parity, and takes either AND pin.
