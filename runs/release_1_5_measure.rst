Release 1.5, first step: release 1.4 measured for the power change
==================================================================

Release 1.5 is to be an all-layer revision of the 1.0 GHz grade that
recovers power: at most 50.0 mW at sign-off on the sustained workload
(release 1.4: 59.7 mW) and at most 2,500 hold buffers (3,542), with every
locked limit unchanged. This first step changes no function and builds no
layout. It splits release 1.4's sign-off power, counts the macro accesses
and register-bank loads of the workload, predicts what each clock gate
saves, takes the hold-buffer census of release 1.4, and writes release
1.5's identifier patches.

Every power figure below comes from sign-off run ``release_1_4`` (layout
DEF sha256 e8c5a3e2..., the ``--record`` run of the release,
``build/r14/signoff/full``): its power check's instance table, 59.724 mW
on ``test=workload`` at TT over 8,677.5 ns. Every count comes from the
bench's ``workload`` run (seed 1, 1 ns clock, 8,677 cycles) on release
1.4's patched RTL in ``build/r14/design``, counted by
``make access-count REL=1.4`` (``build/power/r14/access_rtl.tsv``). The
split and the prediction are written by ``make power-split REL=1.4``
(``scripts/power_split.py``).

Power split
-----------

The script classes every instance of the table with the final netlist.
The clock network is every cell between the clock ports and the clock pins
of registers and macros, traced through buffers, inverters, the five
branch gates and the TAP clock mux; it stops with an error at any other
cell. Hold buffers are the cells the repair named ``hold<N>``. Other logic
includes fill, tap and decap cells, which draw no dynamic power. Leakage is
kept apart from the classes.

======================================  =========  ======  =====
Class                                   Instances  mW      Share
======================================  =========  ======  =====
Macro clock pins (18)                   18         34.611  58.0%
Macro input pins and outputs            13         0.065   0.1%
Macro leakage                           13         1.676   2.8%
Clock network                           481        4.896   8.2%
(tree buffers and inverters)            457        4.665   7.8%
(macro pin buffers ``clkbuf_macro_*``)  18         0.225   0.4%
(branch gates)                          5          0.006   0.0%
(TAP clock mux)                         1          0.000   0.0%
Registers (flip-flops, lockup latches)  12,999     12.883  21.6%
Hold buffers                            3,542      0.331   0.6%
Other logic                             461,784    5.139   8.6%
Cell leakage                            478,806    0.123   0.2%
Total, equal to the report              478,819    59.724  100%
======================================  =========  ======  =====

The report does not separate the registers' clock pins. From the kit's
Liberty at TT, a flip-flop whose data stand still draws 1.278 fJ a cycle
(``make cell-energy``, ``scripts/cell_energy.tcl``), so the clock pins of
the 12,479 flip-flops take about 10.54 mW of the registers' 12.88 mW at the
edges that their branches ran.

Each macro clock pin is charged 1.345 pJ on every rise and fall. The pin's
power below is its counted edges times 2.69 pJ over 8,677.5 ns. With the
macro's leakage from the table, this model meets every macro's row of the
instance table within 0.60% (the bound is 2%), so it calibrates the
prediction. The rest of each macro's dynamic power, 0.065 mW in all, is
its input pins' toggles.

============================  ========  ===========  ========  ======  =====  =====
Pin                           Branch    Clock edges  Accesses  Access  mW     Share
============================  ========  ===========  ========  ======  =====  =====
``u_dl512`` clk               clk_fft   8,202        8,192     99.9%   2.543  4.26%
``u_dl256`` clk               clk_fft   8,202        8,192     99.9%   2.543  4.26%
``u_dl128`` wclk, rclk        clk_fft   8,202 each   8,192     99.9%   2.543  4.26%
``u_dl64`` wclk, rclk         clk_fft   8,202 each   8,192     99.9%   2.543  4.26%
``u_dl32`` wclk, rclk         clk_fft   8,202 each   8,192     99.9%   2.543  4.26%
``u_spec_pos_a/b`` clk        clk_back  5,585        2,304     41.3%   1.731  2.90%
``u_spec_neg_a/b`` clk        clk_back  5,585        2,304     41.3%   1.731  2.90%
``u_coef_pos``, ``_neg`` clk  clk_back  5,585        3,328     59.6%   1.731  2.90%
``u_cand_pos`` wclk           clk_back  5,585        96        1.7%    1.731  2.90%
``u_cand_neg`` wclk           clk_back  5,585        96        1.7%    1.731  2.90%
``u_cand_pos`` rclk           clk_pair  676          192       28.4%   0.210  0.35%
``u_cand_neg`` rclk           clk_pair  676          96        14.2%   0.210  0.35%
============================  ========  ===========  ========  ======  =====  =====

Figures are for each pin. The eight FFT delay-line pins take 20.34 mW
(34.1%), the ten others 14.27 mW. The plan's expectations hold: the delay
lines are accessed on every FFT step, each spectrum macro takes 768
accesses (256 writes, 512 reads) in each of the three chirps that land in
its bank, the coefficient macros are above half (256 clearing writes and
six walks of 512 reads), and the candidate ports are low. The workload's
branches ran as follows: ``clk_aon`` 8,677 edges, ``clk_fft`` 8,202,
``clk_back`` 5,585, ``clk_pair`` 676, ``clk_bist`` 10 and the TAP clock
none.

On the final netlist (``make access-count-netlist REL=1.4``, the same run
and seed) every pin has the same clock edges, and the eight FFT pins see
8,191 accesses against 8,192. The extra access of the RTL comes before the
reset reaches the FFT: with the reset still unknown, the RTL's ``if
(rst)`` takes the else branch and sets the chip enable, while the netlist
keeps it unknown for two edges.

Register banks
--------------

``power/banks.tsv`` lists 83 banks with their RTL register, flops from
synthesis, clock, branch and load condition: the RTL enable (``enable``),
or for a bank without one the condition under which its new value is used
(``use``, read from the RTL by hand and not proven), or ``none``. The
probe counts each bank's clock edges, the edges with the condition set and
the edges that change its value. The largest (shares of the bank's own
clock edges):

==================================================  =====  ======  =========  ========  ===============
Bank                                                Flops  Kind    Edges      Loads     Changes
==================================================  =====  ======  =========  ========  ===============
``u_fft.u_stage6.line``                             576    none    8,202      100%      75.1%
``u_backend.u_cfar_pos.window`` (and ``neg``)       504    use     5,585      55.1%     36.9%
``u_backend.u_cfar_pos.values`` (and ``neg``)       352    use     5,585      55.1%     35.9%
``u_fft.u_stage7.line``                             288    none    8,202      100%      75.0%
comparators' ``score``, 16 copies                   208    use     10,816     13.9%     41.4%
comparators' ``down_level``, 16 copies              192    enable  10,816     0.9%      0.9%
comparators' ``down_f``, 16 copies                  144    enable  10,816     0.9%      0.9%
``u_regs.answer_value``                             128    enable  8,677      0.0%      0.0%
``u_pairing.u_queue.entry``                         128    enable  676        0.0%      0.0%
``u_backend.coef_wdata[0]``, ``[1]``                64     enable  5,585      4.7%      0.0%
``u_backend.u_cand_writer.write_data[0]``, ``[1]``  64     enable  5,585      1.7%      1.7%
``u_spec_writer.tag_head``, ``tag_next``            84     enable  8,202      0.1%      0.1%
``u_backend.cur_tag``, ``pend_tag``                 84     enable  5,585      0.1%      0.1%
``u_regs.settings``                                 74     enable  8,677      0.0%      0.0%
``u_input.tag_settings``                            74     enable  8,677      0.1%      0.0%
``u_input.buffer``                                  66     enable  8,677      70.8%     70.8%
``u_output.m_axis_tdata``, ``skid_data``            64     enable  8,677      1.2%, 0%  1.2%, 0%
spectrum collars' ``rdata_q``                       64     use     5,585      27.5%     10-12%
coefficient collars' ``rdata_q``                    64     use     5,585      55.0%     0.0%
FFT RAM collars' ``rdata_q``                        64     use     8,202      49.9%     37.4%
collars' BIST-bus registers                         9-20   use     by branch  0%        at most 2 edges
==================================================  =====  ======  =========  ========  ===============

The LMS pipeline did not run in this workload, so its rows (0 loads) say
nothing about its share. ``power/README.rst`` has the whole table.

Prediction
----------

A gate at a macro pin takes the place of the pin's clock buffer. It saves
the pin's idle edges at 2.69 pJ each and the buffer's own power, and costs
an ICGx8DC driving 25 fF at TT (0.58 fJ an idle cycle, 16.36 fJ an
enabled one, from Liberty). A gate on a bank saves, for each idle edge of
each flop, the held flip-flop's 1.278 fJ and its clock pin's 0.49 fF at
0.7 V, and costs an ICGx1 (0.37 fJ idle, 1.03 fJ enabled). The bank model
leaves out the tree buffers below the gate and the enable multiplexers
that a gate makes redundant, so it understates the saving.

The chosen set follows the plan: every macro pin accessed in less than 90%
of its edges, then banks that load under an RTL enable, in order of
saving, until the prediction reaches 50.0 mW. Only banks with an enable
are chosen, because a gate on an RTL enable keeps the function by
construction; a ``use`` condition must first be shown to keep it.

===================================  =========  =============
Gates, in order                      Saving mW  Prediction mW
===================================  =========  =============
Release 1.4, run ``release_1_4``                59.724
``u_cand_neg``, ``u_cand_pos`` rclk  0.332      59.392
``u_cand_neg``, ``u_cand_pos`` wclk  3.425      55.967
``u_coef_neg``, ``u_coef_pos``       1.409      54.558
four spectrum macros                 4.097      50.461
``u_regs.answer_value``              0.194      50.267
``u_spec_writer.tag_head``           0.120      50.147
``u_spec_writer.tag_next``           0.120      50.027
``u_regs.settings``                  0.112      49.915
===================================  =========  =============

The prediction is 49.92 mW against the target of 50.0 mW, with ten macro
gates and four bank gates. Gating every bank with an enable and a positive
saving predicts 48.68 mW, and every bank in the table, the ``use`` ones
included, 47.19 mW. The eight FFT delay-line pins are accessed on 99.9% of
their edges and save nothing; they keep 20.3 mW, and together with the
flip-flop delay lines of the FFT, which shift on every step, they limit
what gating can reach. The margin of the chosen set is 0.09 mW, less than
the change that a new placement and clock tree can bring, so the second
step should take further enabled banks from the table (the CFAR windows
need their ``use`` condition shown first).

Hold-buffer census
------------------

``make hold-census REL=1.4`` classes the 3,542 hold buffers of release
1.4's final netlist by the pins they reach. Release 1.1's census (run
``release_1_1``) is given beside it, because the plan's figures were
release 1.1's.

===========  =========  =======  =========  =======
Class        1.4 count  1.4 um2  1.1 count  1.1 um2
===========  =========  =======  =========  =======
Stitch       1,289      96.359   1,337      99.917
Macro input  389        32.091   496        41.174
Functional   1,846      151.340  1,818      153.615
Mixed        18         1.458    14         1.137
All          3,542      281.248  3,665      295.843
===========  =========  =======  =========  =======

Every hold buffer is a BUFx2 (2,752) or BUFx4 (790), because the don't-use
list bars the kit's HB cells. Of the stitch buffers, 1,199 of 1,289 sit on
chain links between different clock leaves (72 of them across a branch
change), and none on a link within one leaf.

For the functional class, the census traces each buffer back to the
registers, macros and ports that launch through it and on to those that
capture, and names each one's branch by its clock pin. A buffer counts
under every pair its cones reach.

==================================  ===========  =======
Launch branch to capture branch     Buffers      um2
==================================  ===========  =======
Same branch                         1,747        143.540
``u_gate_aon`` to ``u_gate_back``   199          14.828
``u_gate_fft`` to ``u_gate_back``   197          14.682
``u_gate_aon`` to ``u_gate_fft``    83           6.080
input ports to ``u_gate_aon``       72           5.745
``u_gate_back`` to ``u_gate_pair``  13           0.948
``u_gate_bist`` to ``u_gate_back``  11           0.889
TAP clock and other pairs           1 to 6 each  under 0.5 each
==================================  ===========  =======

316 of the 1,846 functional buffers (17.1%) join registers of different
branches, and only 38 of them join no two registers of one branch. Within
one branch, ``u_gate_back`` has 1,050 and ``u_gate_fft`` 633. The clock
check (``make check-clocks REL=1.4``, which now prints each branch) gives
the insertion of each branch at the fast corner in the functional mode:

===============  =========  ========  ======  =====
Branch           Registers  Earliest  Latest  Mean
===============  =========  ========  ======  =====
``u_gate_aon``   1,026      138.4     148.0   144.5
``u_gate_back``  5,147      142.2     156.9   150.4
``u_gate_bist``  60         140.9     147.6   143.5
``u_gate_fft``   4,265      141.2     156.0   148.0
``u_gate_pair``  2,411      139.5     153.7   144.3
TAP clock        90         67.6      75.7    71.0
===============  =========  ========  ======  =====

Figures are in ps. The back-end branch runs latest, so the pairs that
capture in it lose hold margin: always-on to back end by 5.9 ps on average
(199 buffers), FFT to back end by 2.4 ps (197) and always-on to FFT by
3.5 ps (83). The spread inside the back-end and FFT branches (14.7 and
14.8 ps) is larger than any difference of branch means (6.9 ps), and the
same-branch buffers outnumber the cross-branch ones by more than five to
one. Skew between branches can therefore explain few of the buffers, and
even every cross-branch buffer (316) is far short of the 1,042 that
release 1.5 must remove. The stitch class (1,289) and the same-branch
functional class are the causes to work, and balancing the branch means
is worth doing only beside them. The census counts connections, not the
path that made the repair add each buffer, and ignores case analysis and
false paths. ``make hold-census-bad`` sees the census fail on a netlist in
which the FFT branch gate's output is cut, and on a clock log with a cut
branch line.

Release 1.5's identifier patches
--------------------------------

``eco/release_1_5`` holds four patches, applied after release 1.4's by
``make r15-design`` to a copy in ``build/r15/design``: the RTL's two
constants (``VERSION`` 0x5B0105 in ``sb_pkg.sv`` and IDCODE 0x35B01001 in
``sb_tap.sv``), the bench's ``IDCODE_VALUE``, the model's ``VERSION``, and
the cases' 21 ``VERSION`` answers in the ``regs.hex`` of eight runs,
regenerated from the patched model with no other word changed.
``signoff run signoff/snowbrush_pf_1_5.toml --only lock,design,bench``
passes the twelve runs on the copy. The same bench, cases and model run on
release 1.4's RTL fail eight runs with 54 errors, each a read of
``VERSION`` 0x5B0104 or IDCODE 0x25B01001, and pass the four runs that
read neither (``workload``, ``adapt``, ``malformed`` with
``interleave_2``, ``core_reset``). ``REL=1.5`` makes the netlist benches
expect IDCODE 0x35B01001, and ``check-idcode-bad`` offers them release
1.4's.

What this step did not do
-------------------------

No RTL function, gate or layout was changed, so the prediction is not yet
a sign-off figure. The ``use`` conditions of the bank table were read from
the RTL and are not proven. The power of the gates was taken from the
kit's Liberty with a 20 ps clock slew and nominal loads, not from a
layout. The insertion by branch is each branch's mean and spread, not
the skew of each path that made the repair add a buffer.
