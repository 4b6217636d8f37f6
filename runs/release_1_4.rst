Run release_1_4: metal-only revision with the spare cells
=========================================================

Release 1.4 is a metal-only revision of release 1.3 in the 1.0 GHz grade.
It adds the read-only register ``REFUSED`` (0x16), whose bit 0 is set by
the first configuration word that the input stage refuses, and reads
``VERSION`` 0x5B0104 and IDCODE 0x25B01001. Its RTL, bench, cases and model
are release 1.3's with the patches of ``eco/release_1_4`` applied, in the
copy that ``make r14-design`` writes to ``build/r14/design``. The layout is
release 1.3's final database (DEF sha256 371abde4...) changed in metal and
via layers only, with 13 of 1.3's spare cells, by ``make r14`` in
``build/r14``. It is judged by ``signoff/snowbrush_pf_1_4.toml`` against
the 1.0 GHz grade's locked limits. The layout of this run has DEF sha256
e8c5a3e2..., GDS sha256 a1b4e311... and SPEF sha256 e88ebd0e...

Finding the change
------------------

``make r14-synth`` synthesizes the patched RTL (59,928 cells). That
synthesis differs from release 1.3's in every unit, as release 1.1's did,
so ``make r14-splice`` writes the reference netlist from release 1.3's
synthesised netlist with the register inputs of ``u_input``, ``u_regs``
and ``u_tap`` rebuilt from the new synthesis (994 inputs, 2,679 gates, one
new register). ``make check-changed-cones`` then compares the next state
of every register of the three units in the two netlists over 65,536
random values of every register, port and macro output. It found exactly
the cones that the plan names, and it fails on release 1.3's netlist
against itself:

=====================================  ==========================================
Register                               Change
=====================================  ==========================================
``u_regs.answer_value[0..3][0]``       bit 0 of the read answer: ``REFUSED``
``u_regs.answer_value[0..3][2]``       bit 2 of the read answer: ``VERSION``
``u_tap.dr_shift[28]``                 IDCODE capture, 1 becomes 0
``u_tap.dr_shift[29]``                 IDCODE capture, 0 becomes 1
``u_regs.refused`` (new)               the flag
=====================================  ==========================================

The nets that carry each function in release 1.3's layout were found by
tracing these cones in its final netlist and evaluating the candidate nets
over all 64 register addresses (scratch scripts, not kept). They are named
below by their names in 1.3's netlist.

The ECO table
-------------

``eco/release_1_4/eco_table.tsv`` holds 46 rows: 37 on pins of the 13
spare cells used and 9 on pins of 7 existing cells. Each row moves one pin
from the net that it has in release 1.3 to another net. The logic that the
rows build, with 1.3's nets:

``refused`` (clusters 36 and 37)
    ``u_input._0433_`` and ``u_input._0437_`` are the two factors of the
    refused-word term in the next state of ``u_input.bad_word_inc``, whose
    AO32 gates them with ``~datapath_rst`` (``net2487`` near cluster 36).
    ``spare_36_nand0``, ``spare_36_inv0`` and ``spare_36_nand1`` make
    ``eco14_word_refused_n`` = NOT (``_0433_`` AND ``_0437_`` AND NOT
    datapath reset). ``spare_37_oai`` makes the flag's next state
    (``core_rst`` OR ``QN``) AND (``core_rst`` OR ``eco14_word_refused_n``),
    inverted, that is NOT ``core_rst`` AND (flag OR refused word), with
    ``core_rst`` from ``net2454``. ``spare_37_flop`` (always-on branch,
    ``clknet_leaf_17``) takes it on ``D`` from its tie net; its ``SI``,
    ``SE`` and ``QN`` stay in chain 11, so the chain map is unchanged.
``read_bit0`` (cluster 37)
    ``u_regs._1215_`` is NOT bit 0 of the read value and ``u_regs._1216_``
    bit 0 itself; ``u_regs._0429_``, ``_0421_`` and ``_1047_`` decode
    address bits [1:0] = 10, [3:2] = 01 and [5:4] = 01, so their AND is
    address 0x16. ``spare_37_nand0`` and ``spare_37_nor0`` make
    ``eco14_refused_low`` = [1:0] = 10 AND [3:2] = 01 AND flag, and
    ``spare_37_aoi`` makes ``eco14_read_bit0_n`` = NOT (bit 0 OR
    (``eco14_refused_low`` AND [5:4] = 01)); ``spare_37_inv0`` gives its
    complement. The three loads of ``_1215_`` other than its inverter move
    to ``eco14_read_bit0_n`` and the three loads of ``_1216_`` to
    ``eco14_read_bit0``.
``read_bit2`` (cluster 37)
    ``u_regs._1227_`` is NOT bit 2 of the read value and ``u_regs._0475_``
    is address not 0. ``spare_37_nand1`` makes bit 2 OR address 0, and
    ``spare_37_inv1`` its complement, which now drives the existing
    inverter ``u_regs._2861_`` in place of ``_1227_``; the eight loads of
    that inverter are unchanged.
``idcode_bit28`` (cluster 21)
    The IDCODE capture term of ``u_tap._361_``, the AO221 in front of
    ``dr_shift[28]``, moves from ``net2837`` (capture with IDCODE
    selected) to ``spare_21_lo``.
``idcode_bit29`` (cluster 21)
    ``spare_21_nor0`` and ``spare_21_inv0`` make ``dr_shift[29]``'s next
    state OR ``net2837``, and its ``D`` moves there from ``u_tap._193_``.

Spares used and left
--------------------

=======  ==============================================  =========================
Cluster  Cells used                                      Change
=======  ==============================================  =========================
21       ``nor0``, ``inv0``, and a load on its tie-low   ``idcode_bit28``,
         net                                             ``idcode_bit29``
36       ``nand0``, ``inv0``, ``nand1``                  ``refused``
37       ``flop``, ``oai``                               ``refused``
37       ``nand0``, ``nor0``, ``aoi``, ``inv0``          ``read_bit0``
37       ``nand1``, ``inv1``                             ``read_bit2``
=======  ==============================================  =========================

By kind: one flop, one AOI22, one OAI22, four NAND2, two NOR2 and four
inverters. 871 of the 884 spare cells stay free, 67 of the 68 clusters
whole. The reach over the free spares is in ``handoff/release_1_4``
(``snowbrush_pf_spare_reach.tsv``) and, for release 1.3 with every spare
free, in ``release_1_3_spare_reach.tsv``:

=================  =====================  =====================
Kind               Release 1.3, all free  Release 1.4, free
=================  =====================  =====================
xor, nor1, buf,    18.09 to 18.44 um      the same
tiehi, tielo
flop, aoi, oai,    17.82 to 18.71 um      31.94 to 32.24 um
nand0, nand1,
nor0, inv0, inv1
Flops, always-on   197.53 um (3 flops)    230.63 um (2 flops)
Flops, FFT gate    153.04 um (30)         the same
Flops, back-end    113.94 um (25)         the same
Flops, pairing     170.56 um (10)         the same
Flops, BIST gate   none                   none
=================  =====================  =====================

The reach is x plus y between cell centres, from the worst standard cell
to the nearest free spare of the kind. A later fix near clusters 36 and 37
has its gates about 32 um away, and only two spare flops remain on the
always-on branch.

The stage
---------

``make r14-apply`` reads release 1.3's final database, checks every row's
``from`` net, creates the 12 new ``eco14_*`` nets, clears dont_touch on
exactly the 12 spare gates and 5 tie nets that rows touch (review I1),
moves the pins, drops the wiring of the 31 nets whose pins changed, and
sets dont_touch again on the 5 tie nets; the 804 free spare gates and ties
keep theirs. ``make r14-route`` reads that DEF in a scratch session, holds
the other 73,333 routed nets as special wiring with their 1,202,736
shapes, and routes the 31 nets alone on M2 to M7 (review I3): 498 um of
wire and 593 vias, 0 violations, in 6 s of routing. No net had to be
released for DRT-1231. ``scripts/splice_nets.py`` takes the 31 nets'
wiring into the patched DEF, after checking that each connects the same
pins in both. ``make r14`` reads the spliced DEF into a database, marks the
free spares and tie nets dont_touch again (the DEF does not carry the
flag), and runs the stock flow's final report and merge. The whole stage,
apply to GDS, took about a minute and a half.

``make check-wiring`` compares every net of the final DEF with release
1.3's: 73,587 of 73,606 nets equal, the 19 existing nets of the table
changed as expected, the 12 new nets added, no other change, and all 493
clock nets equal. Components (478,819, fill included) and pins are equal
too. It fails on a copy of 1.3's DEF with one clock segment moved by a
track and on one with a via removed.

Runs
----

=================  ===============================================  ==========================================
Run                Change                                           Outcome
=================  ===============================================  ==========================================
r14, scratch       the table applied, routed and spliced by hand    the same routed scratch DEF, byte for
                   with the stage's scripts                         byte, as ``make r14-route`` then wrote
early sign-off     ``--only`` equiv, rtl, frozen, structure,        the first attempt was cut off with every
                   crossings, slack, clocks, routing and the rest   job of the session by a stray SIGTERM;
                                                                    the second passed every check it ran
equivalence probe  the own proof tool on the patched netlist        the first, with the patched synthesis's
(scratch, twice)   against the patched RTL, with the hints of the   hints, was cut off by the same SIGTERM;
                   patched and of release 1.3's synthesis           the second, with 1.3's, ended undecided
                                                                    (exit 2) when its 900 s budget ran out,
                                                                    702 registers without a partner. Not a
                                                                    project check; sign-off's ``equiv`` and
                                                                    ``rtl`` stand for it
release_1_4        ``--record``, then ``--release``                 signed off (below)
=================  ===============================================  ==========================================

Results
-------

Sign-off with ``--record`` gave **SIGNOFF PASS** with 30 checks passed and
wrote the 16 rows of ``snowbrush_pf_1_4`` in ``signoff.csv``. The run with
``--release`` then gave **SIGNOFF PASS** with 31 checks passed, the record
and the 15 rebuilt hand-off views among them, and nothing pending
(``release_1_4_signoff.txt``).
``frozen`` kept ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` against release 1.3's final DEF with no
``except``, and counted 0 cells added, removed, resized and moved and 31
nets rerouted. ``equiv`` proves the layout equal to the reference netlist
of ``make r14-splice``. ``rtl`` leaves 1,188 of its 38,780 compare points
to random cycles, and ``make check-unproved`` finds none of them in a
changed cone; it fails on the list with ``u_regs.answer_value[1][2]``
added. The flag's spare flop is matched to ``u_regs.refused``; its lockup
latch ``scan_lockup_11_199``, no longer behind a constant, is now among the
lockup latches that only the layout holds. ``drc`` found 0 violations and
65,353 markers in 14 rules that stock blocks break too (65,346 on release
1.3), which it does not judge.

Figures beside release 1.3:

=================================  ===================  ===================
Figure                             Release 1.3          Release 1.4
=================================  ===================  ===================
synth_cells                        59,774               59,942 (reference
                                                        netlist)
cell_area_um2                      10,258.4             10,258.4
Setup, every path, SS              0.0 ps *             0.0 ps *
Setup between flip-flops, SS       +44.2 ps             +44.2 ps
Setup through the ECO's nets, SS   none                 +153.6 ps
Hold, FF                           +8.2 ps              +8.2 ps
Hold through the ECO's nets, FF    none                 +20.6 ps
Clock skew (sign-off)              19.8 ps              19.8 ps
Clock-pin slew                     29.2 ps              29.2 ps
Insertion, latest register, SS     264.5 ps             264.5 ps
power_mw (estimate)                59.72                59.72
Static drop, workload              2.27%                2.27%
Drop under the BIST load (own)     1.61% VDD, 1.47%     1.61% VDD, 1.47%
                                   VSS                  VSS
wire_length_um                     355,460              355,740
Spares used, free                  none, 884            13, 871
Nets routed                        all                  31, in 6 s
lines / branches                   99.25% / 99.13%      99.26% / 99.13%
mutants all / control              29 of 30 / 19 of 20  29 of 30 / 19 of 20
=================================  ===================  ===================

\* Time borrowed by the lockup latches behind the TAP's falling-edge
registers (``scan_lockup_6_552`` and ``scan_lockup_7_565``). Setup between
flip-flops is from sign-off's endpoint tables (``python3
scripts/margins.py build/r14/signoff/full``); the paths through the ECO's
nets are from ``make eco-paths`` (``release_1_4_eco_paths.txt``), whose
worst hold path runs from the flag's flop to its lockup latch.

Every own check of the final layout and netlist passes on it, each seen to
fail on its bad input in the same build:

==============================  ==========================================================
Check                           Result on the layout of release 1.4
==============================  ==========================================================
``check-changed-cones``         10 of 825 registers of the three units changed, and the
                                new flag, as the plan names them; fails on release 1.3's
                                netlist against itself
``check-unproved``              no changed-cone register among the unproved points
``check-wiring``                73,587 untouched nets and 493 clock nets equal to release
                                1.3's; fails on a moved clock segment and a removed via
``check-spares``                the 46 rows in place, 13 spares used as listed, 804 free
                                gates and ties and their tie nets dont_touch, cluster
                                reach 17.69 um, 15 channels, 2,296 decap in place; fails
                                on a removed cluster, a tied output, a rewired spare, a
                                row left out and a free spare without dont_touch
``check-final``                 56.4%, 1.302:1, SLVT 6.9%, 20 chains of 625 to 626, 493
                                crossings latched, longest stitch 34.1 um
``check-floorplan-table``       die, core, 151 pins and 13 macros as in the table
``check-macros``                13 macros as in release 1.3
``check-cells``                 no barred cell but the hand-placed ones
``check-clocks``                skew 22.7 ps (24.5 ps in capture and shift), insertion
                                264.5 ps, macro clock pins within 8.2 ps
``ir-bist``                     1.61% VDD, 1.47% VSS under the BIST load
``check-lef``, ``check-lib``,   the abstract, the Liberty models (within 3.17 ps of flat
``check-sdc``                   timing) and the stand-alone constraints agree
``check-scan``                  20 chains shift as the map gives
``check-bist``                  release 1.4's IDCODE 0x25B01001 read back, clean BIST in
                                5,340 cycles, each of the 13 stuck bits in its macro
``check-fourstate``             no control output unknown after the reset, the flag's
                                flop known; with release 1.3's IDCODE both netlist runs
                                fail (``check-idcode-bad``)
==============================  ==========================================================

Hand-off views
--------------

``make views REL=1.4`` wrote the 15 views of ``handoff/release_1_4``: the
14 of release 1.3's kind, the spare map with a column that marks each spare
free or used by its change, and the reach report. The abstract equals
release 1.3's but for the layout checksum in its header; the database read
from the DEF lists the supply pins first, so the abstract's writer now puts
them after the signal pins, and release 1.3's abstract rebuilds byte for
byte. The chain map equals 1.3's but for its header. The stand-alone
constraints differ from 1.3's by at most 1.6 ps of clock latency, from the
coupling of the rerouted nets. The GDS (sha256 a1b4e311...) and SPEF
(sha256 e88ebd0e...) are built by ``make r14``. ``make signoff`` in a
clean checkout of commit 057505d rebuilt the DEF and SPEF byte for byte,
and a GDS that differs only in the date stamps of its library and cell
records; it gave SIGNOFF PASS (31 checks) and every own check passed.

Not checked
-----------

* The changed cones were found over random values, not by proof, and the
  1.3 nets that the table names were found with scratch scripts that are
  not kept; the layout's function rests on sign-off's ``equiv`` and
  ``rtl`` and the bench.
* The own proof tool left the patched netlist against the patched RTL
  undecided (above).
* The reach of the free spares is reported, not bounded; near clusters 36
  and 37 some kinds are now about 32 um away, and two spare flops are left
  on the always-on branch.
* The final database is read from the spliced DEF with the spares'
  dont_touch marks set again; what else release 1.3's database held beyond
  its DEF was not compared.
