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
     - No change to the design. The interface page (Coefficient port) states
       the limit: accesses go between chirps, where the drain completes them,
       and at most one inside a chirp. The model refuses a stimulus that
       breaks it. This remains a weakness of the design.
     - ``config`` (one access inside a chirp, the rest between chirps)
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
