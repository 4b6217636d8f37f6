Third route: M8 and M9 at half the pitch
========================================

The M8 and M9 straps now alternate VDD and VSS every 2.7 um (5.4 um a rail),
still 1.6 um wide. The bump sources are the same 50 um array with 16 um pads,
now written from the final DEF by ``scripts/bump_sources.py``: three straps of
a rail lie under most pads, 162 points a rail in all.

Sign-off, run with ``--record``, gave SIGNOFF PASS with 28 checks passed; its
figures are in signoff.csv.

==========================  ============  ============
Figure                      Second route  Third route
==========================  ============  ============
Static drop VDD             3.21%         2.40%      
Static drop VSS             3.65%         2.40%
Drop under the BIST load    2.25%         2.02%
Setup slack, all modes      0.0 ps        0.0 ps
Hold slack, all modes       +8.6 ps       +8.6 ps
Router and DRC violations   0             0
==========================  ============  ============

The worst static drop lies at ``u_dl32.u_macro`` for VDD (2.40%, 16.8 mV)
and at the buffer of dl64's read clock for VSS (2.40%, 16.8 mV). Clock skew
was 24.1 ps, clock-pin slew 29.8 ps and power 59.4 mW.

The project's own checks of this layout left two misses. Utilization is
57.5% against 56 +- 1%, because the outline was sized from the placed cell
area, before the tree, hold repair and the ECO. The read clock of cand_neg
arrives 31.3 ps after the mean of its branch's registers within 25 um, at the
slow corner, against 30 ps. Evening the tree out with the macro buffers in it
(repair_clock_tree) took clock skew from 30.1 to 25.1 ps but left that macro
at 31.9 ps, and putting the macro's buffer beside its leaf buffer made it
34.8 ps, so neither was kept.
