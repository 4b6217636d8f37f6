Snowbrush-PF interface
======================

Snowbrush-PF takes one receive channel's complex baseband samples on a
32-bit AXI4-Stream and returns points on a 64-bit AXI4-Stream. Configuration
shares the input stream, and register reads come back in the output stream.
Every port is synchronous to ``clk`` except the TAP, which runs on
``tap_tck``. This page gives what you need to drive and check the block from
its ports. Release 1.4 adds the register ``REFUSED`` and new identifiers to
releases 1.1 to 1.3, release 1.5 keeps release 1.4's interface with new
identifiers again, and the page names the release wherever they differ.

Ports
-----

======================  =====  ======  =====  ===============================================
Port                    Dir    Width   Clock  Function
======================  =====  ======  =====  ===============================================
``clk``                 in     1              Core clock, 1.0 GHz
``rst_n``               in     1              Core reset, active low, asserted asynchronously
``s_axis_tdata``        in     32      clk    Input word (sample or configuration)
``s_axis_tvalid``       in     1       clk    Input word valid
``s_axis_tlast``        in     1       clk    Last sample of a chirp
``s_axis_tready``       out    1       clk    Input word accepted when high with tvalid
``m_axis_tdata``        out    64      clk    Output word (point, end of chirp, register data)
``m_axis_tvalid``       out    1       clk    Output word valid
``m_axis_tlast``        out    1       clk    Last word of a packet
``m_axis_tready``       in     1       clk    Output word taken when high with tvalid
``tap_tck``             in     1              Test clock, up to 50 MHz
``tap_tms``             in     1       tck    Test mode select
``tap_tdi``             in     1       tck    Test data in
``tap_tdo``             out    1       tck    Test data out, changes on the falling edge
``tap_trst_n``          in     1              TAP reset, active low, asynchronous
``scan_in``             in     20      clk    Scan chain inputs
``scan_out``            out    20      clk    Scan chain outputs (low in the RTL)
``scan_en``             in     1       clk    Scan shift enable
``scan_mode``           in     1              Test mode: holds asynchronous resets off and
                                              gives the TAP ``clk``
======================  =====  ======  =====  ===============================================

``tap_tdo`` is driven low while the TAP is not in Shift-DR or Shift-IR. Hold
``scan_mode`` and ``scan_en`` low in functional use.

Input words
-----------

The type of an input word is in bits 31 and 30.

====  ==============  ==========================================================
Type  Word            Fields
====  ==============  ==========================================================
00    Sample          I in [11:0], Q in [23:12], two's complement; [29:24] zero
01    Register write  Address in [29:24], data in [23:0]
10    Read request    Address in [29:24]; [23:0] ignored
11    Reserved        Dropped and counted in ``BAD_WORDS``
====  ==============  ==========================================================

``s_axis_tlast`` is read only on samples. On a configuration word it is
ignored.

Chirps and frames
~~~~~~~~~~~~~~~~~

A chirp is the run of samples from the first sample after reset (or after a
sample with ``s_axis_tlast``) up to and including the next sample with
``s_axis_tlast``. A well-formed chirp has exactly 1,024 samples. The FFT works
on frames of 1,024 samples and advances only when a sample is accepted, so
idle cycles and configuration words between or inside chirps do not disturb
the frame.

* A chirp that ends (``s_axis_tlast``) before its 1,024th sample is padded
  with zero samples to a whole frame. It is counted in ``LOST_CHIRPS``, its
  spectrum is dropped, and its end-of-chirp word has the ``malformed`` bit
  set. Samples wait while the padding is inserted.
* A chirp whose 1,024th sample has no ``s_axis_tlast`` closes its frame at
  that sample and is treated as malformed in the same way. Further samples
  up to and including the next ``s_axis_tlast`` are discarded and counted in
  ``BAD_WORDS``.
* The next frame always opens with the sample after ``s_axis_tlast``, so the
  block realigns to the source after a malformed chirp, a core reset or a
  BIST run.

The FFT completes a chirp's spectrum while the next chirp's samples enter.
When no chirp is open (the last sample had ``s_axis_tlast``) and the source
pauses, the FFT runs two frames of zero samples, because the last output
position of a chirp leaves the FFT 28 steps into the second frame after it.
A sample offered after at most ``DRAIN_TIME`` + 1 idle cycles
(``s_axis_tvalid`` low) following the handshake of the ``s_axis_tlast``
sample does not wait for a drain. One offered after ``DRAIN_TIME`` + 2 or
more waits for the drain, provided that the ``s_axis_tlast`` sample entered
the FFT in the cycle after its handshake, as it does at full rate. A closing
sample that waits in the input buffer, or the padding of a short chirp,
postpones the drain by as long. The drain frames have no end-of-chirp word.
Samples wait while they run, and configuration words ahead
of the first waiting sample are still accepted. The drain timer never runs
while a chirp is open, however long the source pauses inside it.

Input words are taken strictly in order. A sample that must wait (behind a
drain or pad frame, or because both spectrum buffers are still in use) holds
every word behind it.

Output words
------------

The type of an output word is in bits 63 and 62.

Point (type 00)
~~~~~~~~~~~~~~~

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
[63:62]    2      00
[61:52]    10     ``range``: f_up + f_down, in bins (unsigned)
[51:42]    10     ``velocity``: f_up - f_down, in bins (two's complement)
[41:33]    9      ``f_up``: bin of the up-chirp beat, 11 to 501
[32:24]    9      ``f_down``: magnitude of the down-chirp beat's bin, 11 to 501
[23:12]    12     ``intensity``: (L_up + L_down) / 2, rounded down
[11:8]     4      zero
[7:0]      8      ``chirp``: sequence number of the chirp
=========  =====  ==============================================================

f_down is the magnitude of a bin in the negative half: the down-chirp beat lies in
bin 1,024 - f_down. L is the candidate's log power, defined in the
specification (Candidate lists). The block sends at most 16 points a chirp.

End of chirp (type 01)
~~~~~~~~~~~~~~~~~~~~~~

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
[63:62]    2      01
[61]       1      ``aborted``: the packet was open when a BIST start cut the
                  chirp short
[60]       1      ``malformed``: the chirp was not 1,024 samples with tlast on
                  the last; it has no points
[59:48]    12     zero
[47:40]    8      ``chirp``: sequence number
[39:32]    8      ``points``: points sent for this chirp
[31:24]    8      ``images``: image pairs found in the screening pass
[23:16]    8      ``dropped_up``: positive-half peaks dropped at the list limit
[15:8]     8      ``dropped_down``: negative-half peaks dropped at the list limit
[7:0]      8      zero
=========  =====  ==============================================================

Every chirp that no core reset or BIST start cuts short gets exactly one
end-of-chirp word, with ``m_axis_tlast`` high, after its last point. A chirp
with no points sends the end-of-chirp word alone. The sequence number counts chirps, including malformed ones, from 0
after a core reset and after a BIST run, and wraps at 256.

Register data (type 10)
~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
[63:62]    2      10
[61:56]    6      Register address
[55:32]    24     zero
[31:0]     32     Register value, zero-extended
=========  =====  ==============================================================

A register-data word is a packet of its own (``m_axis_tlast`` high). It is
never placed inside a chirp's packet: once a chirp's first point is sent,
read answers wait for its end-of-chirp word. Between packets a waiting read
answer goes ahead of the next chirp's words. Read answers leave in the
order of their requests.

Packet rules
~~~~~~~~~~~~

``m_axis_tvalid``, once high, stays high with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged until the word is taken, including across a BIST
start. Only a core reset withdraws a word. The output stage is not reset by
BIST: it finishes the word it offers, answers every read request it has
accepted, and closes an open chirp packet with an end-of-chirp word that has
``aborted`` set.

Registers
---------

Writes set the field bits given and ignore the rest. Reads of unlisted bits
return zero. A read of an unused address returns zero. A write to a
read-only or unused address is ignored.

====  ================  ====  ========  ============================================
Addr  Name              R/W   Reset     Fields
====  ================  ====  ========  ============================================
0x00  ``VERSION``       R     0x5B0105  Design identifier. Releases 1.0 to 1.3 read
                                        0x5B0100, release 1.4 0x5B0104
                                        (Identifiers by release)
0x01  ``CTRL``          RW    0x3       [0] cancel_en, [1] lms_en
0x02  ``CFAR_SCALE``    RW    40        [7:0] threshold factor T
0x03  ``CFAR_MIN``      RW    64        [23:0] least peak power
0x04  ``IMG_TOL``       RW    1         [1:0] mirror tolerance, bins
0x05  ``IMG_RATIO``     RW    384       [11:0] least log-power difference of an image
0x06  ``PAIR_DOPPLER``  RW    64        [8:0] largest ``|f_up - f_down|``, bins
0x07  ``PAIR_LEVEL``    RW    512       [11:0] largest ``|L_up - L_down|`` of a pair
0x08  ``MU_SHIFT``      RW    4         [4:0] LMS step, 2^-MU_SHIFT
0x09  ``DRAIN_TIME``    RW    4096      [15:0] idle cycles before a drain frame
0x0A  ``COEF_INDEX``    RW    0         [9:0] bin of the coefficient port
0x0B  ``COEF_I``        RW    0         [15:0] staged coefficient I
0x0C  ``COEF_Q``        W/R   —         Write: [15:0] Q, and commits; read: the
                                        coefficient of bin COEF_INDEX, Q in [31:16],
                                        I in [15:0]
0x10  ``CHIRPS``        R     0         [23:0] chirps processed (end-of-chirp words)
0x11  ``POINTS``        R     0         [23:0] points sent
0x12  ``LOST_CHIRPS``   R     0         [23:0] malformed or aborted chirps
0x13  ``BAD_WORDS``     R     0         [23:0] reserved-type, discarded and refused words
0x14  ``LMS_UPDATES``   R     0         [23:0] coefficient updates written
0x15  ``DROPPED``       R     0         [11:0] up peaks dropped, [23:12] down peaks
0x16  ``REFUSED``       R     0         [0] a configuration word was refused
                                        (releases 1.4 and 1.5, unused before)
====  ================  ====  ========  ============================================

Counters saturate at their largest value and clear only on a core reset.
Each field of ``DROPPED`` saturates on its own.

A read returns the registers and ``REFUSED`` as they stand after every
input word ahead of the read request. ``BAD_WORDS`` and ``LOST_CHIRPS``
count every word ahead of the read, and also the words that pass it while
it waits in the configuration register. A malformed
chirp is counted when its frame closes, at its ``s_axis_tlast`` or its
1,024th sample.
``CHIRPS``, ``POINTS``, ``LMS_UPDATES`` and ``DROPPED`` follow the back end, so a
read of them is exact only while the block is idle: no chirp open, the last
chirp drained and its end-of-chirp word sent, and 77 cycles passed since, so
that its last coefficient updates are written. That is, ``m_axis`` took the
end-of-chirp word at least 77 cycles before ``s_axis`` takes the read
request (specification, Hazard rule and latency). A ``COEF_Q`` read follows
the order of the coefficient port.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

The processing settings (``CTRL`` to ``MU_SHIFT``) are taken as one set when a
chirp's first sample is accepted, and that chirp is processed with that set
through the FFT, the canceller, the CFARs, pairing and LMS. A write therefore
applies from the first chirp that starts after it, whether it arrives between
chirps or inside one. ``DRAIN_TIME`` applies at once.

Coefficient port
~~~~~~~~~~~~~~~~

Writing ``COEF_Q`` commits the coefficient {``COEF_I``, data} to bin
``COEF_INDEX`` and then adds one to ``COEF_INDEX`` (wrapping at 1,024), so a
table is loaded with one ``COEF_INDEX`` write and then I, Q pairs. Reading
``COEF_Q`` returns the coefficient of bin ``COEF_INDEX`` and also adds one
to ``COEF_INDEX``.

A coefficient access is carried out after the LMS updates of every chirp
that started before it, and before the canceller walk of the first chirp
that starts after it. A written coefficient thus replaces whatever LMS did
to it in earlier chirps, and LMS in later chirps starts from it. Bins 0
(DC) and 512 (Nyquist) hold coefficients like any other bin; the DC one is
used, the Nyquist one never.

An access is carried out once the back end has finished the last chirp that
started before it. That chirp's spectrum leaves the FFT only when the second
chirp after it has taken its 29th sample (position 28), or during a drain.
So that no access can wait for samples that stand behind it, the block
takes or refuses each configuration word by its place in the stream, as
below. A word inside a chirp is one that arrives between a chirp's first
sample and its last, including the discarded tail of an over-long chirp.

* A coefficient access between chirps is always taken. The next chirp's
  first sample waits until the access has been carried out, and if the
  access waits for a chirp that is still in the FFT, the block drains the
  FFT at once, without waiting for ``DRAIN_TIME``. A table can therefore be
  loaded between chirps at any time, at the cost of the drain.
* A coefficient access inside a chirp is taken unless a coefficient access
  was taken inside the same chirp or inside the chirp before it, or inside
  the chirp two before it while the present chirp has not yet taken its
  29th sample. An access taken between chirps clears this history.
* A read request inside a chirp is taken unless the last coefficient
  access taken inside a chirp was a ``COEF_Q`` read that is still held back
  by the rule above and three read requests have been taken since it. Its
  answer would wait at the head of the queue of four read answers.

A refused word is not carried out. Nothing is written, ``COEF_INDEX`` does
not step and a refused read gets no answer. It adds one to ``BAD_WORDS``, in
stream order like a discarded word, so a read of ``BAD_WORDS`` after it
counts it, and from release 1.4 on it also sets ``REFUSED`` (see
Refused-word flag). Words between chirps are never refused. With
``m_axis_tready`` high, ``s_axis_tready`` is never low for more than 6,144
cycles at a time, apart from a core reset, a BIST run and the coefficient
clear, and samples are then taken at one a cycle again.

To keep the input at full rate, send coefficient accesses inside chirps, one
at a time, each after the second chirp after the previous one has taken its
29th sample. Such an access can still wait in the configuration register
until the earlier one has been carried out, and inside a chirp a
configuration word right behind it then holds the input, samples included,
until that happens. Send other configuration words ahead of such an access.
Traffic that kept to the rules of release 1.0 gets the same
words as before, with one exception: a fourth read request inside a chirp
after a ``COEF_Q`` read is refused while that read is held back by position,
even if a drain has already answered it. Such traffic can be slower, since
an access between chirps that release 1.0 carried out behind the running
chirps now drains the FFT first.

Coefficients are cleared to zero after a core reset and after every BIST
run. ``s_axis_tready`` stays low until the clear is done (256 cycles).

Refused-word flag
~~~~~~~~~~~~~~~~~

In releases 1.4 and 1.5, bit 0 of ``REFUSED`` is set by the first
configuration word that the block refuses under the rules above, and stays
set until a core reset. Bits 31 to 1 read 0. A refused word still adds one
to ``BAD_WORDS`` as well. Reserved-type words and the discarded samples of
an over-long chirp are counted in ``BAD_WORDS`` but never set the flag, and
neither do the words discarded when a BIST run starts. You can therefore
tell a refusal from malformed traffic: when ``BAD_WORDS`` has grown and
``REFUSED`` reads 0, every counted word was malformed or discarded.

A BIST run and the coefficient clear leave the flag as it is. A scan test
loads it like any other register, and the core reset that must follow the
test clears it.

The flag follows the read-ordering rule of the other status registers: a
read of ``REFUSED`` that is taken behind a refused word in the stream
returns 1. A read that is itself refused gets no answer, as any refused
read. Inside a chirp, the fourth read request after a ``COEF_Q`` read that
is still held back by position is refused, and so is a read of ``REFUSED``
right behind it, so that read tells you nothing. Read ``REFUSED`` between
chirps, where no word is refused, or inside a chirp once the second chirp
after the held ``COEF_Q`` read has taken its 29th sample.

Resets
------

==============  ===============================================  =============
Reset           Effect                                           Least length
==============  ===============================================  =============
``rst_n``       Core logic to its reset state, the chirp in      4 ``clk``
                flight and its points lost (no end-of-chirp      cycles
                word), output word withdrawn, coefficients
                cleared afterwards, sequence number to 0. A
                running BIST is stopped and reported aborted,
                unless it is in its last cycles (below).
                The TAP is not affected.
``tap_trst_n``  TAP to Test-Logic-Reset with IDCODE selected     4 ``clk``
                at once, with or without ``tap_tck`` edges.      cycles
                MBIST_CTRL cleared. A running BIST is stopped
                and reported aborted, unless it is in its last
                cycles (below); the datapath restarts as
                after BIST. Not otherwise seen by the datapath.
==============  ===============================================  =============

A reset that reaches the BIST controller after the last march operation
has been issued, in the last four cycles before ``done`` is set, lets the
run complete, with ``done`` set and ``aborted`` clear, after a TAP reset
once it ends. ``rst_n`` reaches the controller in the ``clk`` cycle after
the one in which it falls, and ``tap_trst_n`` two cycles after, through its
synchronizer. Counted back from the cycle in which ``done`` is set, a run
therefore completes when ``rst_n`` falls 2 to 5 cycles before it, or
``tap_trst_n`` 3 to 6 cycles before it. A fall of ``rst_n`` 1 cycle before
``done`` reaches the controller after the run has ended and keeps its
status, so it also leaves ``done`` 1 and ``aborted`` 0. A fall of
``tap_trst_n`` 1 or 2 cycles before ``done`` clears the status, as a TAP
reset with no run going does. A fall close to a ``clk`` edge can be taken
one cycle later, so each bound can move by one cycle.

Both are asserted asynchronously. ``rst_n`` is released synchronously to
``clk`` by the core reset synchronizer. While ``rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` are low from the cycle in which it
falls. After ``rst_n`` rises, ``s_axis_tready`` stays low for the coefficient
clear. A word offered in the first cycle after ``s_axis_tready`` rises is
accepted.

``tap_trst_n`` releases the TAP's own registers directly, not in step with
``tap_tck``; only its path into the BIST controller is synchronized to
``clk``. Hold ``tap_tms`` high while ``tap_trst_n`` rises and until the
first ``tap_tck`` rising edge after it. Every TAP register then already has
its reset value at its input, so a release close to a ``tap_tck`` edge
changes nothing. After that edge the TAP follows ``tap_tms``.

Requests that meet
------------------

========================================  ==========================================
Case                                      Outcome
========================================  ==========================================
Configuration write to a coefficient      The write wins over the updates of every
against an LMS update of it               chirp that started before it (see
                                          Coefficient port)
Read request against points on m_axis     The answer waits for the open chirp packet
                                          to close, then goes before the next chirp
Configuration word inside a chirp         Accepted; the chirp stays open; settings
                                          apply from the next chirp
Two LMS requests for one coefficient      Applied in request order, the second
word                                      reading the first one's result
BIST start against traffic                The chirp in flight and the chirps in the
                                          back end are lost and counted; the open
                                          packet is closed as aborted; the datapath
                                          restarts as after a core reset
Core reset against a transfer             The transfer does not take place; both
                                          ready and valid are low from the cycle
                                          the reset is asserted
Core reset during BIST                    BIST stops, MBIST_STATUS shows aborted,
                                          unless the run was in its last cycles
                                          (Resets); BIST does not start again by
                                          itself
========================================  ==========================================

TAP
---

The block's TAP is an embedded one. Its controller, its 4-bit instruction
register, BYPASS and IDCODE follow IEEE 1149.1, but it has no boundary-scan
register, EXTEST or SAMPLE/PRELOAD, it drives ``tap_tdo`` low outside the
shift states, and its IDCODE has a manufacturer field of zero. Capture-IR
loads 0001. Unlisted codes select BYPASS.

=====  ================  ======  ===========================================
Code   Instruction       Length  Data register
=====  ================  ======  ===========================================
0001   IDCODE            32      0x35B01001 in release 1.5, 0x25B01001 in
                                 release 1.4, 0x15B01001 before it
                                 (Identifiers by release)
1000   MBIST_CTRL        14      [0] start, [13:1] macro mask; 1 tests the
                                 macro
1001   MBIST_STATUS      16      [0] busy, [1] done, [2] aborted,
                                 [15:3] fail bit of each macro
1111   BYPASS            1       0
=====  ================  ======  ===========================================

A BIST run starts when Update-DR of MBIST_CTRL writes ``start`` as 1 where it
was 0. It runs on ``clk``. The macro mask bits follow the order dl512,
dl256, dl128, dl64, dl32, spec_pos_a, spec_pos_b, spec_neg_a, spec_neg_b,
coef_pos, coef_neg, cand_pos, cand_neg (bit 1 to bit 13); the fail bits
follow the same order. Status is captured at Capture-DR and is stable once
``done`` is set.

Identifiers by release
----------------------

``VERSION`` holds the block number 0x5B in [23:16], the major release in
[15:8] and the minor release in [7:0]. IDCODE holds the version in [31:28],
the part number 0x5B01 in [27:12] and a manufacturer field of zero in
[11:1], with [0] set.

=======  =======  ===========  ===========  ===============
Release  Grade    ``VERSION``  IDCODE       Address 0x16
=======  =======  ===========  ===========  ===============
1.0      1.0 GHz  0x5B0100     0x15B01001   Unused, reads 0
1.1      1.0 GHz  0x5B0100     0x15B01001   Unused, reads 0
1.2      1.1 GHz  0x5B0100     0x15B01001   Unused, reads 0
1.3      1.0 GHz  0x5B0100     0x15B01001   Unused, reads 0
1.4      1.0 GHz  0x5B0104     0x25B01001   ``REFUSED``
1.5      1.0 GHz  0x5B0105     0x35B01001   ``REFUSED``
=======  =======  ===========  ===========  ===============

To tell the releases apart, read ``VERSION`` and test the minor release
(0x05 for release 1.5, 0x04 for 1.4), or scan IDCODE and test the version
(3 for release 1.5, 2 for 1.4). A read of address 0x16 cannot tell release
1.4 or 1.5 from an earlier one, because ``REFUSED`` reads 0 until a word is
refused. Releases 1.0 to 1.3 give the same identifiers, so software cannot
tell them apart by reading them. Release 1.5's clock gates are inside
the block and change nothing at its ports, so only the identifiers tell it
from release 1.4. The 1.1 GHz grade stays at release 1.2 with the older
identifiers.
