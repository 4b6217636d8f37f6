Clock tree: hold margin
=======================

The first clock tree run repaired setup and hold in all four modes at both
corners with a hold margin of 20 ps. It met every check on placement
parasitics, but hold repair inserted 12,602 buffers and took the utilization
from 56.3% to 59.6%.

Nearly every scan stitch needed one. A stitch runs straight from one flop's
QN to the next flop's SI, and neighbouring flops often hang on different
leaves of the tree, so at the fast corner the capturing flop's clock comes
about 29 ps after the launching one's::

    Startpoint: u_fft.u_stage6.line[7][15]$_DFF_P_
    Endpoint: u_fft.u_stage6.line[4][35]$_DFF_P_
      135.9  135.9   clock network delay (propagated)      (launch)
      165.0  165.0   clock network delay (propagated)      (capture)
        6.1  167.5   library hold time
              -3.4   slack (VIOLATED)

The hold slack at the 12,404 SI pins after the tree, before repair, was
measured at three margins:

==========  ================
Margin      SI pins below it
==========  ================
0 ps        71
10 ps       1,344
20 ps       9,312
==========  ================

The margin was set to 5 ps. The ECO on extracted wires repairs what routing
leaves below it.

=================  ============  ============
Figure             Margin 20 ps  Margin 5 ps
=================  ============  ============
Hold buffers       12,602        2,884
Utilization        59.6%         57.1%
Setup WNS, slow    +28.7 ps      +28.9 ps
Hold WNS, fast     +19.8 ps      +5.0 ps
=================  ============  ============
