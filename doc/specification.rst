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

Arithmetic conventions
----------------------

All data are two's complement unless called unsigned. Two operators are used
throughout:

* ``rs(x, s)`` rounds ``x`` to ``s`` fewer fraction bits: ``floor((x + 2^(s-1)) / 2^s)``
  for ``s >= 1``, and ``x`` itself for ``s = 0``. In hardware this is an add of
  ``2^(s-1)`` and an arithmetic right shift.
* ``sat(x, b)`` clamps ``x`` to ``[-2^(b-1), 2^(b-1) - 1]``.

A complex value is a pair (re, im). Products are formed at full width before
``rs`` and ``sat``.

Window
------

Sample ``n`` of a frame (0 to 1,023) is multiplied by the Hann coefficient

``h[n] = min(65535, round(65535 * (1 - cos(2 pi n / 1024)) / 2))``

(round half away from zero), an unsigned 16-bit value read from a ROM. The
windowed sample is ``sat(rs(x * h[n], 12), 16)`` for I and Q alike, 16 bits
each.

FFT
---

The FFT is a radix-2^4 single-path delay-feedback pipeline of ten radix-2
decimation-in-frequency stages. Stage ``s`` (1 to 10) pairs elements ``D = 2^(10-s)``
apart. Seen as a whole frame, stage ``s`` takes the array ``x`` and, for every block
of ``2D`` positions starting at ``b`` and every ``j`` below ``D``, forms

``y[b + j] = x[b + j] + x[b + j + D]`` and ``y[b + j + D] = x[b + j] - x[b + j + D]``,

then scales, saturates and rotates each element ``y[p]`` by its position ``p``
(0 to 1,023, bit ``i`` written ``p[i]``). The output of stage 10 at position
``p`` is bin ``bitrev10(p)``, and the pipeline emits positions in order, so
bins leave in bit-reversed order.

Word widths and scaling
~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  =========  =========================  ======================
Stage    In bits   Out bits   Butterfly output            Delay line
=======  ========  =========  =========================  ======================
1        16        16         ``sat(rs(y, 1), 16)``       dl512 macro, 2 a word
2        16        16         ``sat(rs(y, 1), 16)``       dl256 macro, 2 a word
3        16        17         ``y`` (no scaling)          dl128 macro
4        17        18         ``y`` (no scaling)          dl64 macro
5        18        18         ``sat(rs(y, 1), 18)``       dl32 macro
6 to 10  18        18         ``sat(rs(y, 1), 18)``       flops (16 to 1)
=======  ========  =========  =========================  ======================

The stage output after its rotation is the next stage's input. The spectrum
word of bin ``k`` is ``sat(rs(z, 2), 16)`` of stage 10's output, so the whole
transform is scaled by 2^-10 and a full-scale tone cannot overflow.

Rotations
~~~~~~~~~

A rotation by ``W^e`` (``e`` in units of 1/1,024 of a turn) with constants
``C = round(16384 cos(2 pi e / 1024))`` and ``S = round(16384 sin(2 pi e / 1024))``
gives

``re' = sat(rs(re * C + im * S, 14), b)`` and ``im' = sat(rs(im * C - re * S, 14), b)``

where ``b`` is the stage's output width. A rotation by a quarter turn
(``e = 256``) is the same as ``(re, im) -> (im, sat(-re, b))`` and is built
without a multiplier. The rotation applied after each stage is:

=======  ================================================  =========================
After    Exponent ``e``                                     Kind
=======  ================================================  =========================
1        ``256 * (p[9] & p[8])``                            trivial (-j or none)
2        ``64 * (((2 p[7] + p[6]) * (p[9] + 2 p[8])) mod 16)``  constant W16 rotation
3        ``256 * (p[7] & p[6])``                            trivial
4        ``p[5:0] * (p[9] + 2 p[8] + 4 p[7] + 8 p[6])``     twiddle multiplier
5        ``256 * (p[5] & p[4])``                            trivial
6        ``64 * (((2 p[3] + p[2]) * (p[5] + 2 p[4])) mod 16)``  constant W16 rotation
7        ``256 * (p[3] & p[2])``                            trivial
8        ``16 * p[1:0] * (p[5] + 2 p[4] + 4 p[3] + 8 p[2])``  twiddle multiplier
9        ``256 * (p[1] & p[0])``                            trivial
10       none
=======  ================================================  =========================

Rotations with ``e = 0`` leave the value unchanged. The constant rotations use
the same C and S as the twiddle table, so a W16 rotation by ``e = 64 m`` uses
the entries for ``64 m``.

Accuracy
~~~~~~~~

The accuracy figures against a double-precision FFT are produced by
``model/accuracy.py`` and recorded in the runs table.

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

Candidate lists
---------------

Each half keeps at most ``CAND_PER_HALF`` peaks a chirp, in ascending ``f``. Both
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
candidate is never paired and never gives an LMS request from this mark.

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

Each match that marks is counted as an image pair. Requests are issued in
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
