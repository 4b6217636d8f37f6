Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete
cases through the plan and reported faults that they could show. A second
pass over the plan added the S rows. The table keeps each fault, how the
plan or the specification was changed, and the bench run or flow run that
covers it. Bench runs are named as in the testbench page (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Residual images stay legal pairing partners. With an up beat at bin 100,
       a down beat at -108 and zero coefficients, the images pass the CFARs and
       the image at 108 pairs with the image at -100, giving a point with its
       velocity negated.
     - high
     - A screening pass marks the weaker candidate of every image pair on both
       sides before the pairing pass, which skips marked candidates.
     - ``adapt``
   * - R2
     - The exact-mirror test misses images of beats between bins (a beat at
       200.45 is kept at 200 in one half and 201 in the other), so the
       coefficient never adapts.
     - medium
     - Image pairs are matched within ``IMG_TOL`` bins with the power ratio past
       ``IMG_RATIO``; the weaker bin is updated against its exact mirror.
     - ``adapt``
   * - R3
     - Word 0 breaks the lane pairing of the mirror walk: the rule for words 1
       to 255 pairs DC with 768 and 256 with Nyquist.
     - medium
     - Word 0 rule in the specification (Spectrum buffers, Mirror rule): 256
       pairs with 768, DC and Nyquist are self-mirrors, the negative CFAR gets a
       guard cell at f = 0 and Nyquist never reaches a CFAR.
     - ``edges``
   * - R4
     - A gap or a configuration packet after a chirp started a whole drain
       frame, halving the chirp rate for a host that reads status after each
       chirp.
     - medium
     - Frames stay open across idle cycles and configuration words; the FFT
       drains only after ``DRAIN_TIME`` idle cycles with no chirp open.
     - ``edges``
   * - R5
     - A BIST start did not stop the units that share the collars, so march
       words could leave as points.
     - high
     - A BIST start holds the functional units in reset while the collars own
       the macros; chirps in flight are lost and counted; the datapath restarts
       as after a core reset.
     - ``mbist``
   * - R6
     - A synchronized TAP reset needs TCK edges, and flops behind a closed clock
       gate miss a synchronous reset.
     - medium
     - TAP state, instruction and MBIST_CTRL flops are cleared directly by
       ``tap_trst_n``; branch clock gates are held open during reset.
     - ``tap_reset``, four-state reset simulation
   * - R7
     - List overflow separated a peak from its image.
     - medium
     - Both lists close at the same f; drops of both halves are counted.
     - ``overflow``
   * - R8
     - The middle section could not hold two rows of three macros with
       channels that get taps, and south pins sat behind macros.
     - high
     - Mirrored macro pairs share channels of at least 14 um, section widths
       follow from the macros, and south pins sit on free stretches.
     - floorplan check in CI, placement run
   * - R9
     - The 15% area allowance was spent before repair.
     - medium
     - A 30% allowance, and the outline set from the first placed and repaired
       run.
     - runs table, first placed run
   * - R10
     - The bump plan was not a 50 um pitch, and the drop estimate was
       misstated.
     - medium
     - One 50 um array with alternating rails, straps and via stacks sized from
       the power estimate, and an early drop check of the floorplanned grid.
     - early IR run
   * - S1
     - After a core reset or BIST in mid-chirp, a block that counts 1,024
       samples from the restart joins the rest of the old chirp to the next
       one, and every later frame straddles two chirps.
     - high
     - ``s_axis_tlast`` ends every chirp. A chirp of the wrong length is padded
       or closed, its spectrum dropped and counted, and the next frame opens
       with the following sample (interface page, Chirps and frames).
     - ``malformed``, ``core_reset``, ``resets_together``, ``mbist`` (each
       resumes the cut chirp after the event)
   * - S2
     - With a full list, a residual image at +200 can take the last slot while
       the real peak at -201 is dropped; screening then finds no mirror.
     - medium
     - A peak dropped within ``IMG_TOL`` of the close is compared with the kept
       candidates of the other half, and a kept image is marked (specification,
       Candidate lists).
     - ``overflow``
   * - S3
     - A register write between chirps changed the processing of earlier
       chirps in mid-walk.
     - medium
     - Settings are taken at each chirp's first sample and travel with the
       chirp; coefficient accesses are ordered by chirp sequence.
     - ``config``
   * - S4
     - A BIST start withdrew an offered output word and left its packet open.
     - medium
     - The output stage is outside the BIST hold: it finishes its word,
       answers accepted reads, and closes an open packet with an aborted
       end-of-chirp word.
     - ``mbist``
   * - S5
     - A core reset after a BIST run could start BIST again from the old start
       level.
     - medium
     - After a core reset the start detector is loaded from the synchronized
       level before it is enabled; a core reset stops a running BIST, which
       reports aborted.
     - ``mbist``
   * - S6
     - The drain timer could insert zeros into an open chirp during a long
       pause.
     - medium
     - The drain timer runs only between chirps.
     - ``edges``
   * - S7
     - The coefficient port orders an access after the LMS updates of the
       chirp that started before it. That chirp completes only when the next
       chirp's samples have passed, so a second access inside an open chirp,
       behind one that still waits, holds back the very samples the first one
       waits for, and the input stops for good.
     - medium
     - Release 1.0 stated the limit as programming rules and kept the hang.
       Release 1.1 changes the input stage: it takes or refuses each
       configuration word by its place in the stream, so that no word waits
       for samples that stand behind it. Inside a chirp, a second
       coefficient access within two chirps of one that may still wait,
       and a fourth read request behind such a ``COEF_Q`` read, are refused
       and counted in ``BAD_WORDS``. Between chirps every word is taken, and
       an access that must wait drains the FFT at once (interface page,
       Coefficient port). With ``m_axis_tready`` high, ``s_axis_tready`` is
       never low for more than 6,144 cycles. The reference model applies
       the same rules.
     - ``coef_hang`` and ``coef_hang_read`` (the two failing cases of
       release 1.0, after ``config`` and ``edges``), ``interleave_1`` to
       ``interleave_3`` (configuration words at random among samples, with
       back-pressure, after ``backpressure``, ``malformed`` and
       ``overflow``), and the bound on every stretch of ``s_axis_tready``
       low in every run; run ``release_1_1``
   * - S8
     - One drain frame did not complete the last chirp: its last output
       position leaves the FFT 28 steps into the second frame after it, so a
       final chirp stayed in the FFT.
     - medium
     - The drain runs two zero frames.
     - ``workload``, ``edges``
   * - S9
     - No FFT stage can saturate with windowed 12-bit samples, so the
       saturation logic first written into every stage could never act and
       its faults could not be seen from the ports.
     - low
     - The saturation was taken out of the FFT, and the specification gives
       the word growth bound. The model raises if any value leaves its word.
     - model self-test, every bench run through the model

Findings on the landed work
---------------------------

A reading of the first full pass (run ``third_route``) added the F rows.
Each is answered on the layout of run ``final_outline``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - Hold repair put in HB delay cells that the platform's don't-use list
       bars. A check of the whole netlist then found 11 barred cells in all,
       among them 8,939 ``INVxp33``: the floorplan's repair ran before any
       ``set_dont_use``, and the ECO ran without the list.
     - medium
     - The list is honoured. Every stage that repairs sets it, the HB cells
       included, and the flow settings permit by name only the cells that
       scripts place by hand (scan flops, lockup latches, and the clock
       gates, reset flops and scan muxes of the RTL). Freeing the HB cells
       for every repair was tried and dropped, because setup repair then took
       an HB cell as a buffer with ten loads (0.606 ns slew against 0.32).
       Hold repair now uses 3,665 BUF cells of 295.8 um2, against 3,703
       cells of 264.3 um2 (1,684 of them HB) in ``third_route``.
     - ``make check-cells`` and ``check-cells-bad`` (a planted ``INVxp33``);
       the check fails on the ``third_route`` netlist
   * - F2
     - The BIST length appears as 5,125, 5,340 and 5,380 cycles.
     - low
     - Each figure is given with what it counts in the integration guide
       (BIST through the TAP): 5,125 inside the controller from start to
       done, counted from the RTL in the specification and shown by no
       committed bench; 5,340 from the Update-DR of the start to the end of
       the status scan that shows done, on the final netlist; 5,380 the same
       span in the RTL bench, whose TCK stands still for 40 cycles after the
       update (sign-off's ``bench_bist_cycles``).
     - ``make check-bist``, bench run ``mbist``
   * - F3
     - The TAP reset's release against ``tap_tck`` was entered as not
       verified.
     - low
     - The ``tap_reset`` run releases ``tap_trst_n`` with ``tap_tms`` high at
       eight phases of ``tap_tck`` and reads IDCODE after a sequence that
       reaches Shift-DR only from Test-Logic-Reset. A zero-delay simulation
       cannot show recovery, removal or metastability of the release, and
       sign-off enters the path as a crossing of scheme "other" without
       verifying it. The interface page now asks for ``tap_tms`` high across
       the release, under which every TAP register already holds its reset
       value at its input.
     - ``tap_reset``; its failing run on a release with ``tap_tms`` low is
       in the testbench page
   * - F4
     - Review S7 stays a weakness of the release.
     - medium
     - The interface page (Coefficient port) states it as programming rules
       with their consequence, and the integration guide lists it. Probing
       the RTL corrected the rule: an access waits until the second chirp
       after the last one begun before it has taken its 29th sample, and at
       most three more reads may follow a waiting ``COEF_Q`` read. The
       reference model refuses only a second access inside the open chirp
       or the next, so it accepts stimulus that the rules forbid. No RTL
       change in release 1.0; release 1.1 removes the rules (S7).
     - ``config``; the probes are not part of the testbench
   * - F5
     - About 4,300 hold buffers sit mostly on scan stitches.
     - low
     - ``scripts/hold_buffers.py`` classes every hold buffer by its sinks.
       On the final layout: 1,337 on stitches (1,294 at scan inputs, 43 at
       lockup latches), 496 at macro inputs, 1,818 on functional paths and
       14 mixed, 295.8 um2 in all (2.9% of the cell area). Of the stitch
       buffers, 1,208 sit on links between different clock leaves of one
       branch, 43 on links across a branch change and 86 behind the scan
       inputs; none is on a link between flops of one leaf. The stitching
       is unchanged for it.
     - ``make hold-census``

Review of the 1.1 GHz grade
---------------------------

The plan of release 1.2, a second speed grade of the block at 1.1 GHz in the
same outline, was reviewed before the work. Each G row is answered on the
grade's layout, run ``release_1_2``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The two grades share the bench, so a pending row under the locked
       ``*`` could name the 1.0 GHz grade and turn a miss of the released
       grade into an open item.
     - medium
     - Rows of ``tb/pending`` may name only the 1.1 GHz grade
       (``snowbrush_pf_1100``). The grade met every check, so the file holds
       no row.
     - Sign-off of the 1.0 GHz grade at the end of the work: ``--release``,
       SIGNOFF PASS with nothing pending
       (``runs/release_1_1_signoff_at_1_2.txt``)
   * - G2
     - A grade that is "signed off with its misses listed" cannot be: a
       listed miss gives SIGNOFF OPEN, and a release run allows nothing
       open.
     - medium
     - A missed grade would go out not signed off, with SIGNOFF OPEN, each
       miss and its cause listed, and the README saying so first. The grade
       met its targets, so this was not needed.
     - The grade's ``--release`` run and the release notes' Release 1.2 section
   * - G3
     - Sign-off's frozen check sees a macro move only through
       ``placement``, which a re-implementation cannot keep, so a moved or
       turned macro would pass.
     - high
     - ``make check-macros`` compares each macro's master, origin,
       orientation and status with the final layout that the release starts
       from (release 1.1 for the grade). The grade is an ECO and keeps
       ``placement`` in its frozen check as well.
     - ``make check-macros GRADE=1100``, and ``check-macros-bad``, which
       moves one macro by 0.54 um and turns another
   * - G4
     - Adding 3.3 mW a macro to sign-off's power would count the macros
       twice, because the kit Liberty already charges each macro clock pin
       1.345 pJ an edge, which scales with the clock.
     - medium
     - The grade's sign-off configuration gives ``[power]`` no macro figure,
       so its power and drop take the Liberty energy alone. The BIST-load
       check takes 3.3 mW a macro, 42.9 mW for the 13.
     - Sign-off ``power`` and ``ir`` of the grade, and ``make ir-bist
       GRADE=1100``
   * - G5
     - The die is fixed and the outline check allows 56 +/- 1%, so only
       about 238 um2 of cells (2.3%) can be added, and sizing, buffering and
       hold repair at the faster clock can spend more.
     - high
     - The grade starts with threshold swaps, which keep footprints, and
       its repair returns every moved cell to its place. It added 47.4 um2
       of cells, to 56.4%.
     - ``make check-final GRADE=1100``

Review of the spare-cell revision
---------------------------------

The plan of release 1.3, a fresh layout of release 1.1's RTL in release
1.1's floorplan with spare cells and decap, was read against the
requirements, the flow scripts and the sign-off rules before the work. Each
H row is answered on the release's layout, run ``release_1_3``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The outline script sizes the core from the synthesized cell area, and
       release 1.1's width of 3,647 sites comes out only for 8,613.3 to
       8,620.9 um2. A fresh synthesis of the same RTL at 8,621.5 um2 gives
       3,648 sites, a core 196.99 um wide and a die 201.31 um wide. Every
       east pin then moves, and sign-off's frozen check fails on outline
       and pins.
     - high
     - Die, core, pins and macro places are not computed. They are read
       from ``flow/release_1_3/floorplan.tsv``, which
       ``scripts/floorplan_table.py`` wrote once from release 1.1's final
       DEF (specification, Floorplan of release 1.3).
     - ``make check-floorplan-table`` in CI, and
       ``check-floorplan-table-bad`` (one pin moved); sign-off ``frozen``
       (ports, pins, pin_order, outline) against release 1.1's final DEF:
       ports, pins, pin order and outline unchanged (4 of 4 items)
   * - H2
     - The stitch places each scan pin below its chain's ends. A new
       netlist with about 65 spare flops, about 625 cells a chain against
       621 or 622, moves the 40 scan pins, and the frozen check fails on
       pins and pin order.
     - high
     - The stitch takes the scan pins as fixed and picks each chain's ends
       next to its own pins, within the stitch limit of 40 um
       (specification, Scan chains).
     - Sign-off ``frozen`` against release 1.1's final DEF; the own chain
       check in ``make check-final`` (every stitch within 40 um, pins
       included): longest stitch 34.1 um
   * - H3
     - The kit's decap cells are CORE SPACER cells. The routed repair
       starts by removing fillers and ends by placing plain filler, so
       decap placed before detailed routing would be gone from the final
       DEF while sign-off still passed.
     - medium
     - Decap is placed LOCKED, which the filler removal keeps, and the own
       check counts it in the final DEF. A metal-only fix never removes or
       re-places fill, which ``base_layers`` would reject.
     - The own spare and decap check ``make check-spares``, with
       ``check-spares-bad``: 2,296 decap cells of the list
       found in the final DEF
   * - H4
     - An 18 um grid cannot put every cell within 15 um of a cluster by
       route length, and no offset of it puts a cluster in every macro
       channel. A cell at (128, 5) um in the coef_neg channel would lie
       about 41 um from the nearest cluster, among the BIST muxes and
       address registers where fixes are likely.
     - medium
     - Reach is 20 um by route length from a cluster's centre, and every
       macro channel holds at least one cluster about 15 um in from its
       mouth, more in a deep channel (specification, Spare cells).
     - ``make check-spares`` (reach and channels), with
       ``check-spares-bad`` (one cluster removed): 68
       clusters, 27 in channels, farthest cell
       17.7 um
   * - H5
     - The area headroom was overstated. Release 1.1 is at 56.23% with its
       taps, so 229 um2 of cells (not 238) can be added before 57%, and
       about 136 um2 is left after the spares.
     - low
     - The budget was corrected in the plan. A layout that needs more is a
       recorded miss, not a larger die.
     - The utilization of ``make check-final`` on the final layout:
       56.4%, 10,258 um2 of cells (sign-off), 10,421 um2 with the taps

Review of the metal-only revision
---------------------------------

The plan of release 1.4, a metal-only revision of release 1.3 that adds the
refused-word flag and new identifiers with spare cells, was read against
the requirements, the project's scripts and the sign-off rules before the
work began. Each I row is answered on the release's layout, run
``release_1_4``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - I1
     - Release 1.3's database holds every spare gate, tie cell and tie net
       as dont_touch, and the database refuses to reconnect a dont_touch
       cell or net. The table's rows cannot be applied to it as they
       stand.
     - high
     - The ECO script clears dont_touch on exactly the cells and nets that
       a row of the table touches, moves the pins, and then sets it again
       on the tie nets, which still feed the cluster's other spares. The
       free spares keep it, and the script stops if one has lost it.
     - The ECO stage's log ``build/r14/eco/apply.log`` (``make
       r14-apply``), and the own spare check on release 1.4 (``make
       check-spares REL=1.4``), which holds the used cells and their
       connections to the table and every free spare to dont_touch, with
       its bad-input runs (``make check-spares-eco-bad``: a spare rewired,
       a row left out, a free spare without dont_touch)
   * - I2
     - The netlist benches and the main bench hold release 1.3's IDCODE
       and cases as fixed values. On release 1.4 they would fail on the
       new identifiers, or pass while reading the old ones.
     - high
     - Every bench, case and netlist bench of release 1.4 is taken from the
       patched copy or is given the release's identifiers as a parameter.
       Each own check names the release that it judged.
     - The netlist simulations on release 1.4 (``make check-netsim
       REL=1.4``), and their bad-input runs given release 1.3's
       identifiers
   * - I3
     - Detailed routing on a routed database does not keep to the changed
       nets. It also moves untouched neighbours and clock trunks, which a
       metal-only change must leave as they are.
     - high
     - Only the changed nets are routed, in a session read from the DEF in
       which every other net is held as special wiring, and their wiring
       is spliced into the patched DEF. The router may release a held net,
       which it names in a warning, and every such net is listed.
     - The route stage's log ``build/r14/eco/route.log`` (``make
       r14-route``), a comparison of the wiring of every untouched net and
       of the clock nets with release 1.3's DEF (``make check-wiring``,
       with ``check-wiring-bad``), and sign-off's slack beside release
       1.3's
   * - I4
     - The rule that a read behind a refused word returns 1 fails for a
       read that is itself refused. Inside a chirp, the fourth read
       request after a held-back ``COEF_Q`` read is refused, and so is a
       read of ``REFUSED`` right behind it, so neither is answered.
     - medium
     - The rule is stated with this exception (interface page, Refused-word
       flag). The bench reads ``REFUSED`` between chirps after the refusal
       window, and inside a chirp where a read is answered.
     - The patched bench's refusal runs (testbench page, Release 1.4)
   * - I5
     - Sign-off's rtl check passes with undecided points that rest on
       random cycles, so nothing makes sure that the changed cones are
       proved. An equivalence check against a fresh synthesis of the whole
       patched RTL may also stay undecided.
     - medium
     - An own check reads the proof's list of unproved points and fails if
       it names a register of a changed cone: bits 0 and 2 of the read
       answer, bits 28 and 29 of the IDCODE capture, or the flag. The
       fresh synthesis differs from release 1.3's outside the changed
       units, so the reference is release 1.3's synthesized netlist with
       the register inputs of ``u_input``, ``u_regs`` and ``u_tap`` rebuilt
       from the patched synthesis (``make r14-splice``), and the release's
       record says so.
     - That check on release 1.4's sign-off run (``make check-unproved``),
       with its bad-input run on a list that names a changed-cone
       register, and sign-off ``equiv``

Review of the power-recovery revision
-------------------------------------

The plan of release 1.5, an all-layer revision of the 1.0 GHz grade that
gates the macros' idle clock edges and, where the measured split requires,
register banks, and needs fewer hold buffers, was read against the
requirements, the project's RTL, clock-tree scripts, macro models and
Liberty, the hold-buffer census, the bench's lock and the sign-off rules
before the work began. The work has two steps. The first measured release
1.4 and wrote release 1.5's identifier patches
(`runs/release_1_5_measure.rst <../runs/release_1_5_measure.rst>`_). The
second step made the power change and the layout
(`runs/release_1_5.rst <../runs/release_1_5.rst>`_), and each finding
below names what that step ran. Findings K1 to K3 come from a second
reading of the plan before the second step.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - J1
     - The clock-tree scripts move every ICG to the middle of its sinks and
       take every macro clock pin off its net before the tree is built,
       then hang each pin on a leaf found from its original net. With a
       gate in front of a macro, that net is the gate's output, which has
       no sink left, so the tree stage stops at the first gated pin. The
       own macro-clock check stops its branch walk at the gate and finds no
       register of the branch within 25 um of the pin.
     - high
     - The macro gate takes the place of the pin's own clock buffer. It
       stays at the pin, its clock input is what is hung on the nearest
       leaf, and the macro-clock check follows the branch through a gate
       whose only load is a macro pin.
     - The tree stage's log of run ``release_1_5``: 18 macro clock pins
       taken off the tree, 10 of them by their gates, each gate placed at
       its pin and hung on the input of a leaf buffer 1.2 to 27.9 um away.
       The own clock check (``make check-clocks REL=1.5``) follows each
       gate to the branch that synthesis gave it, and passes in every mode
       and corner. Its bad inputs (``make check-clock-gates-bad``: a macro
       gate on the always-on branch, a macro gate with a flop added to its
       load) fail
   * - J2
     - ICGx1, the only ICG the flow permits, drives a 25 fF macro pin with
       about 200 ps of slew at TT and 314 ps at SS (bar 60 ps, macro limit
       227 ps) and about 150 ps of delay. The pin then arrives far behind
       its registers, and the macro inputs need more hold buffers at FF.
     - high
     - The macro pins get a gate wrapper of their own on a strong ICG cell
       (ICGx8DC, or the smallest that meets the slew at SS), permitted by
       name and kept dont_touch. The macro-input hold-buffer count is
       recorded before and after.
     - Sign-off ``clocks`` and ``slack`` on run ``release_1_5`` pass. The
       own clock check gives the macro gates' worst output slew at SS as
       46.4 ps (bar 60 ps), and the barred-cell check admits ICGx8DC only
       as a gate whose one load is a macro clock pin, failing on one with a
       register load (``make check-cells-gates-bad``). The macro-input
       class of the census is 389 in release 1.4 (185 of them at the ten
       pins that 1.5 gates), 431 in release 1.5's first layout without
       gates and 714 in run ``release_1_5`` (417 at gated pins). The gate
       adds its own delay to the pin's clock, and the hold pass pads the
       macro inputs for it. The total stays under its target
   * - J3
     - The plan's levers cannot reach 50.0 mW by its own figures. The
       eight FFT delay-line pins are accessed on every step and keep about
       21.5 mW, and gating the ten others saves about 7.5 mW of the 9.7 mW
       needed. The Vt swap is worth about 0.1 mW at sign-off's typical
       corner, and as worded it also took clock-tree buffers, whose RVT
       delay would push insertion past its bound.
     - high
     - Measure first. The power split and access table of release 1.4
       predict each saving, and the power change starts only when the
       prediction reaches 50.0 mW, adding register banks with low enable
       shares from the table until it does. Clock-network cells are never
       swapped.
     - The first step's split, access table and prediction (``make
       access-count``, ``make power-split``, with ``access-count-bad`` and
       ``power-split-bad``). The delay lines keep 20.3 mW. The ten other
       pins are clocked only while the back-end and pairing branches run,
       and gating them saves 9.26 mW. With four banks that load under an
       RTL enable, the prediction is 49.92 mW, and 48.68 mW with every
       such bank. Release 1.5 gates the ten pins and all 44 such banks, and
       sign-off ``power`` on run ``release_1_5`` gives 47.21 mW (make
       power-split REL=1.5: the macro gates save 9.26 mW, the bank gates
       1.50 mW against 1.78 mW predicted, the tree's buffers 0.75 mW more).
       The threshold swap leaves out every clock-network cell
   * - J4
     - None of the plan's hold remedies can be carried out as written.
       Chains are stitched at global placement, before any clock leaf
       exists. A single larger delay needs the HB cells, which the
       don't-use list bars. The quoted split (1,337, 496, 1,818) is
       release 1.1's census, which sums to 3,651, not 1.4's 3,542.
     - medium
     - Release 1.4's own census is the baseline. After the tree is built,
       each chain is reordered by leaf within its strip, keeping balance,
       the 40 um rule and the lockups, and the chain map and checks are
       redone. The hold pass alone may use HB1xp67 to HB4xp67, permitted
       by name. Setup repair keeps the list, and the barred-cell check
       admits an HB cell only where the hold pass put it.
     - The census of release 1.4 (``make hold-census REL=1.4``, with
       ``hold-census-bad``): 1,289 stitch, 389 macro-input, 1,846
       functional and 18 mixed buffers, with the functional ones by launch
       and capture branch (316 join different branches), set beside each
       branch's mean insertion at FF from ``make check-clocks``, which
       differ by at most 6.9 ps. Release 1.1's own census gives 1,337, 496,
       1,818 and 14, 3,665 in all. In release 1.5 the chains are stitched
       again by clock leaf after the tree (leaf changes 5,527 to 1,406,
       lockup latches 455 to 77), and the hold passes of the tree and
       global-route repairs use HB cells, listed by each pass. Run
       ``release_1_5`` has 2,372 hold buffers (553 stitch, 714 macro input,
       1,098 functional, 7 mixed; 1,401 HB cells). The chain check
       (``make check-chain-rules``) and the barred-cell check pass, and
       each fails on its bad inputs (``check-chain-rules-bad``,
       ``check-cells-gates-bad``)
   * - J5
     - The lock holds release 1.4's bench, but release 1.5's identifiers
       sit in the bench, the model and 21 expected answers of the cases.
       Patches written after the lock would let the job write the bench
       that signs it off. A survivor's test in a new file cannot count,
       because the bench's twelve runs are its limit.
     - high
     - Two steps. The first writes release 1.5's bench, model and case
       patches with the identifier values only, and they are locked
       before the power change starts. A gate whose enable is stuck high
       changes only power, so the gating has its own check, a workload
       simulation that counts each gated pin's edges against its accesses
       and kills any mutant of the gating that sign-off's draw leaves
       alive.
     - The patches in ``eco/release_1_5`` change the two identifier values
       and nothing else. ``signoff run signoff/snowbrush_pf_1_5.toml
       --only lock,design,bench`` passes the twelve runs, and the same
       bench fails eight runs on release 1.4's RTL, each error an
       identifier read. CI builds the copy and runs its bench. The access
       count, which the gating check will compare gated edges with, runs
       on the RTL and on the final netlist. ``signoff lock`` passes with the
       patches locked. The gating check (``make gating-check REL=1.5``, in
       CI) passes all 54 gates on the patched RTL's workload run, on each
       of the bench's twelve runs and on the final netlist, and fails on
       each of its bad inputs: a gate enabled on every edge (8,674 idle
       edges passed while the bench passes), gates that block an access,
       and the settings gate without its reset term

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - K1
     - A bank gate enabled by the table's load condition alone loses a
       synchronous reset. ``u_regs.settings`` loads ``RESET_SETTINGS`` on
       the core reset, while the reset holds ``write_accept`` at 0, so a
       core reset in mid-traffic would leave CTRL and CFAR_SCALE as last
       written. A gating check written from the same column would pass
       the faulty gate.
     - high
     - A bank gate's enable is every condition under which its register
       takes a new value, the synchronous reset included, and the gate
       table and the gating check count reset edges as loads. The
       register's hold path is removed, so a wrong enable is a functional
       fault.
     - The settings gate opens on ``rst`` or a write to one of its
       addresses. With the reset term removed, the bench's ``core_reset``
       run fails with 5 errors and the gating check gates all 10 load
       edges of the settings (``make gating-check-bad REL=1.5``). The
       patched RTL and the final netlist pass both
   * - K2
     - The scan stitch, the spare placement and the macro pins' leaf
       search stop their clock trace at the first cell that is not a
       buffer or inverter. Behind the bank gates the stitch would put a
       lockup latch at every chain step into or out of a bank, a spare
       flop could be clocked behind a bank gate, and a macro gate could
       be hung on a net that feeds a bank gate.
     - medium
     - Every clock trace passes through bank and macro gates to the
       top-level branch gate. Spare clocks and macro leaves come only from
       nets that drive registers directly.
     - The chain checks (``make check-final`` and ``check-chain-rules``,
       REL=1.5): 77 branch changes, all latched, and 329 steps into gated
       banks that need none, with ``check-lockups-bad`` and
       ``check-chain-rules-bad`` failing. The spare check passes with the
       68 spare flops on top-level branch nets and fails on spare flops
       behind a bank and a macro gate (``check-spares-gates-bad``). The
       clock check traces 2,267 registers behind the 44 bank gates
   * - K3
     - A threshold swap of every data-path cell with slack would rename
       cells that the checks admit only by their LVT names: lockup
       latches, the scan muxes of the asynchronous-reset flops, and the
       free spare gates, which have no timed path.
     - low
     - The swap leaves out clock-network, lockup, spare, tie and decap
       cells and the cells admitted by name, and the barred-cell and spare
       checks run after it.
     - The swap stage's log of run ``release_1_5`` (cells swapped by
       class, leakage before and after) and the barred-cell and spare
       checks on the final layout, which admit an RVT cell only where the
       swap's list names it and fail on one it does not

Review of release 1.5's test timing
-----------------------------------

Release 1.5's constraints, sign-off and CI were read again against the
specification's limits and the integration guide after its first sign-off.
Three findings changed its constraints, its layout run and CI. The layout
was run again from its flow with the new constraints (run
``release_1_5b``, `runs/release_1_5b.rst <../runs/release_1_5b.rst>`_),
and each finding below names what that run and its checks showed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - In shift the constraints held the stream inputs at 0, so the enable
       of the input buffer's bank gate was constant low. The sign-off
       timer then took the gate as closed although its test enable was
       high, left the 68 clock pins behind it (66 registers and two
       lockup latches) without a clock in shift, and timed no chain step
       into or out of them.
       The hand-off constraints did the same in an SoC's timing run.
     - high
     - Release 1.5's constraints time the stream inputs in shift with
       their budgets of the other modes instead of holding them, so no
       gate's enable is constant in any mode, and the flow, checks, views
       and sign-off read them.
     - ``make check-gate-clocks REL=1.5``: in each of the four modes, read
       in the sign-off timer, every one of the 59 gates passes its clock
       and all 12,573 clock pins behind them have one. It fails on
       release 1.4's shift constraints at ``u_input.u_gate_buffer`` with
       68 clock pins unclocked. Sign-off ``constrained`` and ``slack`` in
       every mode at both corners
   * - L2
     - ``scan_en`` was held by case analysis in every mode, so neither its
       4 ns shift budget nor the change from shift to capture and back was
       timed. Its net was repaired as an untimed net, and on release
       1.5's first layout it reached the TAP's falling-edge MBIST_CTRL
       flops 217 ps too late for its budget in shift at SS.
     - high
     - ``scan_en`` is timed in shift like ``scan_in``, and in capture it is
       bounded to 3 ns from its change with its hold kept at the ``clk``
       edge; it is held low only in func and mbist. The integration guide
       gives the tester both rules. The bound holds because the tester
       lowers ``scan_en`` at least 3 ns before the first capture pulse, so
       a path that its fall launches is captured no earlier than that
       pulse. ``scan_mode`` stays held in every mode, because it selects
       the clocks and changes only while they are stopped.
     - Sign-off ``slack`` on run ``release_1_5b``: ``scan_en`` at +36.9 ps
       setup into ``u_tap.g_ctrl[5]`` in shift at SS, +12.2 ps hold at
       FF, and +1,185 ps against the capture bound at SS
   * - L3
     - CI synthesized release 1.1 and placed release 1.3, so release
       1.5's synthesis, flow stages and constraints were never checked
       before its sign-off, and the stage check read the func
       constraints alone.
     - medium
     - CI synthesizes release 1.5, proves that netlist and the placed one
       against its RTL, places it, runs the stage check in all four modes
       and runs ``signoff --early`` on its configuration.
     - The stage check passes in all four modes on release 1.5's
       placement and fails on shift constraints without the scan ports'
       delays (``make check-place-bad``); both proofs give EQUIVALENT
