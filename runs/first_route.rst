First route and sign-off
========================

The placed design was taken through the clock tree, global and detailed
routing, the ECO on extracted wires and the final views, and the full
sign-off ran on the final DEF and GDS. Every stage ran on eight threads; the
whole flow from the floorplan to the GDS took under five minutes.

Stages
------

The flow's own figures: all four modes at both corners, placement parasitics
up to the tree, global routes after it, extracted wires from the ECO on.
Setup is at the slow corner, hold at the fast one; every mode gave the same
worst paths, except shift, whose setup has 10 ns.

==============  ==========  =========  ========  ========  ============  ===========
Stage           Setup WNS   Setup TNS  Hold WNS  Hold TNS  Hold buffers  Utilization
==============  ==========  =========  ========  ========  ============  ===========
Clock tree      +28.9 ps    0          +5.0 ps   0         2,884         57.1%
Global route    +42.2 ps    0          +9.4 ps   0         0             57.5%
Routed          +37.1 ps    0          -3.9 ps   -35.6 ps                57.5%
ECO, final      +37.0 ps    0          +8.6 ps   0         1,390         57.7%
==============  ==========  =========  ========  ========  ============  ===========

Global routing ended with no overflow, and detailed routing and the ECO's
routing with no violation.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 25 checks passed. Setup slack was
+44.5 ps and hold slack +8.5 ps over all modes and corners; LVS, DRC,
routing, equivalence with the synthesized netlist and with the RTL, gate-level
simulation, power and every timing check but the clock slew passed. The
failing checks, by class:

Clock crossings
    No [[crossing]] entry was listed yet, so 56 crossings in func and mbist
    were unlisted. The entries now follow the specification's table of clock
    crossings. A run of the crossings check alone then found three
    synchronizer first stages (the core reset's, the TAP reset's and
    ``u_tap.u_done_sync``) feeding a lockup latch of the scan chain as well as
    their second stage, so the stitcher now keeps a first stage ahead of a
    cell of its own branch.

Power grid
    Static drop was 4.54% on VDD and 4.63% on VSS, against 3%, at
    ``u_dl32.u_macro``. The narrowest macro drew its power through the one
    pair of core M5 straps above it. The macros now have M5 straps of their
    own at 1.08 um, joined to their M4 pins and the M6 straps; the own check
    under the BIST load fell from 3.20% to 2.64% with that change alone.

Clock tree
    Clock-pin slew at the typical corner was 76 ps on 156 of 12,859 pins,
    against 60 ps. They were the registers on the leaves that also carried
    macro clock pins. Each macro clock pin now has a buffer of its own, the
    same cell as its leaf buffer, driven from the leaf buffer's input.

Project record
    runs/signoff.csv had no row. It is written with ``--record`` once a run
    is to stand as the reference.

Report excerpt: first_route_signoff.txt.
