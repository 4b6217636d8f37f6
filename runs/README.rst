Runs
====

Each run that decided something has a record of its own in this folder. The
table gives its main figures. Setup is at the slow corner, hold at the fast
corner, worst over the four modes from the clock tree on. Figures of routed
runs are sign-off's where it ran, else the flow's own. signoff.csv holds the
figures of the last run recorded as the reference. The release notes in
``doc/`` give each release in short, with the runs behind its figures.

=======================  ===============  ==========  =========  ========  ===========  =====  ==============
Run                      Stage reached    Setup WNS   Setup TNS  Hold WNS  Overflow     DRC    Cell area um2
=======================  ===============  ==========  =========  ========  ===========  =====  ==============
first_placement          placement        +30.4 ps    0          -17.3 ps  not run      not    14,982
                         (ideal clocks)                                                  run    synthesized
clock_tree_hold_margin   clock tree       +28.9 ps    0          +5.0 ps   not run      not    57.1% used
                                                                                         run
macro_pin_access         global route     not timed                        0 tracks     not    as above
                         (stopped, then                                    (1,832
                         passed)                                           first)
first_route              sign-off         +44.5 ps    0          +8.5 ps   0            0      10,250
second_route             sign-off         0.0 ps *    0          +8.6 ps   0            0      10,189
third_route              sign-off (PASS)  0.0 ps *    0          +8.6 ps   0            0      10,179
final_outline            sign-off (PASS,  0.0 ps *    0          +7.9 ps   0            0      10,211
                         release)
release_1_1              sign-off (PASS,  0.0 ps *    0          +7.9 ps   0            0      10,219
                         release), ECO
                         on
                         final_outline
release_1_2              sign-off (PASS,  0.0 ps *    0          +7.9 ps   0            0      10,266.5
(1.1 GHz)                release), ECO
                         on release_1_1
release_1_3              sign-off (PASS,  0.0 ps *    0          +8.2 ps   0            0      10,258.4
                         record), new
                         layout with
                         spare cells
release_1_4              sign-off (PASS,  0.0 ps *    0          +8.2 ps   0            0      10,258.4
                         record,
                         release),
                         metal-only ECO
                         on release_1_3
first layout (1.5)       final layout,
                         identifier
                         patches only,
                         no gates
g1                       sign-off, first
                         gated layout
g2                       sign-off, g1
                         with chains
                         stitched again
                         and HB cells
release_1_5              sign-off (OPEN,  0.0 ps *    0          +7.5 ps   not          0      9,882.5
                         constrained),                                     recorded
                         g2 with the
                         threshold swap
release_1_5b             sign-off (PASS,  0.0 ps *    0          +7.2 ps   not          0      9,896.4
                         record,                                           recorded
                         release),
                         release_1_5's
                         flow with its
                         test inputs
                         timed
=======================  ===============  ==========  =========  ========  ===========  =====  ==============

\* Time borrowed by the lockup latches behind the TAP's falling-edge
registers. The worst path between flip-flops had +44.6 ps in the second run
and +65.0 ps in the third, by the flow's own extraction, and +72.6 ps in the
third and +53.5 ps in final_outline by sign-off's own endpoint tables
(``scripts/margins.py``). The first layouts of final_outline, which did not
pass, are described in its record. Run release_1_1 is the functional ECO of release 1.1 on the
final database of final_outline; its worst paths are in
``release_1_1_paths.txt`` and those of release 1.0 in
``release_1_0_paths.txt``. Run release_1_2 is the 1.1 GHz grade, an ECO on
the final database of release_1_1 timed at 0.909 ns: its worst path between
flip-flops has +7.4 ps by sign-off's endpoint tables, its worst paths are in
``release_1_2_paths.txt``, and its tries a1 to a4 are in its record. Run release_1_3 is the 1.0 GHz grade's
all-layer revision with spare cells and decap, laid out afresh from release
1.1's RTL in its floorplan: its worst path between flip-flops has +44.2 ps
by sign-off's endpoint tables, and its worst paths are in
``release_1_3_paths.txt``. Run release_1_4 is the
metal-only revision of release_1_3 with 13 of its spare cells: its worst
path between flip-flops has +44.2 ps, as in release_1_3, its worst paths
are in ``release_1_4_paths.txt`` and those through the ECO's nets in
``release_1_4_eco_paths.txt``, its ECO map is ``release_1_4_eco_map.png``,
and ``release_1_3_spare_reach.tsv`` gives release 1.3's reach of each kind
of spare, written by ``make spare-reach REL=1.3``.

Runs g1, g2 and release_1_5 lay release 1.5 out afresh from release 1.4's
RTL with the power patch, which gates ten macro clock pins and 44 register
banks. The first layout of 1.5, made from the identifier patches alone, is
the baseline of the hold census. Run g1 is the first gated layout, g2
stitches the chains again by clock leaf and uses HB cells in the hold
passes, and release_1_5 is g2 after the threshold swap (DEF sha256
97e9d0a0...). All four are in ``release_1_5.rst``, which gives the figures
of the first three, so the table gives figures for release_1_5 alone. The
measurement of release 1.4 that chose the gates is in
``release_1_5_measure.rst``. Sign-off's ``constrained`` check failed on
release_1_5 on one endpoint in shift, because its constraints held the
stream inputs and so closed a bank gate for the sign-off timer. Run
release_1_5b is the same flow with release 1.5's constraints, which time
``scan_en`` and the stream inputs in the test modes, and is the layout that
is handed off (DEF sha256 6e20aaa8..., ``release_1_5b.rst``). For its
``--record`` and ``--release`` runs, see ``release_1_5_signoff.txt``. The
global-route overflow of release_1_5 and release_1_5b was not taken into
this table.

``clean_signoff.txt`` is an excerpt of ``make signoff`` from clean
checkouts of commits 1852390 and 3061292, run on 2026-12-27 in two parts
side by side (releases 1.1 to 1.3, then 1.4 and 1.5): the start and end of
each release, its sign-off verdict and the count of own-check targets that
ran after it. Both parts ended with status 0, and every layout rebuilt with
the DEF checksum of its release record. The excerpt of the previous clean
run, of commit 51cf235, counted the eight section headings of the
``check-lib`` report as targets, so its counts of 29, 29, 33, 40 and 44
were 21, 21, 25, 32 and 36 targets.
