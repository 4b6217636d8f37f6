Snowbrush-PF specification
==========================

Snowbrush-PF is the point former of one receive channel of a counter-chirped
FMCW lidar. Each chirp brings 1,024 complex samples. The block windows them,
transforms them with a streaming 1,024-point FFT, cancels the residual image
of every bin, finds peaks in the positive half (up-chirp beats) and the
negative half (down-chirp beats), pairs them, and sends each pair out as a
point. Pairs found to be images adapt the image-rejection coefficients that
the next chirp uses.

The block is one flat level, ``snowbrush_pf``, in ASAP7 at 1.0 GHz. The ports,
word formats and registers are given in the Snowbrush-PF interface page. This
page defines what the block computes, bit for bit, and how it is built. The
reference model in ``model/`` follows it exactly, and every output word of the
RTL must equal the model's.

Release 1.4 adds a refused-word flag to the register unit and changes the
identifiers (see Refused-word flag and TAP registers). Its RTL, bench, cases
and model are those of the checkout with the patches of ``eco/release_1_4``
applied. ``make r14-design`` writes them to ``build/r14/design``, and
``rtl/``, ``tb/``, ``tests/`` and ``model/`` stay as release 1.3 has them.

Arithmetic conventions
----------------------

All data are two's complement unless called unsigned. Two operators are used
throughout:

* ``rs(x, s)`` rounds ``x`` to ``s`` fewer fraction bits: ``floor((x + 2^(s-1)) / 2^s)``
  for ``s >= 1``, and ``x`` itself for ``s = 0``. In hardware this is an add of
  ``2^(s-1)`` and an arithmetic right shift.
* ``sat(x, b)`` clamps ``x`` to ``[-2^(b-1), 2^(b-1) - 1]``.

A complex value is a pair (re, im). I is re and Q is im, for samples,
spectrum words and coefficients. Products are formed at full width before
``rs`` and ``sat``.

Input stage
-----------

The input stage, ``sb_input``, runs on clk_aon. It takes the words of
``s_axis`` into a buffer of two words, hands configuration words to the
register unit, and steps the FFT with samples, padding zeros and drain zeros.
It follows the chirp and frame rules of the Snowbrush-PF interface page
(Chirps and frames).

Buffer and ready
~~~~~~~~~~~~~~~~

``s_axis_tready`` comes straight from a register, so no path runs from
``s_axis_tdata`` or ``s_axis_tvalid`` to it. It is high in cycle ``t + 1`` when
the datapath reset was low in cycle ``t``, ``coef_clear_busy`` was low in cycle
``t``, and the buffer holds at most one word after the edge that ends cycle
``t``. The buffer passes one word on in every cycle in which it can, so a
stream of samples is taken at one word a cycle. The register is an
``sb_async_flop`` cleared by the synchronized core reset, so ``s_axis_tready``
falls in the cycle in which ``rst_n`` falls.

The word at the head of the buffer is handled as follows, one word a cycle:

==========================  ===============================================  ===========================
Head word                   Leaves the buffer when                           Then
==========================  ===============================================  ===========================
Sample, chirp being cut     At once                                          Dropped, counted in
                                                                             ``BAD_WORDS``; ``tlast``
                                                                             ends the cut
Sample                      No padding or drain frame runs,                  One FFT step with the
                            ``fft_may_step`` is high, and a chirp is open    sample
                            or the configuration register is empty
Register write or read      The configuration register is empty or hands     Into the configuration
request                     its word on in this cycle                        register
Reserved type               At once                                          Dropped, counted in
                                                                             ``BAD_WORDS``
==========================  ===============================================  ===========================

A sample that would open a chirp waits while a configuration word is still
in the configuration register. The register unit applies a write at the edge
that takes it from there, so the settings taken with the chirp's first sample
include every write ahead of that sample in the stream, at the cost of one
cycle. It also waits while a coefficient access that was taken between
chirps has not been carried out (``coef_req_valid`` high).

Refused words
~~~~~~~~~~~~~

A configuration word leaves the buffer as in the table, but inside a chirp
(``chirp_open`` high, which includes the dropped tail of an over-long chirp)
the stage refuses it instead of loading it when it could wait for samples
behind it. A refused word leaves the buffer as if it were loaded, pulses
``bad_word_inc`` like a dropped word, and has no other effect. The stage
keeps this state, all of it reset by the datapath reset:

==================  ==========================================================
State               Meaning
==================  ==========================================================
``coef_age``        Chirps started since the last coefficient access loaded
                    inside a chirp, 0 to 3; 3 after a reset and after an access
                    loaded between chirps
``took_29``         The chirp last started has taken its sample at position 28
``bound_read``      That access was a ``COEF_Q`` read
``reads_after``     Read requests loaded since it, 0 to 3
``coef_between``    The last coefficient access loaded came between chirps
==================  ==========================================================

The last access loaded inside a chirp is bound while ``coef_age`` is 0 or 1,
or 2 without ``took_29``: until then the spectrum of the chirp it waits for
can only leave the FFT behind later samples. Inside a chirp, a coefficient
access is refused while that access is bound, and a read request is refused
while it is bound, is a read and three read requests have been loaded since
it. Between chirps nothing is refused. A read request loaded between chirps
as the fourth after a bound read clears ``bound_read``, because it waits in
the configuration register until the drain below has answered that read.

In release 1.4 the stage also drives ``word_refused`` high in the cycle in
which a refused word leaves the buffer, unless the datapath reset holds the
stage. The register unit keeps it as the refused-word flag.

So that no word waits between chirps for a chirp still in the FFT, the drain
also starts at once, whatever the idle counter says, when a closed chirp
frame has not been drained and the register unit holds a coefficient access
(``coef_req_valid``) while the configuration register waits or that access
came between chirps. From the drain's start, the access is carried out after
at most the two drain frames and the back end's work on the chirps they
complete, so ``s_axis_tready`` is low for at most 6,144 cycles with
``m_axis_tready`` high.

Steps and frames
~~~~~~~~~~~~~~~~

A step is decided in a cycle in which ``fft_may_step`` is high. It is given to
the FFT in the next cycle as ``fft_step`` with ``fft_in_i`` and ``fft_in_q``
(zero for padding and drain), and the FFT takes it at the clk_fft edge that
ends that cycle. ``fft_step`` is also the enable of the clk_fft gate. The stage
counts the frame position of every step, and every chirp opens at position
0.

* The sample with ``tlast`` at position 1,023 closes a well-formed chirp.
* A sample with ``tlast`` at a lower position closes the chirp as malformed.
  From the next cycle the stage adds one zero step in every cycle that
  ``fft_may_step`` allows, up to position 1,023. Samples wait behind the
  padding.
* A sample without ``tlast`` at position 1,023 closes the frame, and the chirp
  is malformed. The chirp stays open until its ``tlast``, and its further
  samples are dropped.

``lost_chirp_inc`` pulses in the cycle after the step that makes a chirp
malformed, and ``bad_word_inc`` in the cycle after a reserved or dropped word
leaves the buffer. The counters take the pulse at the end of that cycle, one
cycle before a read request behind the word can reach the register unit, so
a read of ``LOST_CHIRPS`` or ``BAD_WORDS`` counts every word ahead of it in
the stream. ``word_refused`` comes one cycle earlier still, so the
refused-word flag of release 1.4 is also set before a read behind the word
arrives.

Drain
~~~~~

An idle counter runs in every cycle in which all of these hold, and is
cleared in every other cycle:

* a chirp frame (well-formed or malformed) has closed since the last drain or
  reset,
* no chirp is open and no padding or drain frame runs,
* no sample waits in the buffer and none is taken at ``s_axis`` in that cycle.

In the cycle in which the counter is at or above ``DRAIN_TIME``, the drain
starts. The comparison is made in every cycle, so a new ``DRAIN_TIME``
applies at once, and with ``DRAIN_TIME`` = 0 the drain starts in the first
idle cycle. The drain is two frames of zero steps, 2,048 steps in all,
because output position 1,023 of frame ``f`` leaves the FFT 28 steps into
frame ``f + 2`` (see Spectrum buffers). The first frame completes the spectrum
of the chirp before the last one, if that has not happened yet, and the
second completes the last chirp's. Samples that arrive during the drain wait,
and configuration words ahead of them are still taken.

Tags
~~~~

With the step of position 1,023 the stage raises ``tag_valid`` for the cycle of
that step, with ``tag``:

============  ==========================  ==========================  ======================
Field         Well-formed chirp           Malformed chirp             Drain frame
============  ==========================  ==========================  ======================
``kind``      ``FRAME_CHIRP``             ``FRAME_MALFORMED``         ``FRAME_DRAIN``
``seq``       The chirp's                 The chirp's                 The last chirp's
``settings``  Taken at its first sample   Taken at its first sample   The last chirp's
============  ==========================  ==========================  ======================

Sequence numbers count chirps from 0 after every datapath reset (a core reset
or the end of a BIST run) and wrap at 256. The stage gives the number that
the next chirp will get to the register unit as ``next_seq``, and pulses
``chirp_start`` in the cycle after a chirp's first step.

The datapath reset empties the buffer and the configuration register and
ends every frame. Words that wait there when a BIST run starts, at most
three, are discarded, read requests among them, so start BIST with the input
stream idle.

Register unit
-------------

The register unit, ``sb_regs``, runs on clk_aon and is reset by the core reset
alone, so the settings and the counters survive a BIST run. It implements the
register map of the Snowbrush-PF interface page. A write takes effect at the
edge at which the unit takes it from the input stage's configuration
register, and the processing settings go to the input stage as live values
for the snapshot. ``cfg_ready`` is low, and the configuration word waits, in
these cases:

* a coefficient access (a write or read of ``COEF_Q``) while an earlier one
  waits, either for the back end to take it or for its read data,
* a read request while four read answers wait,
* any word while ``bist_hold`` is high.

Read answers
~~~~~~~~~~~~

Every read request takes the next place in a queue of four, in request
order. The answer is the complete register-data word. A read of a register
is answered with the value in the cycle in which the request is taken. A
read of ``COEF_Q`` keeps its place until the back end returns the coefficient.
The head of the queue is offered to the output stage as ``rd_valid`` and
``rd_data`` once its value is there.

Coefficient port
~~~~~~~~~~~~~~~~

A write of ``COEF_Q`` or a read of it issues one request to the back end
with the bin ``COEF_INDEX``, the data {``Q``, ``COEF_I``} for a write, and
``coef_req_seq``, the input stage's ``next_seq`` at the edge that takes the
access. ``COEF_INDEX`` steps at that edge. Because a sample that opens a chirp
waits while a configuration word is in the configuration register, no chirp
opens in that cycle, and ``next_seq`` is the sequence number of the first
chirp that starts after the access. The request is held until
``coef_req_ready``, and a read answer waits until ``coef_rd_valid``.

The input stage refuses, inside a chirp, every coefficient access and read
request that could wait here for samples behind it (see Refused words), so
a word that waits in the configuration register is always carried out
without further samples.

When ``bist_hold`` rises, a request that the back end has not taken is
dropped, because the run clears the coefficients anyway, and a read that
still waits for its data is answered with zero.

Counters
~~~~~~~~

Every counter saturates and is cleared only by the core reset. Each takes a
one-cycle pulse from one unit:

==================  ================================  ===============================================
Register            Pulse                             Meaning of one pulse
==================  ================================  ===============================================
``CHIRPS``          ``chirp_done_inc``, output stage  An end-of-chirp word entered the output stage,
                                                      aborted ones included
``POINTS``          ``points_inc``, output stage      A point word entered the output stage
``LOST_CHIRPS``     ``lost_chirp_inc``, input stage   A chirp closed as malformed
``BAD_WORDS``       ``bad_word_inc``, input stage     A reserved, dropped or refused word
``LMS_UPDATES``     ``lms_update_inc``, LMS unit      A coefficient word written back
``DROPPED``         ``dropped_up_inc``,               A peak of that half dropped at the list limit
                    ``dropped_dn_inc``, back end
==================  ================================  ===============================================

``LOST_CHIRPS`` also counts the chirps that a BIST run aborts. The unit keeps
the number of chirps in flight: it adds every ``chirp_start``, and subtracts
every ``lost_chirp_inc`` and every end-of-chirp word from the pairing unit
that is neither malformed nor aborted (``chirp_closed`` from the output
stage). In every cycle in which ``bist_hold`` is high it adds that number to
``LOST_CHIRPS`` and clears it. A chirp is therefore counted lost exactly once,
whether it was malformed, aborted, or both.

Refused-word flag
~~~~~~~~~~~~~~~~~

Release 1.4 adds one register to the unit, ``refused``, on clk_aon.
``word_refused`` from the input stage sets it, and only the core reset
clears it. A BIST run holds the input stage in the datapath reset, under
which ``word_refused`` stays low, so neither the run, the words that it
discards nor the coefficient clear after it changes the flag. A read of
address 0x16 (``REFUSED``) answers {31'd0, ``refused``}, and ``VERSION``
reads 0x5B0104. In releases 1.0 to 1.3 address 0x16 is unused and reads 0,
and ``VERSION`` reads 0x5B0100.

A read of ``REFUSED`` is answered with the value in the cycle in which the
unit takes the request, as every register read is. A request that stands
behind a refused word therefore reads 1. A read request that the input
stage refuses is not answered at all, and this holds for a read of
``REFUSED`` right behind a refused fourth read after a bound ``COEF_Q``
read (interface page, Refused-word flag).

Window
------

Sample ``n`` of a frame (0 to 1,023) is multiplied by the Hann coefficient

``h[n] = min(65535, round(65535 * (1 - cos(2 pi n / 1024)) / 2))``

(round half away from zero), an unsigned 16-bit value read from a ROM. At
``n`` = 256 and 768 the value is exactly 32,767.5, so ``h`` is 32,768 there; take
these two from the exact value, because a floating-point cosine puts them a
hair below the tie. The windowed sample is ``rs(x * h[n], 12)`` for I and Q
alike, 16 bits each. It needs no saturation, because the largest product,
-2,048 x 65,535, rounds to exactly -32,767.

FFT
---

The FFT is a radix-2^4 single-path delay-feedback pipeline of ten radix-2
decimation-in-frequency stages. Stage ``s`` (1 to 10) pairs elements ``D = 2^(10-s)``
apart. Seen as a whole frame, stage ``s`` takes the array ``x`` and, for every block
of ``2D`` positions starting at ``b`` and every ``j`` below ``D``, forms

``y[b + j] = x[b + j] + x[b + j + D]`` and ``y[b + j + D] = x[b + j] - x[b + j + D]``,

then scales and rotates each element ``y[p]`` by its position ``p``
(0 to 1,023, bit ``i`` written ``p[i]``). The output of stage 10 at position
``p`` is bin ``bitrev10(p)``, and the pipeline emits positions in order, so
bins leave in bit-reversed order.

Word widths and scaling
~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  =========  =========================  ======================
Stage    In bits   Out bits   Butterfly output            Delay line
=======  ========  =========  =========================  ======================
1        16        16         ``rs(y, 1)``                dl512 macro, 2 a word
2        16        16         ``rs(y, 1)``                dl256 macro, 2 a word
3        16        17         ``y`` (no scaling)          dl128 macro
4        17        18         ``y`` (no scaling)          dl64 macro
5        18        18         ``rs(y, 1)``                dl32 macro
6 to 10  18        18         ``rs(y, 1)``                flops (16 to 1)
=======  ========  =========  =========================  ======================

The stage output after its rotation is the next stage's input. The spectrum
word of bin ``k`` is ``rs(z, 2)`` of stage 10's output, so the whole transform
is scaled by 2^-10. No value of the FFT leaves its word (see Word growth
below), so no stage saturates.

Rotations
~~~~~~~~~

A rotation by ``W^e`` (``e`` in units of 1/1,024 of a turn) with constants
``C = round(16384 cos(2 pi e / 1024))`` and ``S = round(16384 sin(2 pi e / 1024))``
gives

``re' = rs(re * C + im * S, 14)`` and ``im' = rs(im * C - re * S, 14)``

in the stage's output width. A rotation by a quarter turn (``e = 256``) is the
same as ``(re, im) -> (im, -re)`` and is built without a multiplier. The
rotation applied after each stage is:

=======  =======================================================  ========================
After    Exponent ``e``                                           Kind
=======  =======================================================  ========================
1        ``256 * (p[9] & p[8])``                                  trivial (-j or none)
2        ``64 * (((2 p[7] + p[6]) * (p[9] + 2 p[8])) mod 16)``    constant W16 rotation
3        ``256 * (p[7] & p[6])``                                  trivial
4        ``p[5:0] * (p[9] + 2 p[8] + 4 p[7] + 8 p[6])``           twiddle multiplier
5        ``256 * (p[5] & p[4])``                                  trivial
6        ``64 * (((2 p[3] + p[2]) * (p[5] + 2 p[4])) mod 16)``    constant W16 rotation
7        ``256 * (p[3] & p[2])``                                  trivial
8        ``16 * p[1:0] * (p[5] + 2 p[4] + 4 p[3] + 8 p[2])``      twiddle multiplier
9        ``256 * (p[1] & p[0])``                                  trivial
10       none
=======  =======================================================  ========================

Rotations with ``e = 0`` leave the value unchanged. The constant rotations use
the same C and S as the twiddle table, so a W16 rotation by ``e = 64 m`` uses
the entries for ``64 m``.

Word growth
~~~~~~~~~~~

The words above hold every value that any 12-bit input can produce, so the
window and the FFT have no saturation. After stage ``s`` an element is a sum of
the ``2^s`` windowed samples ``q + m * 1024 / 2^s`` (``m`` below ``2^s``), each
turned by some rotation and the whole scaled by ``2^-k``, where ``k`` is the
number of scaled stages up to ``s``. A windowed component is at most
``h[n] / 2``, and the coefficients of one such set add up to at most
``2^(s-1) * 65,535 + 1``. For stage 1 this is the pair ``q`` and ``q + 512``,
whose coefficients add up to 65,536 at ``q`` = 256. Before rounding, an
element's magnitude is therefore at most
``(2^(s-1) * 65,535 + 1) / (2^k * sqrt(2))``: 23,171 after stages 1 and 2,
46,341 after stage 3, and 92,682 after stage 4 and every later stage. In
stages 1 and 2, where only quarter turns have acted, a component is also at
most the sum of the components it adds, which gives 16,384.

Each rounding adds at most 1/2 to a component, and the rounded constants
lengthen a vector by at most a factor of 1.00004 (``sqrt(C^2 + S^2)`` is at
most 16,384.7). Following every element back to the window with these terms
gives the bounds below.

=================================  ====  =================  =======
Word                               Bits  Largest component  Limit
=================================  ====  =================  =======
Window output                      16    32,767             32,767
Stages 1 and 2                     16    16,384             32,767
W16 rotation after stage 2         16    23,170             32,767
Stage 3                            17    46,340             65,535
Stage 4                            18    82,368             131,071
Twiddle multiplier after stage 4   18    92,688             131,071
Stages 5 to 10 and rotations       18    92,692             131,071
Spectrum word                      16    23,132             32,767
=================================  ====  =================  =======

Every FFT word keeps at least 29% headroom, so no bound is close enough to
doubt. The window output meets its limit exactly and cannot pass it. A frame
of constant -2,048 in I and Q brings every sample into phase at position 0
and reaches a magnitude of 92,676 after stage 4, so the bounds lie close to
the true worst case. ``python3 model/accuracy.py`` prints the bounds from the
window and twiddle tables, and the model raises an error if any value of the
window or the FFT ever leaves its word.

Accuracy
~~~~~~~~

The figures below compare the FFT, from its 16-bit input to the 16-bit
spectrum words, with a double-precision FFT of the same input scaled by
2^-10. The input is a frame of 12-bit samples through the window, because no
other input reaches the FFT, and dBFS refers to the 12-bit full scale. The
figures were produced by ``python3 model/accuracy.py`` (200 frames a case,
seed 1). The error is in output LSB, over both components of every bin.

=================================  =======  ==========  =======  =======
Input                              SQNR dB  Worst dB    rms LSB  max LSB
=================================  =======  ==========  =======  =======
random in the square, full scale   59.2     58.7        0.395    1.58
corners of the square only         64.0     63.6        0.397    1.65
random in the circle, full scale   58.0     57.5        0.396    1.59
random, -24 dBFS                   35.2     34.8        0.395    1.58
random, -48 dBFS                   11.1     10.5        0.395    1.55
tone on a bin, -0.1 dBFS           68.4     66.8        0.167    1.40
tone between bins, -0.1 dBFS       66.2     65.4        0.214    1.46
tone between bins, -40 dBFS        27.8     26.7        0.176    1.42
=================================  =======  ==========  =======  =======

The error floor is about 0.4 LSB rms and comes mostly from the final
rounding to 16 bits, so a small input loses SQNR in step with its level.
The corners of the square give the largest values the FFT can hold and lose
nothing to saturation. The model's
self-test holds the FFT to at least 57 dB on full-scale random frames in the
circle and 65 dB on a full-scale tone between bins, with no error above
2 LSB on any of these inputs.

Pipeline
~~~~~~~~

The window and the FFT take one sample at every step, the clk_fft edge that
``fft_step`` enables. Every register of the window and the FFT, and the
spectrum writer's data path, moves only on steps, so a stall of the input
stops the whole pipeline without changing its results. Steps are counted from the
first step after reset, at which the window takes position 0 of the first
frame, so position ``n`` of frame ``f`` is taken at step ``1024 f + n``.

Each unit adds a fixed number of steps:

======================================  ===========
Unit                                    Steps
======================================  ===========
Window                                  1
Stage ``s``, butterfly and delay line   ``D + 1``
Trivial rotation                        1
W16 rotation                            3
Twiddle multiplier                      3
Rounding of stage 10 to 16 bits         1
======================================  ===========

In total, output position ``p`` of frame ``f`` is in the FFT's output register
after step ``1024 f + p + 1052``. The spectrum writer takes it at the next
step. Output position 0 of the first frame after a reset therefore appears
after step 1,052. What the output register holds before that was never fed
by a chirp, so it is marked not valid and is neither written nor landed. A
reset empties the pipeline, and the frames in flight are lost.

Delay lines
~~~~~~~~~~~

Stage ``s`` keeps a delay line of ``D`` samples. In the first half of every
block of ``2D`` positions the line takes the stage input and returns the
difference that it stored in the previous block. In the second half it
returns the stored input and takes the new difference, already scaled, so
its samples are as wide as the stage output. Every sample
returns to the butterfly exactly ``D`` steps after it left it.

The macros are accessed on every step after reset, and their enables are low
while the reset is asserted. The FFT uses read data only in the cycle after
it reaches ``rdata``, so what a macro's output holds at other times does not
matter.

dl512 and dl256 (stages 1 and 2) are single-port and hold two samples a word
in ``D/2`` words. Positions ``2k`` and ``2k + 1`` of the stage input form pair
``k``, and the steps alternate between writing and reading:

* After an odd position the completed pair ``k`` is written to word
  ``k mod (D/2)``.
* After an even position ``2k`` word ``(k + 2) mod (D/2)`` is read. It holds
  the pair written ``D/2 - 2`` pairs before, whose even sample reaches the
  butterfly ``D`` steps after it was formed. The odd sample waits one more
  step in a register.

A read and a write never share a cycle, and every word is read five steps
before it is written again.

dl128, dl64 and dl32 (stages 3 to 5) are two-port and hold one sample a word
in ``D`` words. Both ports run on every step. The sample formed at position
``n`` is written to word ``n mod D``, and in the same cycle word
``(n + 4) mod D`` is read, which was written ``D - 4`` steps before. The two
addresses of one cycle are always four apart. Stages 6 to 10 keep their lines
of 16, 8, 4, 2 and 1 samples in flops.

======  =====  ==========================================================
Macro   Words  Word layout
======  =====  ==========================================================
dl512   256    Even sample re in [15:0], im in [31:16]; odd sample re in
               [47:32], im in [63:48]
dl256   128    As dl512
dl128   128    re in [16:0], im in [33:17]; [63:34] masked off on write
dl64    64     re in [17:0], im in [35:18]; [63:36] masked off on write
dl32    32     re in [17:0], im in [35:18]; [45:36] masked off on write
======  =====  ==========================================================

Spectrum buffers
----------------

The pipeline emits four positions ``4m`` to ``4m + 3`` as bins ``k0``,
``k0 + 512``, ``k0 + 256`` and ``k0 + 768`` with ``k0 = bitrev10(4m)`` below 256. The
spectrum writer stores bins ``{k0, k0 + 256}`` in word ``k0`` of the positive bank
and bins ``{512 + k0, 768 + k0}`` in word ``k0`` of the negative bank, so each bank is
written once in four cycles. A spectrum word holds the lower bin in bits
[31:0] and the upper bin in [63:32], each with I in the low 16 bits and Q in
the high 16.

Two buffers (a and b), each a positive and a negative bank, alternate. The
FFT fills one while the back end reads the other. A buffer is released when
its chirp's last LMS read is done.

Writing a buffer
~~~~~~~~~~~~~~~~

The spectrum writer takes the FFT output at every step and collects positions
``4m`` to ``4m + 3`` into the two bank words of word ``k0``. It offers one write
of both banks for exactly one cycle, the cycle after the step that takes
position ``4m + 3``, and the back end must take the write in that cycle. The
write data stay unchanged until the next step, and writes are at least four
cycles apart.

Each frame carries the tag (``frame_tag_t``) that the input unit gives at the
step of the frame's position 1,023. The writer samples ``tag_valid`` on steps
only, so it must be high at that step and at no other step. The tag waits in
a two-entry queue until the frame has left the FFT. What the writer does with
the frame depends on the tag's kind:

=========  ======================  ======  ========================
Kind       Buffer                  Writes  Landing
=========  ======================  ======  ========================
Chirp      Claims the next buffer  256     ``no_buffer`` clear
Malformed  Claims the next buffer  None    ``no_buffer`` set
Drain      None                    None    None
=========  ======================  ======  ========================

A landing is a pulse of exactly one cycle with the buffer, the tag and the
``no_buffer`` flag, which are valid in that cycle only. It comes in the cycle
after the step that takes output position 1,023 of the frame. For a chirp
this is also the cycle of its last write offer. Frame ``f`` lands in the cycle
after step ``1024 (f + 2) + 28``.

Buffer states
~~~~~~~~~~~~~

Each buffer is in one of three states:

=======  ===========================================  ==========================
State    Meaning                                      Left when
=======  ===========================================  ==========================
Free     Holds nothing that the back end needs        A frame claims it
Written  Claimed by the frame now leaving the FFT     The frame lands
Landed   Held by the back end                         The back end releases it
=======  ===========================================  ==========================

After reset both buffers are free and buffer a is claimed first. Claims
alternate between a and b, and the back end releases buffers in the order in
which they landed. A frame claims its buffer at the step that takes its
output position 3, which completes its first word. If that buffer is not
free, the writer holds ``fft_may_step`` low so that the step does not happen.
The input may step in the cycle in which ``fft_may_step`` is formed, so the
writer lowers it as soon as the claiming step is two steps away. A release in
cycle ``t`` raises ``fft_may_step`` in cycle ``t + 1``, and the claiming step
can then happen in cycle ``t + 2``.

A malformed frame holds a buffer although nothing is written to it. The back
end must release it like any other landing, so that at most two landings are
outstanding at any time. A release is a pulse of exactly one cycle that names
the buffer. The buffer states, the write and landing pulses and
``fft_may_step`` are kept on the free-running clk_aon, so that every pulse
lasts exactly one cycle and a release is seen while the FFT is stopped.

Mirror rule
~~~~~~~~~~~

Bin ``k`` and bin ``1024 - k`` (mod 1,024) are mirrors. For words 1 to 255, positive
word ``w`` and negative word ``256 - w`` hold two mirror pairs, the lower bin of
one against the upper bin of the other. Word 0 is the exception: positive
word 0 holds DC (0) and 256, negative word 0 holds Nyquist (512) and 768, so
256 pairs with 768 (upper against upper), and DC and Nyquist are their own
mirrors. Bin ``k`` of the positive half (0 to 511) lies in positive word
``k mod 256``, upper lane when ``k >= 256``. Bin ``k`` of the negative half (512 to
1,023) lies in negative word ``(k - 512) mod 256``, upper lane when ``k >= 768``.

Image canceller
---------------

The coefficient banks have the spectrum's layout: ``coef_pos`` word ``w`` holds
``w[w]`` and ``w[w + 256]``, ``coef_neg`` word ``w`` holds ``w[512 + w]`` and ``w[768 + w]``.
A coefficient is 16-bit I and Q in Q0.15.

The walk takes two passes of 256 cycles over the frequency magnitude
``f`` = 0 to 511. In cycle ``c`` of pass ``q`` (``f = 256 q + c``) it reads positive word
``c`` and negative word ``(256 - c) mod 256`` of the spectrum and of both coefficient
banks, and processes the mirror pair ``kp = f`` and ``kn = 1024 - f``:

``X'[kp] = X[kp] - w[kp] conj(X[kn])`` and ``X'[kn] = X[kn] - w[kn] conj(X[kp])``,

each component computed as

``re' = sat(re - rs(wr * mr + wi * mi, 15), 16)`` and ``im' = sat(im - rs(wi * mr - wr * mi, 15), 16)``

for ``X = (re, im)``, ``w = (wr, wi)``, mirror ``X[m] = (mr, mi)``. At ``f = 0`` the pair is
DC with itself, and the negative side is a guard cell. Nyquist is never
walked. With ``cancel_en`` clear, ``X' = X``.

The power of a corrected bin is ``P = (re'^2 + im'^2) >> 8``, unsigned 24 bits.
The positive CFAR receives ``P(X'[kp])`` and the negative CFAR ``P(X'[kn])`` for
the same ``f`` in the same cycle; the negative CFAR receives 0 at ``f = 0``.

Walk pipeline
~~~~~~~~~~~~~

The back end walks the buffer of a landed chirp one mirror pair a cycle,
without a stall, in 512 consecutive cycles. At step ``s`` of the walk (``f = s``)
it reads positive word ``s mod 256`` and negative word ``(256 - s) mod 256`` of
the chirp's buffer, and the same two words of the coefficient banks. In the
first pass the positive word gives its lower bin and the negative word its
upper bin. In the second pass the positive word gives its upper bin and the
negative word its lower bin, except at word 0, where it gives its upper bin
(768). With ``cancel_en`` clear the coefficients are replaced by zero, which
gives ``X' = X`` exactly.

The special case at ``f = 0`` has no effect at any output, because no CFAR
test reads cell 0 of either half: the reference cells of ``f = 11`` begin at
cell 1, and its left neighbour is cell 10. The walk therefore treats
``f = 0`` like any other pair and corrects DC against bin 768 and bin 768
against DC.

The steps of one mirror pair, counted from the cycle in which the walk's
step counter holds ``s``:

=====  ======================================================================
Cycle  Register
=====  ======================================================================
1      Address and enable of the four macros read, driven from flops
2      Macro read
3      Wrapper output flops
4      Read mux: buffer and lanes selected, coefficients zeroed when
       ``cancel_en`` is clear
5      Correction 1: ``w`` times the low and the high byte of the mirror,
       summed for each component
6      Correction 2: both bytes joined, rounding constant added
7      Correction 3: image subtracted and saturated, ``X'``
8      Power 1: byte products of each component's square
9      Power 2: ``P`` of both bins at the CFAR inputs, with ``X'``
=====  ======================================================================

Each mirror pair needs two complex multiplies and two power units. The power
of cell ``f`` reaches the CFARs 9 cycles after step ``f``.

CFAR detectors
--------------

Each CFAR is cell-averaging with 2 guard cells and 8 reference cells on each
side. For the cell under test at ``f``:

``S(f) = sum of P over f - 10 .. f - 3 and f + 3 .. f + 10``.

Cell ``f`` is a peak when all of these hold:

* ``11 <= f <= 501`` (cells nearer the edges, DC and Nyquist included, are never
  peaks);
* ``P(f) >= CFAR_MIN``;
* ``P(f) > P(f - 1)`` and ``P(f) >= P(f + 1)``;
* ``64 * P(f) > CFAR_SCALE * S(f)``.

The log power of a peak is ``L = 128 m + r``, where ``m`` is the index of the
leading one of ``P`` and ``r`` the seven bits below it (padded with zeros when ``m``
is under 7). ``L`` is 12 bits, and 0 for ``P = 0``.

CFAR pipeline
~~~~~~~~~~~~~

Each CFAR takes one cell a cycle, cells 0 to 511 in consecutive cycles, and
keeps the 21 cells before the newest in a shift register of powers and the
11 before it in a shift register of values ``X'``. When ``P(f + 11)`` arrives,
cells ``f - 10`` to ``f + 10`` are all held, and cell ``f`` is judged. The
CFAR runs one cycle past cell 511 so that cell 501 is judged.

Two sliding sums give ``S(f)``. Each cycle the right sum adds the newest
cell and subtracts the cell that leaves ``f + 3 .. f + 10``, and the left sum
adds the cell that enters ``f - 10 .. f - 3`` and subtracts the one that
leaves it. Both sums are cleared with the first cell of the walk, and cells
before it count as zero, so the sums are exact from the first cell on. The
judgment then takes four stages:

=====  =====================================================================
Stage  Work
=====  =====================================================================
1      ``S = left + right``, the tests ``P(f) > P(f - 1)``, ``P(f) >= P(f + 1)``
       and ``P(f) >= CFAR_MIN``, and the leading one of ``P(f)``
2      ``CFAR_SCALE * S`` as two products, one on each nibble of
       ``CFAR_SCALE``, and the seven bits below the leading one, giving ``L``
3      The two products joined
4      ``64 * P(f) > CFAR_SCALE * S(f)``, and the peak decision for
       ``11 <= f <= 501``
=====  =====================================================================

The decision for cell ``f`` leaves the CFAR 15 cycles after ``P(f)`` enters it,
with ``f``, ``L`` and ``X'``, so that the list word is complete. Both CFARs run in
lock step and decide on the same cell in the same cycle.

Candidate lists
---------------

Each half keeps at most ``CAND_PER_HALF`` peaks a chirp, in ascending ``f``.
``CAND_PER_HALF`` is 16. Both
CFARs judge the same ``f`` in the same cycle. A peak is appended to its list
while the lists are open. When, after cell ``f``, either list holds
``CAND_PER_HALF`` entries, both lists close, and every later peak of either half
is dropped and counted. A list word is:

=========  =====  ==================================================
Bits       Width  Field
=========  =====  ==================================================
[15:0]     16     re of X'
[31:16]    16     im of X'
[43:32]    12     L
[52:44]    9      f
[53]       1      marked as an image at the list limit
[63:54]    10     zero
=========  =====  ==================================================

Peaks dropped at the limit can still expose an image. When a peak is dropped
at ``f_d <= f_close + IMG_TOL`` (``f_close`` being the cell after which the lists
closed), it is compared with each kept candidate of the other half with
``|f - f_d| <= IMG_TOL``. If the kept candidate's L is at least ``IMG_RATIO`` below
the dropped peak's, the kept candidate is marked (bit 53). A marked
candidate is never paired and never gives an LMS request from this mark. It
still takes part in the screening pass like any other candidate, where it
can be marked again and give requests.

List writer
~~~~~~~~~~~

The list writer takes the decisions of both CFARs for one cell in the same
cycle. A peak kept while the lists are open is written to the next word of
its list in the cycle after its decision, with every bit enabled, so bit 53
of a new entry is always cleared. The list of a chirp in buffer ``b`` fills
words ``32 b`` upwards of its macro, and the counts ``n_up`` and ``n_dn`` are
the numbers of entries written.

A peak is at least two cells from the next peak of its half, because it is
above its left neighbour and not below its right one. The kept candidates
that a dropped peak can reach therefore lie in cells ``f_close - 2`` to
``f_close``, and there are at most two of them in each half. The writer keeps
the cell, ``L`` and list address of the two latest kept peaks of each half and tests a
dropped peak against the two of the other half in the cycle of its decision.
Every kept peak lies at or below ``f_close``, so a kept peak within
``IMG_TOL`` of ``f_d`` also puts ``f_d`` within ``IMG_TOL`` of ``f_close``, and
that condition needs no test of its own. A mark is written with bit 53 alone
enabled, at most one word a cycle in each list.

Each dropped peak pulses ``dropped_up_inc`` or ``dropped_dn_inc`` for one cycle
and adds one to the chirp's dropped count. Peaks are two cells apart and the
lists close after cell 41 at the earliest, so at most 230 peaks of a half
are dropped and the 8-bit counts cannot overflow. The lists are complete
once cell 501 has been judged and every append and mark has been written.

================  ===================================  ==========================
Write port input  Append                               Mark
================  ===================================  ==========================
``waddr``         ``32 b`` + count before the peak      address of the kept entry
``wdata``         list word with bit 53 clear          bit 53 set
``wmask``         all ones                             bit 53 alone
================  ===================================  ==========================

Pairing array
-------------

The array has ``CAND_PER_HALF`` comparators. The negative list is loaded into
comparators 0 upwards. The positive candidates are then broadcast in list
order, in two passes.

Screening pass
~~~~~~~~~~~~~~

Every positive candidate ``u`` is broadcast, one a cycle. Comparator ``j``, holding
down candidate ``d``, matches when ``|f_u - f_d| <= IMG_TOL``. For a match:

* if ``L_u - L_d >= IMG_RATIO``, ``d`` is marked and gives an LMS request for ``d``;
* if ``L_d - L_u >= IMG_RATIO``, ``u`` is marked and gives an LMS request for ``u``;
* otherwise nothing happens.

The first rule is tested first, so with ``IMG_RATIO`` = 0 and equal L only ``d``
is marked. Each match that marks is counted as an image pair. Requests are issued in
broadcast order and, within one broadcast, in comparator order. Marks are
only ever set, so a candidate can be marked, and give requests, more than
once.

Pairing pass
~~~~~~~~~~~~

Every unmarked positive candidate ``u`` is broadcast in list order. Comparator
``j`` is legal when its candidate is unmarked and not yet used, and
``|f_u - f_d| <= PAIR_DOPPLER`` and ``|L_u - L_d| <= PAIR_LEVEL``. Its score is
``|L_u - L_d| + 8 |f_u - f_d|``. The legal comparator with the least score wins,
the lowest index on a tie. The winner is marked used and gives the point
(``range = f_u + f_d``, ``velocity = f_u - f_d``, ``intensity = (L_u + L_d) >> 1``). A
broadcast with no legal comparator gives no point. The next broadcast waits
until the winner is marked.

Array pipeline
~~~~~~~~~~~~~~

The pairing unit, ``sb_pairing``, runs on clk_pair and holds the comparators,
the reduction tree, the LMS request queue and the LMS unit. It owns the read
ports of both candidate lists. Word ``i`` of a chirp's list is read at address
``32 b + i``, where ``b`` is ``pair_buffer``. A word read with its enable high in
cycle ``t`` is in the broadcast register in cycle ``t + 3``. The broadcast
register has one copy for each group of eight comparators, and the load and
both passes go through it.

In this section, cycle 0 is the cycle in which ``pair_start`` is high.

* Load. The negative words are read one a cycle, with the read enable high
  in cycles 2 to ``n_dn + 1``, and comparator ``j`` takes word ``j`` in cycle
  ``j + 5``.
* Screening. The positive words are read one a cycle from the cycle after
  the last negative read, so the first broadcast meets a full array. A
  comparator evaluates a broadcast in one cycle and holds its match. A
  serializer passes the held matches to the request queue, lowest comparator
  first, one a cycle, and takes the next broadcast's matches in the cycle in
  which it passes the last one. When it cannot, because a broadcast matched
  more than once or the queue (eight requests) is full, the next broadcast
  waits in the broadcast register and the reads behind it are issued again,
  which costs three cycles.
* Pairing. A broadcast is scored in one cycle into registers in the
  comparators. The tree has a register after every second compare-select
  level and after the root, and the winner is marked used in the cycle after
  it leaves the tree. The next broadcast is scored in the cycle after that.
  The next unmarked positive word is read while the tree works.

A read for the LMS unit takes a list port ahead of a broadcast read, which
then waits one cycle. Each comparator holds one pair of limits, ``IMG_TOL``
and ``IMG_RATIO`` while screening, ``PAIR_DOPPLER`` and ``PAIR_LEVEL + 1`` while
pairing. It matches when ``|f_u - f_d|`` is at most the first and ``|L_u - L_d|``
at least the second, and it is legal when the first holds and the second
does not. The sign of ``L_u - L_d`` then tells which candidate is weaker.

=====================  ===========  =============  ============================
``CAND_PER_HALF``      Tree levels  Tree stages    Cycles from one broadcast's
                                                   score to the next
=====================  ===========  =============  ============================
16                     4            2              4
17 to 32               5            3              5
=====================  ===========  =============  ============================

The pass ends when every unmarked positive candidate has been broadcast, or
as soon as no down candidate is left unmarked and unused, since no broadcast
could then give a point.

Points and end of chirp
~~~~~~~~~~~~~~~~~~~~~~~

The winner's point waits in one register and then enters the output register
behind ``pt_data``, which ``sb_output`` takes when ``pt_valid`` and ``pt_ready`` are
both high. A broadcast is scored only when its point will find room, so
back-pressure holds the pairing pass and no word is lost. After the pass,
once the last point has entered the output register, the end-of-chirp word
follows with ``pt_last`` high.

A chirp whose tag is ``FRAME_MALFORMED`` skips both passes. Its end-of-chirp
word has ``malformed`` set, no points and no images, and the dropped counts
given with ``pair_start``.

``pair_done`` is high for one cycle, two cycles after the later of the cycle in
which the end-of-chirp word is taken and the cycle of the last
``lms_wr_valid``. ``pair_clock_req`` is high with ``pair_start``, while the unit
holds a chirp, and with ``pair_done``, so clk_pair runs from the cycle of
``pair_start`` to the cycle of ``pair_done`` and stops between chirps.
The pairing unit gives no count pulses. The output stage pulses
``points_inc`` and ``chirp_done_inc`` as the points and end-of-chirp words
enter it, its own aborted end-of-chirp words included (see Output stage).

Pairing schedule
~~~~~~~~~~~~~~~~

With ``CAND_PER_HALF`` = 32, both lists full, no image pair, every up
candidate paired and ``pt_ready`` always high:

=====================================================  ======
Event                                                  Cycle
=====================================================  ======
Comparator 31 loaded                                   36
First broadcast screened                               37
Last broadcast screened                                68
First pairing broadcast scored                         74
Last pairing broadcast scored                          229
Last point taken                                       235
End-of-chirp word taken                                236
``pair_done``                                          238
=====================================================  ======

This is the longest chirp without image pairs, 238 cycles from ``pair_start``,
against the 280 cycles that the per-chirp budget leaves from the negative
candidates' load to the last point. Image pairs stretch the screening pass
only when the LMS unit falls behind the queue. The longest chirps seen are
lists of candidates two bins apart in which every down candidate is an image
of its two neighbours (63 requests, 359 cycles at ``IMG_TOL`` = 1) or of its
four neighbours (124 requests, 407 cycles at ``IMG_TOL`` = 3). Both end before
the next spectrum lands.

LMS update
----------

A request names a candidate: positive ``u`` gives the weaker bin ``k = f_u``,
negative ``d`` gives ``k = 1024 - f_d``. The update uses the error ``e = X'[k]`` from
the candidate's list word, the uncorrected mirror ``M = X[1024 - k]`` from the
chirp's spectrum buffer, and the coefficient ``w[k]``:

* ``Pm = Mr^2 + Mi^2`` (unsigned 32 bits). If ``Pm = 0`` or ``lms_en`` is clear, the
  request writes nothing.
* ``sh = max(0, MU_SHIFT + msb(Pm) - 15)``, where ``msb`` is the index of the leading one.
* ``dr = rs(er * Mr - ei * Mi, sh)`` and ``di = rs(er * Mi + ei * Mr, sh)``.
* ``w[k] = (sat(wr + dr, 16), sat(wi + di, 16))``.

Requests are applied in order. Two coefficients share a word, so a request
whose word is still in flight waits for its write-back, and reads the new
value. From coefficient read to write-back takes at most 9 cycles.

LMS pipeline
~~~~~~~~~~~~

The LMS unit, ``sb_lms``, takes requests from the queue in order, at most one
a cycle, through the LMS memory port of the back end. When ``lms_en`` is clear,
no request enters the queue, so nothing is read or written, and image pairs
are still counted. In the table, cycle ``r`` is the cycle in which
``lms_rd_valid`` is high:

=========  ==================================================================
Cycle      Step
=========  ==================================================================
``r``      Read of the coefficient word and the mirror for bin ``k``
``r + 1``  Read of the candidate's list word for the error term
``r + 3``  Mirror and coefficient word registered at the port
``r + 4``  Products of the error and of the mirror with each 4-bit digit of
           the mirror, in pairs (error term registered in ``r + 3``)
``r + 5``  Whole products ``er Mr - ei Mi``, ``er Mi + ei Mr`` and ``Pm``, the
           leading one of ``Pm`` and the shift ``sh``
``r + 6``  Arithmetic shift by ``sh``, keeping the bit below it for rounding
``r + 7``  Rounded saturating add into the coefficient's lane
``r + 8``  ``lms_wr_valid`` with the whole word, unless ``Pm = 0``
=========  ==================================================================

From coefficient read to write-back takes 8 cycles. Each whole product fits
32 bits, so the parts are added modulo 2^32. A write offers the whole
coefficient word, the other lane unchanged.

Hazard rule and latency
~~~~~~~~~~~~~~~~~~~~~~~

A request is in flight from its read until the cycle in which its write is
offered. The queue's next request is read only when

* no request in flight has its coefficient word (bit 9 and bits 7 to 0 of
  the bin), not counting one whose write is offered in the cycle of the read,
  and
* no write to its coefficient bank (bit 9 of the bin) is offered in the
  cycle of the read.

A request whose word is in flight is therefore read in the cycle after that
write at the earliest, 9 cycles after the earlier read, and the back end
returns the written word. A request with ``Pm = 0`` writes nothing and still
holds its word until its write would have been offered.

The unit reads a request every cycle while the banks alternate, half the
cycles on average while they do not, and every ninth cycle when each request
hits the word of the one before.

The end-of-chirp word can leave before the chirp's last coefficient
write-back, which bounds how soon a read of ``LMS_UPDATES`` is exact
(interface page, Registers). Let ``e`` be the cycle in which the pairing
unit moves a chirp's end-of-chirp word into ``pt_data``. The screening pass has ended by then, so
every request of the chirp has been read by cycle ``e`` or is among the at
most eight in the queue. Each queued request is read at most 9 cycles after
the one before it, because in that cycle no earlier request holds its word
or writes to its bank. The eighth is therefore read by cycle ``e + 72``, its
write-back is offered by ``e + 80``, and ``LMS_UPDATES`` counts it from
``e + 81``. ``m_axis`` takes the end-of-chirp word in cycle ``e + 2`` at the
earliest, and a read request that ``s_axis`` takes in cycle ``a`` is
answered with the value in cycle ``a + 2`` at the earliest. A read whose
request ``s_axis`` takes at least 77 cycles after ``m_axis`` took the
end-of-chirp word is thus answered in cycle ``e + 81`` or later and counts
every update of the chirp.

Back end
--------

The back end, ``sb_backend``, holds the image canceller, both CFARs and the
list writer, and owns the ports of the four spectrum macros, the two
coefficient macros and the write ports of both candidate lists. It runs on
clk_back. Every input of those macros comes straight from a flop of the back
end. The two spectrum macros of one half share their write-data flops,
because only one buffer is written at a time.

Chirp sequence
~~~~~~~~~~~~~~

A landing is captured in the cycle of its pulse and waits until the back end
is idle. The writer's two buffers keep at most two landings outstanding, the
chirp in hand and one waiting, and a landing never arrives while another one
waits. When idle, the back end first carries out a coefficient access that
is due (see Coefficient port), and otherwise takes the waiting landing:

* A landing with a spectrum is walked, both CFARs run and the lists are
  written. Then ``pair_start`` is pulsed with the list counts.
* A landing with ``no_buffer`` set gives ``pair_start`` at once, with both
  counts and both dropped counts zero, so that the pairing unit sends the
  end-of-chirp word.

From ``pair_start`` to ``pair_done`` the back end serves the LMS memory port.
In the cycle after ``pair_done`` it pulses ``released`` with the chirp's
buffer, for every landing, and it takes the next landing in the same cycle.
``pair_buffer``, ``pair_tag``, the counts and the dropped counts are valid
from the cycle of ``pair_start`` until ``pair_done``.

Coefficient port
~~~~~~~~~~~~~~~~

A coefficient access from the register unit names the sequence number ``R``
of the first chirp that starts after it. Sequence numbers are compared
modulo 256: ``a`` is at or after ``R`` when ``(a - R) mod 256 < 128``. The back end
carries out the access while it is idle, and only when either the waiting
landing's sequence number is at or after ``R``, or no landing waits and the
sequence number after that of the last landing taken (0 after reset) is at
or after ``R``. Chirps land in the order of their sequence numbers, so the
access falls after the LMS updates of every chirp before ``R`` and before the
walk of chirp ``R``.

A due access takes four cycles. The word of the bin is read, and
``coef_req_ready`` is high for one cycle, four cycles after the first cycle
of ``coef_req_valid``. A read returns the coefficient in ``coef_rd_data`` with
``coef_rd_valid`` in that same cycle. A write merges the coefficient into its
lane of the word read and writes the word back in the next cycle.
``coef_req_valid`` and the request fields must stay unchanged until the
register unit has seen ``coef_req_ready``, and ``coef_req_valid`` may still be
high in the cycle after it, which the back end does not take as a new
request.

Coefficient clear
~~~~~~~~~~~~~~~~~

While ``rst`` is asserted, and for 256 cycles after it falls,
``coef_clear_busy`` is high. In those 256 cycles the back end writes zero to
words 0 to 255 of both coefficient macros, one word of each a cycle. The
last word is in the macro one cycle after ``coef_clear_busy`` falls. ``rst``
covers the BIST hold, so the clear also follows every BIST run.

LMS memory port
~~~~~~~~~~~~~~~

The port is served only between ``pair_start`` and ``pair_done``. A request
names the weaker bin ``k``, and the back end maps it to the macros of the
chirp's buffer:

=================  ============================================================
Signal             Meaning
=================  ============================================================
``lms_rd_valid``   Read for bin ``lms_rd_bin``, taken at the edge after the LMS
                   unit raises it
``lms_rd_mirror``  ``X[1024 - k]`` from the spectrum bank and lane of that bin,
                   uncorrected, {Q, I}, valid in the cycle after the third
                   edge that follows the edge raising ``lms_rd_valid``
``lms_rd_coef``    Coefficient word holding ``w[k]``, valid with
                   ``lms_rd_mirror``
``lms_wr_valid``   Write of ``lms_wr_word`` to the coefficient word holding
                   ``w[lms_wr_bin]``, taken at the edge after the LMS unit
                   raises it
=================  ============================================================

``lms_rd_mirror`` and ``lms_rd_coef`` are a two-level mux of the wrapper output
flops, not registers, so the LMS unit should register them before further
logic. A read and a write of the same coefficient bank (bit 9 of the bin)
must not be taken in the same cycle. A read taken in the cycle after a write
of the same word, or later, returns the written word.

Clock request
~~~~~~~~~~~~~

``back_clock_req`` is high when the back end needs the next edge of clk_back:

* while it is not idle, while a landing waits, and while a macro access or
  an output pulse that it started is in flight (one flop, set from the next
  state),
* while ``spec_wr_valid`` or ``landed`` is high,
* while ``coef_req_valid`` is high and the sequence number after the last
  landing taken is at or after ``R``.

So clk_back stops between chirps. A coefficient access that waits for a
chirp does not keep it running, because the chirp's landing wakes the back
end.

Per-chirp schedule
~~~~~~~~~~~~~~~~~~

With the back end idle, cycle 0 being the cycle of the landing pulse and
``CAND_PER_HALF`` = 32:

========================================================  ======
Event                                                     Cycle
========================================================  ======
Landing taken                                             1
Walk step 0 in the step counter                           3
Power of cell 0 at the CFARs                              12
Decision on cell 11                                       38
Walk step 511 in the step counter                         514
Decision on cell 501                                      528
``pair_start``, no list written after that decision       531
``pair_start``, an append at cell 501                     532
``pair_start``, two marks to one list after cell 501      534
========================================================  ======

The walk with both CFARs and the lists therefore ends by cycle 534, inside
the 535 cycles that the per-chirp budget gives it. A coefficient access that
is due when the landing arrives delays the walk by four cycles. The list
size only changes when the lists close, not when the walk ends.

Output stage
------------

The output stage, ``sb_output``, runs on clk_aon and is reset by the core reset
alone. It holds two words, the one on ``m_axis`` and one behind it, so it can
pass a word on in every cycle and still grant its sources from registers.
``m_axis_tvalid`` comes from an ``sb_async_flop`` cleared by the synchronized
core reset, and ``m_axis_tdata`` and ``m_axis_tlast`` do not change while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

Arbitration
~~~~~~~~~~~

``pt_ready`` and ``rd_ready`` are registers. At the edge that ends cycle ``t``
the stage grants at most one of its sources for cycle ``t + 1``, and only when
a word will fit after that edge:

* While a chirp packet is open (a point word has entered and its end-of-chirp
  word has not), only the pairing unit is granted.
* Between packets, a read answer that was valid in cycle ``t`` is granted.
* Otherwise the pairing unit is granted.

A source that is granted and offers nothing loses that cycle. A read answer
that arrives in the cycle in which a packet's first point is taken waits for
that packet. ``points_inc``, ``chirp_done_inc`` and ``chirp_closed`` pulse in
the cycle after a point or an end-of-chirp word enters.

BIST start
~~~~~~~~~~

The MBIST controller pulses ``bist_abort`` one cycle before it raises
``bist_hold``, and the pairing unit runs on until the registered datapath
reset reaches it. From ``bist_abort`` until ``bist_hold`` falls, the pairing
unit is not granted, so no word of a chirp that BIST cuts short is taken
after the abort. A word already on ``m_axis`` stays until it is taken, and
read answers go on being granted. If a packet is open after the abort cycle,
the stage closes it with an end-of-chirp word of its own, with ``tlast`` set:

=========  ==================================================
Bits       Value
=========  ==================================================
[63:62]    01
[61]       1 (``aborted``)
[60]       0
[47:40]    Sequence number of the open packet's points
[39:32]    Number of its points taken
others     0
=========  ==================================================

Test architecture
-----------------

Every macro sits in a wrapper that holds its MBIST collar. One controller,
``sb_mbist``, runs the march on all 13 collars at once at the core clock, and
the TAP, ``sb_tap``, starts it and reads the result on ``tap_tck``. The TAP's
ports and instruction codes are given in the Snowbrush-PF interface page.

Memory collars
~~~~~~~~~~~~~~

A collar registers the BIST bus next to its macro and muxes it into the
macro's input pins behind the functional inputs, so every macro input comes
from a flop through one mux. Read data lands in the wrapper's output flop,
which the functional side and the collar share. A functional read registered
by its unit at edge 0 is in the macro at edge 1 and in ``rdata`` after edge 2.
A two-port collar keeps its write-side flops on ``wclk`` and its read side on
``rclk``.

A BIST operation passes the collar in five edges of the core clock:

=====  ====================================================================
Edge   Step
=====  ====================================================================
0      The controller drives the operation onto the bus
1      The collar registers it next to the macro
2      The macro takes it
3      Read data is in the output flop
4      The collar compares it with the expected word and sets its fail bit
=====  ====================================================================

The fail bit is sticky. It is cleared at the start of a run and is never
cleared by a reset.

The bus from the controller is the same for every collar except the enable:

================  =====  =========================================================
Signal            Width  Meaning
================  =====  =========================================================
``bist_en``       13     Collar owns its macro, one bit a macro (order of the mask)
``bist_read``     1      Read and compare this cycle
``bist_write``    1      Write this cycle
``bist_addr``     8      Word address; a macro with fewer words ignores an
                         operation whose address is at or above its depth
``bist_data``     2      Value of the even bits [0] and the odd bits [1] of the
                         word written, or expected on a read
``bist_clear``    1      Clear the fail bit
``bist_fail``     1      Out of each wrapper: sticky fail bit
================  =====  =========================================================

March
~~~~~

The controller runs March C- twice, first on a solid background and then on
a checkerboard:

``{up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)}``

Up runs through addresses 0 to 255 and down from 255 to 0. Bit ``b`` of the
word that stands for value ``v`` at address ``a`` is ``v`` on the solid background
and ``v ^ a[0] ^ b[0]`` on the checkerboard. Because a shallower macro simply
skips the addresses beyond its depth, it sees a complete March C- on its own
words.

One operation is issued a cycle. A background takes 10 operations a word,
so the two backgrounds take 2 x 10 x 256 = 5,120 cycles. With one cycle to
take the start and four to drain the collar pipeline, ``done`` is set 5,125
cycles after the cycle in which the start is taken, well inside the limit of
30,000. The start is taken three or four core cycles after the Update-DR edge
that writes it.

Start and end of a run
~~~~~~~~~~~~~~~~~~~~~~

A run starts when the synchronized ``start`` bit of MBIST_CTRL rises. The
edge is taken once: a ``start`` bit that stays at 1 never starts another run,
so you write 0 and then 1 to run again. An edge that arrives while a run is
going, or while either reset is asserted, is dropped. The mask is captured
when the start is taken.

When a run starts, the controller

* sends ``bist_abort`` for one cycle to the output stage, which closes an open
  chirp packet as aborted,
* raises ``bist_hold`` in the next cycle, holding the datapath (input
  framing, window, FFT, spectrum writer, back end, pairing and LMS) in reset
  while the collars own the macros. The output stage and the register file
  are not held, so settings and counters survive a BIST run,
* clears every fail bit, and ``done`` and ``aborted``.

``bist_hold`` falls in the cycle in which ``done`` is set. The datapath then
restarts as after a core reset, and the coefficients are cleared. A masked
macro stays on its functional inputs, and its fail bit stays 0.

A core reset stops a march that is still issuing operations in its first
cycle. The run ends at once, with ``done`` and ``aborted`` set, and
``bist_hold`` falls, because the core reset itself now holds the datapath. The collars drain in the first
four cycles of the reset, while every branch gate is held open, so the
datapath restarts exactly as after any core reset.

A TAP reset also stops a march that is still issuing operations, at once,
and no further operation is issued. The collars drain with ``bist_hold``
still high, and the run ends, with ``done`` and ``aborted`` set, in the
cycle after the synchronized TAP reset ends. The datapath is held until
then. Of the TAP's inputs, only ``tap_trst_n`` stops a running march.
Test-Logic-Reset reached by TMS clears MBIST_CTRL and leaves the run going.

Once the last march operation has been issued, the controller only waits
the four cycles in which the collars drain, and the collars keep their
clocks through either reset and complete every compare. A reset that
reaches the controller (``core_rst``, or the synchronized TAP reset) in
those last four cycles before ``done`` therefore lets the run complete,
with ``done`` set, ``aborted`` clear and whole fail bits. A core reset sets
``done`` at once, and a TAP reset lets the drain finish and sets ``done``
in the cycle after the synchronized reset ends. The interface page
(Resets) gives this window in cycles of ``rst_n`` and ``tap_trst_n``.

The status of a run that has ended is kept through a core reset. A TAP reset
with no run going clears ``done``, ``aborted`` and the fail bits as
MBIST_STATUS shows them. Both resets asserted together stop a run and clear
the status, as at power-up.

TAP registers
~~~~~~~~~~~~~

The TAP's state, instruction and MBIST_CTRL registers and ``tap_tdo`` are
cleared directly by ``tap_trst_n``, so a TAP reset takes effect with ``tap_tck``
stopped. Test-Logic-Reset, however it is reached, also selects IDCODE and
clears MBIST_CTRL. Only ``tap_trst_n`` stops a running march. Capture-IR
loads 0001. The instruction and MBIST_CTRL change on the falling edge of
``tap_tck`` in Update-IR and Update-DR, and ``tap_tdo`` on every falling
edge.

======  ================  ======  =================================  ===================
Code    Instruction       Length  Capture-DR loads                   Update-DR
======  ================  ======  =================================  ===================
0001    IDCODE            32      0x25B01001 in release 1.4,         none
                                  0x15B01001 in releases 1.0 to 1.3
1000    MBIST_CTRL        14      the register, [0] start,           writes the register
                                  [13:1] mask
1001    MBIST_STATUS      16      [0] busy, [1] done, [2] aborted,   none
                                  [15:3] fail bits
1111    BYPASS            1       0                                  none
other   BYPASS            1       0                                  none
======  ================  ======  =================================  ===================

``done`` is set at the end of every run, completed or stopped, and ``aborted``
tells which. Poll ``done``: once it reads 1, the fail bits and ``aborted`` are
those of the run just ended and do not change until the next start. While a
run is going, MBIST_STATUS reads ``busy`` with every other bit 0. ``busy`` and
``done`` cross separately, so for one TCK cycle at the end of a run both can
read 1, or both 0.

Clock crossings
~~~~~~~~~~~~~~~

Every signal between ``tap_tck`` and ``clk`` crosses in one of two ways:

==========================  ===========  =================================================
Signal                      Direction    Crossing
==========================  ===========  =================================================
``start``                   tck to clk   Two-flop synchronizer, then the edge detector
mask                        tck to clk   Holding register loaded when the start is taken;
                                         the mask was written with ``start``, at least
                                         three core cycles earlier
``tap_trst_n``              in to clk    Two-flop synchronizer, used as a level
``busy``, ``done``          clk to tck   Two-flop synchronizers
``aborted``, fail bits      clk to tck   Holding register loaded in the first TCK cycle
                                         in which the synchronized ``done`` is 1, cleared
                                         while it is 0; the data are stable while
                                         ``done`` is set
==========================  ===========  =================================================

When a core reset stops a run, ``done`` is set in the first cycle of the
reset and the fail bits settle within three more cycles. The TAP loads them
at least one TCK period after ``done`` is set, so they are stable by a wide
margin. The TAP reset must last at least four core cycles so that its
synchronizer sees it.

Clocks and resets
-----------------

Clock branches
~~~~~~~~~~~~~~

``clk`` feeds five clock gates (``sb_clock_gate``, an ICG cell whose test
enable takes ``scan_en``), one for each branch:

============  ===============================================  ========================
Branch        Clocks                                           Enable
============  ===============================================  ========================
clk_aon       Input stage, register unit, output stage, the    Tied high
              writer's pulse and buffer registers, the MBIST
              start and TAP-reset synchronizers, the reset
              synchronizer and the reset registers
clk_fft       Window, FFT, the writer's data path, dl512 to    ``fft_step``
              dl32
clk_back      Back end, spectrum and coefficient macros, the   ``back_clock_req``
              write ports of the candidate lists
clk_pair      Pairing array, LMS, the read ports of the        ``pair_clock_req``
              candidate lists
clk_bist      MBIST controller                                 ``bist_clock_req``
============  ===============================================  ========================

The gate's latch takes its enable while ``clk`` is low, so an enable that is
high in cycle ``t`` gives the edge that ends cycle ``t``. Every enable comes
from a register. Each gate but clk_aon's is also held open while the
datapath reset is asserted, so that synchronous resets take effect, and
while ``bist_hold`` is high, so that the collars and macros run through a
BIST run.

A register on a gated branch changes only at that branch's edges. A pulse
that another branch samples must therefore either come from clk_aon, as the
writer's landing and write offer do, or be cleared by an edge that the
sender's own clock request guarantees. A handshake between branches needs the
sender's clock running for as long as it offers a word.

In the test modes the TAP's flops need ``clk`` in place of ``tap_tck``. The kit
has no mux cell, so ``sb_clock_mux`` is an AO22 cell with an inverter on its
select: ``scan_mode`` selects ``clk``, its inverse ``tap_tck``. Both clock
arcs pass through one named cell, so the mode constraints block one of them
by case analysis on ``scan_mode``, and synthesis cannot merge the clock path
into other logic.

Reset path
~~~~~~~~~~

``rst_n`` goes to ``sb_reset_sync``, two ``sb_async_flop`` stages on clk_aon
that it clears directly and that release on the second edge after it rises.
Their output, ``core_rst_n``, clears the registers of ``s_axis_tready`` and
``m_axis_tvalid`` directly, and two registers on clk_aon take it:

===================  =====================================  =================================
Register             Value                                  Reset of
===================  =====================================  =================================
``core_rst``         Core reset                             Register unit, output stage,
                                                            MBIST controller
``datapath_rst``     Core reset or ``bist_hold``            Input stage, FFT, writer, back
                                                            end, pairing and LMS; holds the
                                                            branch gates open
===================  =====================================  =================================

``scan_mode`` holds the clear of every ``sb_async_flop`` off, so in the test
modes these flops are plain scan flops. ``tap_trst_n`` clears the TAP's state,
instruction and MBIST_CTRL registers directly, and reaches the MBIST
controller through a two-flop synchronizer (see Clock crossings).

Each reset alone
~~~~~~~~~~~~~~~~

===============  ======================================================================
Reset            Effect
===============  ======================================================================
``rst_n``        ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. From the first
                 clk edge every unit but the TAP is reset, the word on ``m_axis`` is
                 withdrawn, and a running BIST stops as aborted unless it is in its
                 last four cycles (Start and end of a run). After the release
                 the back end clears the coefficients for 256 cycles, and
                 ``s_axis_tready`` rises in the cycle after the clear ends. The TAP
                 keeps its state.
``tap_trst_n``   The TAP goes to Test-Logic-Reset with IDCODE selected at once. A
                 running BIST stops unless it is in its last four cycles (Start
                 and end of a run), ``bist_hold`` falls when its collars have
                 drained, and the datapath restarts as after any BIST run. The
                 register unit, the output stage and the words in flight on both
                 streams are not touched when no BIST runs.
Both             As ``rst_n``, and the MBIST status is cleared as at power-up.
===============  ======================================================================

Least lengths
~~~~~~~~~~~~~

Both resets must be held low for at least 4 ``clk`` cycles.

For ``rst_n``, let ``L`` be the number of rising ``clk`` edges while it is low.
The synchronizer holds ``core_rst_n`` low through edge ``L + 1``, so the two reset
registers are high after edges 1 to ``L + 2`` and every branch has a reset
edge at each of edges 2 to ``L + 3``. One such edge resets every synchronous
register. The longest need is the MBIST collars', which stop at edge 2 and
drain in their four-cycle pipeline while the gates are held open, which
takes edges 2 to 5, so ``L`` must be at least 2. A low pulse of 4 cycles holds
at least 3 edges at any phase of ``clk``, one more than needed. The
asynchronous clears need far less than a cycle.

For ``tap_trst_n``, the TAP's own registers need only the asynchronous clear,
with or without ``tap_tck`` edges. The MBIST controller sees the reset as a
level through a two-flop synchronizer with no asynchronous assertion. A low
pulse of 4 cycles covers at least 3 ``clk`` edges, so at least one sample is
low even when the first and last are taken during a transition, and the
run stops.

Physical plan
-------------

The block is laid out flat in one rectangle, with the macros in two rows
along the north and south edges and the logic in the band between them.
Samples enter on the west edge, points leave on the east edge, and the
clock, reset, TAP and scan pins sit on the south edge. Each step of the plan
is a script of the flow that finds its objects by query, so the layout
follows the netlist and the outline without coordinates written by hand.

======================  ===================================  ==============================
Step                    Script                               Runs
======================  ===================================  ==============================
Outline                 ``flow/scripts/outline.tcl``         Before the floorplan
Scan flops              ``flow/scripts/scan_swap.tcl``       After the floorplan
Macros                  ``flow/scripts/macros.tcl``          Macro placement
Pins                    ``flow/scripts/pins.tcl``            After macro placement
Power grid              ``flow/scripts/pdn.tcl``             Power grid
Scan chains             ``flow/scripts/scan_stitch.tcl``     After global placement
Clock tree              ``flow/scripts/cts_prepare.tcl``,    Before and after the tree
                        ``flow/scripts/cts_repair.tcl``
Bumps for the drop      ``scripts/bump_sources.py``          On the final DEF, for sign-off
======================  ===================================  ==============================

The settings of each stage are in ``flow/floorplan.mk``, ``flow/place.mk``,
``flow/cts.mk``, ``flow/route.mk`` and ``flow/finish.mk``.

Release 1.3 lays out release 1.1's RTL afresh on release 1.1's floorplan and
adds spare cells and decap, so that a later logic fix can be made in metal
only. Its settings are in ``flow/release_1_3.mk``. It replaces or adds the
steps below, and the others run as in the table above.

======================  =========================================  =================================
Step                    Script                                     Runs
======================  =========================================  =================================
Floorplan table         ``scripts/floorplan_table.py``             Once, on release 1.1's final DEF
Outline                 ``flow/scripts/table_outline.tcl``         Before the floorplan
Macros                  ``flow/scripts/table_macros.tcl``          Macro placement
Pins                    ``flow/scripts/table_pins.tcl``            After macro placement
Spare cells             ``flow/scripts/spares.tcl``, through       After the first global placement,
                        ``flow/scripts/place_spares.tcl``          before the scan stitch
Decap                   ``flow/scripts/decap.tcl``                 Before detailed routing
======================  =========================================  =================================

Release 1.4 builds no new floorplan, placement, clock tree or scan chains.
It is a change in metal alone of release 1.3's final database (see
Metal-only revision of release 1.4).

Outline
~~~~~~~

The core is sized from the synthesized netlist just before the floorplan.
Its cell area is multiplied by the growth from the synthesized netlist to
the routed block, which adds the scan flops, taps, port buffers, the clock
tree, hold repair and the ECO. The growth of 1.20 (``OUTLINE_CELL_GROWTH``)
was measured on the final layout of run third_route, 10,340 um2 of cells
and taps over 8,621 um2 synthesized. That layout stood on a core of
194.94 x 149.04 um, sized with a growth of 1.16 taken from placement alone,
and ended at 57.5%. The layout on the new outline (run final_outline)
ended at 56.2%, with 10,374 um2 of cells and taps, a growth of 1.203. The macro area is added as it is, and the sum is
divided by the utilization of 56%.

The width for an aspect ratio of 1.3:1 is rounded up to a whole site
(0.054 um). The row count nearest that ratio is then rounded to a multiple
of 8, because 8 rows (2.16 um) are exactly 45 pitches of M4 (0.048 um). The
core's foot sits 2.16 um from the die's, so both core edges lie on the M4
tracks, and so do the M4 pins of every macro that stands flush with them.
The router finds no way into a macro pin off those tracks. The same 2.16 um
margin on every side holds the pins.

=================================  ==============================
Quantity                           Value
=================================  ==============================
Synthesized cells                  8,621 um2
Cells expected after routing       10,345 um2 (x 1.20)
Macros (13)                        6,362 um2
Core area at 56%                   29,834 um2
Width                              3,647 sites, 196.94 um
Rows                               560 (561.1 at 1.3:1), 151.20 um
Core                               196.94 x 151.20 um, 56.1%, 1.302:1
Die                                201.26 x 155.52 um
=================================  ==============================

Macros
~~~~~~

The macros form three sections from west to east, in the order of the data
flow. They hold the FFT's delay lines, the canceller's spectrum and
coefficient banks, and the candidate lists. The positive half's banks and list are on the
north edge and the negative half's on the south edge.

==========  ===============================  ===============================  ========
Section     North edge                       South edge                       Width
==========  ===============================  ===============================  ========
FFT         dl512 and dl256 (pair)           dl128 and dl64 (pair), dl32      50.80 um
Canceller   spec_pos_a and spec_pos_b        spec_neg_a and spec_neg_b        78.16 um
            (pair), coef_pos                 (pair), coef_neg
Pairing     cand_pos                         cand_neg                         22.36 um
==========  ===============================  ===============================  ========

Every macro has its signal pins on M4 along its west edge. In a mirrored
pair the west macro is mirrored (MY) and the east one is placed in R0, so
both pin edges face a shared channel of 14 um (``MACRO_CHANNEL``). A macro
alone is placed in R0 with a 14 um channel of its own to its west. The
channels hold the wrappers' input flops and BIST muxes, the hold buffers of
the macro inputs, and taps. A section is as wide as its wider edge,
macros and channels together, and the three need 151.32 um. The rest of the
core's width is shared out in four equal gaps west of, between and east of
the sections, 11.40 um each on the 196.94 um core.

Each macro stands flush with its edge, on the site grid, and is then moved
east by whole sites until its pin column lies on the router's grid. A macro
whose height is off the 48 nm M4 grid (cand_pos, 28.0 um on the north edge)
stands less than one track pitch below the edge, so that its pins are on
the tracks. A halo of 1 um (``MACRO_HALO``) keeps the rows and the core's
power grid off every macro. The script stops when the netlist's macros
differ from the plan, when the sections are wider than the core, or when
the rows leave less than one channel between them, and it fixes the macros
where they stand. The band between the rows is 67.2 um high on this core (151.20 um
less two 42 um macros).

Pins
~~~~

The pins are placed on the die edge once the macros are fixed:

=====  ========================================================  =====  ===================================
Edge   Ports, in order                                           Layer  Placement
=====  ========================================================  =====  ===================================
West   ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tvalid``,       M4     Evenly over the band between the
       ``s_axis_tlast``, ``s_axis_tready``, south to north              macro rows, 2 um clear of each row
East   ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``,       M4     As the west edge
       ``m_axis_tlast``, ``m_axis_tready``, south to north
South  ``scan_in`` and ``scan_out`` of chains 0 to 9,            M5     Evenly over the free stretches of
       ``tap_trst_n``, ``tap_tck``, ``tap_tms``, ``tap_tdi``,           the edge, west to east, 1 um clear
       ``tap_tdo``, ``scan_mode``, ``clk``, ``rst_n``,                  of each south macro's halo
       ``scan_en``, then chains 10 to 19
North  none
=====  ========================================================  =====  ===================================

A south pin therefore stands below a gap or at the mouth of a channel, and
never behind a macro. The scan stitching later moves each chain's two pins
below the chain's ends (see Scan chains), so the order above holds for the
controls. The script stops on any port left without a pin.

Floorplan of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is built in release 1.1's floorplan, which is taken as it
stands and not derived again: the die of 201.26 x 155.52 um, the core of
196.94 x 151.20 um at (2.16, 2.16) um, every pin's shape and place (the 40
scan pins included), and each macro's origin and orientation. The outline
above sizes the core from the synthesized cell area, and a fresh synthesis
of the same RTL can differ by enough to widen the core by one site, which
would move every east pin with it.

``scripts/floorplan_table.py`` read release 1.1's final DEF once and wrote
the committed table ``flow/release_1_3/floorplan.tsv``, whose header gives
the DEF's checksum and the columns. The table is in the DEF's units (1,000
a micron), so nothing is rounded. The flow reads it in three scripts:

==================================  ===========================================================
Script                              Action
==================================  ===========================================================
``flow/scripts/table_outline.tcl``  Sets the die and core, in place of the outline script
``flow/scripts/table_macros.tcl``   Places each macro at its origin and orientation, FIRM
``flow/scripts/table_pins.tcl``     Draws each signal pin's rectangle at its place, FIXED, so
                                    that the pin placer leaves it
==================================  ===========================================================

Each script stops when the table and the netlist do not name the same
macros or ports, or when a macro's master differs. The supply pins come
from the power grid, as in the other releases. CI's floorplan table check
(``make check-floorplan-table``) compares the die, core, pins and macros
of the placed design with the table, and fails on an input with one pin
moved (``make check-floorplan-table-bad``). Sign-off keeps the ports, pins,
pin order and outline frozen against release 1.1's final DEF, and the own
macro check compares each macro's origin and orientation with that DEF.

The outline check counts spare cells as cells and leaves decap and filler
out. Release 1.1 uses 56.23% of the core (10,219 um2 of cells, about 163 um2
of taps and 6,362 um2 of macros on 29,777 um2, run release_1_1), and the
check allows 57%, so about 229 um2 of cells can be added. About 65 spare
clusters of 1.429 um2 take about 93 um2 of that, which leaves about 136 um2
for the repair of the new placement. A layout that needs more is a recorded
miss, with neither a larger die nor fewer clusters than the reach needs.
The reach took 68 clusters (97.2 um2), and the layout of run
``release_1_3`` ends at 56.4%.

Power grid
~~~~~~~~~~

The grid uses M1, M2 and M5 to M9, with VDD and VSS alternating:

=====  ==========  ==============  =========================  =================================
Layer  Direction   Width           Pitch of one rail          Use
=====  ==========  ==============  =========================  =================================
M1     horizontal  0.018 um        one row                    Rails along the rows
M2     horizontal  0.018 um        one row                    Rails along the rows
M5     vertical    0.12 um         5.4 um, pair 0.072 apart   Straps over the rows
M6     horizontal  0.288 um        5.4 um, pair 0.096 apart   Straps
M7     vertical    0.544 um        10.8 um                    Straps, every 5.4 um
M8     horizontal  1.6 um          5.4 um                     Straps, every 2.7 um, to the die
                                                              edge
M9     vertical    1.6 um          5.4 um                     Straps, every 2.7 um, to the die
                                                              edge, which are the block's
                                                              supply pins
M5     vertical    0.12 um         1.08 um, pair 0.072 apart  Over each macro, joined to its M4
                                                              supply pins and to M6
=====  ==========  ==============  =========================  =================================

Vias join M1 to M2, M2 to M5 and each layer to the next one up. The cuts
from M6 to M7 and from M8 to M9 are spaced wider than the default (0.078 um
and 0.114 um), because the default spacing breaks the kit's via rules. Each
macro gets its own M5 straps because a narrow macro under the core straps
alone drew its 3 mW through one pair of them and dropped more than the rows
around it. The M8 and M9 straps alternate every 2.7 um because at twice
that pitch the drop under the sustained workload reached 3.65%, at the
die's south-west corner, furthest from its rail's bumps (run second_route).

The grid is fed from bumps above it. For the drop analysis,
``scripts/bump_sources.py`` reads the final DEF and writes the power
sources of the sign-off configuration. It places one 50 um array centred
on the die, VDD and VSS alternating like a checkerboard, with as many
columns and rows as the die's width and height hold 50 um pitches. Each bump feeds the M9
straps of its net under a 16 um pad (an assumed pad size), as points every
2 um along each strap. This die holds 4 by 3 bumps, 6 a rail, at x =
25.63, 75.63, 125.63 and 175.63 um and y = 27.76, 77.76 and 127.76 um, with
VDD at the south-west corner. The limit is a static drop of 3% a rail, under
the sustained workload and under all macros in BIST.

=================================  ============  ==============
Figure of the layout               Value         Run
=================================  ============  ==============
Static drop, sustained workload    2.28%         final_outline
Static drop, all macros in BIST    1.63%         final_outline
Feed points under the pads         162 a rail    final_outline
=================================  ============  ==============

Spare cells
~~~~~~~~~~~

Release 1.3 holds spare cells in clusters, so that a logic fix can use them
with new wiring alone. A cluster ``k`` (0, 1, ...) holds 13 cells named
``spare_<k>_<cell>``, 1.429 um2 in all:

===============  =======================  ==========  ===============================
``<cell>``       Cell                     Area, um2   Inputs and output
===============  =======================  ==========  ===============================
inv0, inv1       ``INVx1_ASAP7_75t_L``    0.044 each  Tied, output open
buf              ``BUFx2_ASAP7_75t_L``    0.073       Tied, output open
nand0, nand1     ``NAND2x1_ASAP7_75t_L``  0.087 each  Tied, output open
nor0, nor1       ``NOR2x1_ASAP7_75t_L``   0.087 each  Tied, output open
aoi              ``AOI22x1_ASAP7_75t_L``  0.146       Tied, output open
oai              ``OAI22x1_ASAP7_75t_L``  0.146       Tied, output open
xor              ``XOR2x1_ASAP7_75t_L``   0.175       Tied, output open
flop             ``SDFHx1_ASAP7_75t_L``   0.365       See below
tiehi            ``TIEHIx1_ASAP7_75t_L``  0.044       Drives ``spare_<k>_hi``
tielo            ``TIELOx1_ASAP7_75t_L``  0.044       Drives ``spare_<k>_lo``
===============  =======================  ==========  ===============================

Each gate is the smallest drive of its function that the don't-use list
permits, in LVT. The flop is the scan flop that the scan swap already
places by hand, and no other barred cell is used. Every gate input is on
one of its own cluster's two tie nets, ``spare_<k>_hi`` or ``spare_<k>_lo``,
and none is on a supply rail. The gate outputs are left unconnected.

The flop has D on ``spare_<k>_lo`` and SE on the ``scan_en`` net. Its CLK is
on the clock net of the register nearest to it, so it is a sink of that
register's branch (see Clock tree). Its SI is on its own QN net,
``spare_<k>_flop_qn``, until the stitch takes it into a chain (see Scan
chains).

The spare gates, both tie cells and both tie nets are dont_touch, so that no
repair sizes, buffers or removes them. The flop is left free, because the
tree builder stops on a dont_touch sink.

``flow/scripts/place_spares.tcl`` runs after the first global placement. It
calls ``flow/scripts/spares.tcl``, which makes the clusters, and then the
scan stitch, so the spare flops are stitched with the rest. The placement is
then legalized with the spares in it. The clusters are placed for reach:

* Every standard cell lies within 20 um of a cluster's centre by route
  length (the x distance plus the y distance).
* Every macro channel, and the strip at each end of a macro row, holds at
  least one cluster about 15 um in from its mouth, where it opens into the
  band between the macro rows, and a deep channel more clusters further in.
  Clusters spaced for the band alone would leave the channels' input
  flops, BIST muxes and address registers, where fixes are likely, far out
  of reach.

The spare map, ``snowbrush_pf_spares.tsv`` in release 1.3's hand-off, lists
each spare cell with its cell, place, orientation and cluster. The own spare
and decap check (``make check-spares``) holds every cluster complete and
placed, its inputs on its own tie nets, its outputs open, and the reach and
channel clusters above. It fails on a layout with one cluster removed and
one spare output tied to a net (``make check-spares-bad``).

==================================================  ==============================  ==================
Figure of the layout                                Value                           Run
==================================================  ==============================  ==================
Clusters                                            68                              ``release_1_3``
Clusters in macro channels                          27                              ``release_1_3``
Spare cells                                         884                             ``release_1_3``
Spare cell area                                     97.2 um2                        ``release_1_3``
Farthest standard cell from a cluster's centre      17.7 um                         ``release_1_3``
==================================================  ==============================  ==================

Decap
~~~~~

Release 1.3 fills part of the free sites with the kit's decap cells
(``DECAPx*_ASAP7_75t_L``, LEF class CORE SPACER), named ``decap_<n>``.
``flow/scripts/decap.tcl`` places them after global routing and before
detailed routing, largest cells first, in two passes:

* Into the gaps beside the drivers of the clock nets.
* Into the gaps of the densest logic of the canceller, the FFT's
  butterflies and the pairing comparators, densest first. The core is cut
  into squares of 20 rows (5.4 um), and a square is taken when its cell
  density is at least the median and these units hold at least half of its
  cells.

The routed repair still needs room after the decap is in. It puts its hold
buffers in the rows just above and below the registers that they feed, and
it sizes cells up. Every gap therefore keeps at least 8 sites and half its
length free, and it keeps 8 sites beside a register or a cell of a path
with less than 5% of the period of setup slack, and 2 beside any other
cell. The script lists the decap in ``decap.tsv`` of the results folder
(name, master, x_um and y_um of the lower left corner). Plain filler of
both thresholds takes the sites left after routing. In releases 1.0 to 1.2
the platform's fill list also laid ``DECAPx*_ASAP7_75t_SL`` cells there as
fill (1,598 cells and 254.1 um2 in release 1.1), which release 1.3 leaves
out, so all of its decap is placed, locked and listed.

The decap is placed LOCKED, because the routed repair starts by removing
every spacer cell that is not locked. The own spare and decap check finds
every listed decap cell in the final DEF. A later metal-only fix keeps every
decap and filler cell where it stands.

The kit's decap cells have no Liberty view and the kit states no
capacitance for them, so no figure of the block rests on their
capacitance. Their count and area are recorded. The outline check, the
power and the static drop leave them out.

======================  =============================  ==================
Figure of the layout    Value                          Run
======================  =============================  ==================
Decap cells             2,296                          ``release_1_3``
Decap area              341.2 um2                      ``release_1_3``
======================  =============================  ==================

Clock tree
~~~~~~~~~~

The branches of ``clk`` start at the five clock gates and at the TAP's clock
mux (see Clocks and resets). Before the tree is built
(``flow/scripts/cts_prepare.tcl``), each gate and the mux is moved to the
middle of the cells that it clocks and the placement is legalized, because
the placer leaves high-fanout nets out and leaves these cells where their
enables pulled them, near the die's centre. The macros' 18 clock pins are
then taken off their nets, since the tree builder would otherwise give the
macros a tree of their own, clocked well apart from the registers beside
them. Clock wires are estimated on M5, where they are routed. The tree is
built to a skew bound of 30 ps.

After the tree (``flow/scripts/cts_repair.tcl``), each macro clock pin is
driven by a buffer of its own, placed at the pin. The buffer is the same
cell as the nearest leaf buffer of the pin's branch (with the branch's own
polarity) and is driven from the same net, so the macro is clocked with the
registers around it. Hung on the leaf itself, a macro clock pin slowed that
leaf's edges past the slew limit. Every mode's constraints are then read
again with propagated clocks, so that the port budgets follow the registers'
mean clock arrival, and setup and hold are repaired in all four modes at
both corners, to margins of 0 ps for setup and 5 ps for hold. From global
routing on, clock nets use M5 and above.

The project's own check holds the registers of each clock within 55 ps of
each other (the 30 ps bound and about 25 ps that routing adds), the
insertion within 300 ps (30% of the period), and each macro clock pin within
30 ps of the mean arrival at its branch's registers within 25 um of it.

==========================================================  ========  ===========
Figure of the layout                                        Value     Run
==========================================================  ========  ===========
Skew at the slow corner (own check)                         21.6 ps   final_outline
Insertion at the slow corner                                270 ps    final_outline
Skew (sign-off)                                             18.9 ps   final_outline
Clock-pin slew (sign-off)                                   30.9 ps   final_outline
Latest macro clock pin against its branch (coef_neg)        5.5 ps    final_outline
==========================================================  ========  ===========

In release 1.3 each spare flop is made on the clock net of the register
nearest to it, so the tree builder takes it as a sink of that register's
branch, and a fix in that logic finds a flop clocked with the registers
around it. The spare flops are counted with the rest when the gates are
moved to the middle of the cells that they clock, and the limits above hold
for release 1.3 as well.

Scan chains
~~~~~~~~~~~

Right after the floorplan (``flow/scripts/scan_swap.tcl``), every flop is
replaced by the scan flop of the same edge, drive and threshold, under the
same name, with its scan enable on ``scan_en``. The kit's scan flops have
only QN, like the plain ones, so the data path keeps its polarity and a
chain inverts at every scan flop. A flop with an asynchronous reset
(``sb_async_flop``) shifts through the scan mux in front of it, which the
RTL holds, and does not invert. The script stops on any flop that has no
scan twin.

After global placement (``flow/scripts/scan_stitch.tcl``) the cells are
stitched into 20 chains by location:

* Each cell's clock is traced back through buffers and inverters to the
  gate, mux or port that starts its branch. A cell behind an odd number of
  inverters shifts on the other edge and counts as a branch of its own.
* Cells above a south macro are sorted as if they stood in the channel
  beside it, so that every chain can reach the south edge through a channel.
  The die is then cut from west to east into 20 strips of equal cell count,
  one a chain, so chain lengths differ by one cell at most. A strip whose
  cells lie far up a channel takes every other cell below it from its
  neighbours, and gives as many back.
* Each strip is ordered as a loop from its foot up the west half and down
  the east half. Branches are grouped within 4 um bands so that a chain
  changes branch only a few times, and stitches over 20 um are undone where
  the order allows, by moves that leave no stitch to a scan pin over 20 um.
  The plan's limit is 40 um.
* A cell with a stitch over 30 um on either side, such as an address
  register beside a macro in another chain's strip, moves to the chain of
  its nearest cell, which gives back the cell that fits best in its place.
  The trade stands only where it shortens the longest stitch that it
  touches, and both chains keep their lengths.
* A synchronizer's first stage is kept ahead of a cell of its own branch.
  Followed by a lockup latch or by ``scan_out``, it would drive a second
  destination outside its scan mux, which the crossing checks reject. A
  first stage that is alone in its branch's run is moved beside its own
  synchronizer's next stage, and ahead of it in the chain, into that
  stage's chain if need be, for that chain's nearest cell.
* A chain end over 30 um from the south edge is moved halfway down to where
  its pin will stand. The lower part of some channels holds the macros'
  input logic and no register, so an end there would otherwise need a
  stitch of about 40 um to its pin.
* The chain's pins are moved to the south edge below its ends, from west to
  east, at least 0.3 um (six M5 tracks) from any other south pin. The
  controls in a channel mouth leave gaps of about 1.7 um, and a wider
  spacing would push the scan pins behind a macro.

A buffer drives the first cell from ``scan_in``, and another drives
``scan_out`` from the last cell. At each change of branch a lockup latch,
clocked from the clock pin of the cell before it, is placed midway between
the two cells and holds the shifted bit for half a cycle. After a
rising-edge cell the latch is open while the clock is low. After a
falling-edge cell it is open while the clock is high, unless a rising-edge
cell follows, which already samples half a cycle after the launch. There
the latch is also open while the clock is low, so that it adds no shift
cycle. A chain therefore shifts in one cycle a cell. The script writes the
chain map (chain, position, instance, scan pin, whether the cell inverts,
whether a lockup latch precedes it) and buffers the test controls.

The chains hold 12,431 cells, 621 or 622 a chain.

==============================  ===========  ===========
Figure of the layout            Value        Run
==============================  ===========  ===========
Lockup latches                  450          final_outline
Longest stitch, pins included   29.2 um      final_outline
==============================  ===========  ===========

In release 1.3 the scan pins stand where release 1.1 put them, as the
floorplan table gives them, and the stitch takes them as fixed
(``SCAN_PINS_FIXED`` in the release's settings). It stops on any scan pin
that is not placed and fixed. The strips are cut and ordered as above, and
each chain's ends are then picked next to its own pair of pins:

* A strip with no cell within 20 um of its pins takes cells near them from
  its neighbours, as a strip far up a channel does above.
* A chain's loop runs the way round that brings its ends nearer their
  pins.
* An end over 30 um from its pin is moved halfway towards it.

The pins are not moved, so the ports, pins and pin order stay those of
release 1.1.

The spare flops are stitched like any other flop, with a lockup latch
wherever a chain changes branch, and take their place in the chain map.
The chains hold 12,506 cells, 625 to 626 a chain
(about 625), still within one cell of each other. The own chain check in
``make check-final`` holds every stitch, pins included, within 40 um.

==============================  ===========================  ==================
Figure of release 1.3           Value                        Run
==============================  ===========================  ==================
Lockup latches                  493                          ``release_1_3``
Longest stitch, pins included   34.1 um                      ``release_1_3``
==============================  ===========================  ==================

Metal-only revision of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes release 1.3's routed database in metal alone. No cell
is added, moved or removed, and the placement, fill, decap, clock tree and
scan chains stay as release 1.3 has them. The logic change is made with
spare cells of clusters 21, 36 and 37 and by moving pins of existing cells
to new nets. The committed table ``eco/release_1_4/eco_table.tsv`` gives
every change. Each row moves one pin of one cell from the net that it has
in release 1.3 (``-`` for an open output) to another net, and the nets
named ``eco14_*`` are new. The rows are grouped by change:

=================  =================================  =====================================
Change             Cells                              What the rows build
=================  =================================  =====================================
``refused``        ``spare_36_nand0``, ``inv0`` and   The flag: ``word_refused`` from two
                   ``nand1``, ``spare_37_oai`` and    input-stage nets and the stage's
                   ``spare_37_flop``                  reset, and the flop's next state,
                                                      cleared by the core reset
``read_bit0``      ``spare_37_nand0``, ``nor0``,      The address decode of 0x16 and bit 0
                   ``aoi`` and ``inv0``, and six      of the read answer, which takes the
                   pins of four register-unit cells   flag there
``read_bit2``      ``spare_37_nand1`` and ``inv1``,   Bit 2 of the read answer, which
                   and one pin of a register-unit     ``VERSION`` now sets
                   cell
``idcode_bit28``   One pin of a TAP cell, tied to     IDCODE capture bit 28 at 0
                   ``spare_21_lo``
``idcode_bit29``   ``spare_21_nor0`` and ``inv0``,    IDCODE capture bit 29 at 1
                   and the D pin of the TAP's
                   ``dr_shift[29]``
=================  =================================  =====================================

The flag is held in ``spare_37_flop``, which the spare placement clocked
from its nearest register on clk_aon, the branch of the register unit. Its
SI, SE and CLK stay as they are, so it keeps its place in its scan chain
and release 1.3's chain map holds for release 1.4. The flag is read from
its QN, ``spare_37_flop_qn``.

The change is made in three steps, each from the output of the one before:

===================  ======================================  =================================================
Step                 Script                                  Action
===================  ======================================  =================================================
``make r14-apply``   ``flow/scripts/eco_apply.tcl``          Checks every row's ``from`` net in release 1.3's
                                                             final database, makes the new nets, clears
                                                             dont_touch on exactly the cells and nets that a
                                                             row touches, moves the pins and removes the
                                                             wiring of every touched net
``make r14-route``   ``flow/scripts/eco_route.tcl``,         Routes the changed nets alone, in a session
                     ``scripts/splice_nets.py``              read from the patched DEF with every other net
                                                             held as special wiring, and splices their
                                                             wiring into the patched DEF
``make r14``         ``flow/scripts/eco_database.tcl``       Reads the spliced DEF into a database, and the
                                                             flow's final report and merge write the
                                                             netlist, DEF, parasitics and GDS
===================  ======================================  =================================================

The spare gates, tie cells and tie nets of release 1.3 are dont_touch,
and the database refuses to reconnect a dont_touch cell or net. After the
pins have moved, the apply step sets dont_touch again on the tie nets,
which still feed the cluster's other spares, and stops if a free spare
gate or tie cell has lost it. A spare that a row uses stays free of it, as
any other logic. On a routed database the router also moves untouched
neighbours and clock trunks, so the route step gives it the changed nets
alone and holds every other net as it is.

Sign-off's frozen check holds the base layers, ports, pins, pin order,
outline and clock tree to release 1.3's final DEF. Its equivalence check
proves the layout's netlist against the synthesized netlist that ``make
r14-splice`` writes: release 1.3's, with the register inputs of the changed
units (``u_input``, ``u_regs`` and ``u_tap``) rebuilt from the synthesis of
the patched RTL. A fresh synthesis of the whole patched RTL differs from
release 1.3's in every unit, so it would not serve as the reference.
