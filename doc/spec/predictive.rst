Predictive path
---------------

A predictive MB is coded sample by sample with the regular mode of ITU-T T.87
(JPEG-LS), Annex A, for 8-bit samples (MAXVAL 255) and the stripe's NEAR. Run
mode is never used. Y, Cb and Cr are separate planes, so a neighbour is always
a reconstructed sample of the same component. The path (``venc_predict`` and
``venc_golomb``) emits one entry per sample, 256 per MB, in the order given in
the MB codes section above.

Samples and neighbours
~~~~~~~~~~~~~~~~~~~~~~

Within its plane a sample has column ``x`` inside the MB (0 to ``W-1``, with
``W`` = 16 for luma and 8 for chroma) and line ``y`` (0 to 7). Its neighbours
are the reconstructed samples ``a`` (left, ``x-1`` on line ``y``), ``b``
(above, ``x`` on line ``y-1``), ``c`` (above left, ``x-1`` on line ``y-1``)
and ``d`` (above right, ``x+1`` on line ``y-1``). Line ``-1`` is the last line
of the stripe above, and column ``-1`` or ``W`` belongs to the MB on the left
or right.

A neighbour inside the MB is always available, except ``d`` on column ``W-1``
below line 0, because the MB on the right is coded after this one. Outside
the MB a neighbour is available only when the MB that holds it is masked:

============================  ===============================================
neighbour                     available when
============================  ===============================================
``a`` or ``c``, column -1,    MB ``m-1`` of the same stripe is masked
line 0 or below
``b``, ``c`` or ``d``,        MB ``m`` of the stripe above is masked
line -1, columns 0 to W-1
``c``, line -1, column -1     MB ``m-1`` of the stripe above is masked
``d``, line -1, column W      MB ``m+1`` of the stripe above is masked
============================  ===============================================

MBs outside the frame or the stripe count as not masked. A neighbour that is
not available is replaced by the first rule that applies:

===============================  ==========================================
condition                        replacement
===============================  ==========================================
``b`` and ``a`` not available    ``a = b = c = d = 128``
``b`` not available              ``b = c = d = a``
``a`` not available              ``a = b``, ``c = b``
``c`` not available              ``c = a``
===============================  ==========================================

Then ``d = b`` wherever ``d`` is still not available. When ``b`` is not
available, ``b``, ``c`` and ``d`` are the left sample itself, so the context
is always 0 and the predictor is ``a``.

Constants
~~~~~~~~~

Each stripe's NEAR sets the constants of all its samples.

====  ======  =====  ====  ====  ====  ====  =========  ========  =============
NEAR  step    RANGE  qbpp  T1    T2    T3    initial A  escape    error range
                                                        after
====  ======  =====  ====  ====  ====  ====  =========  ========  =============
0     1       256    8     3     7     21    4          23        -128 to 127
1     3       86     7     6     12    28    2          24        -43 to 42
2     5       52     6     9     17    35    2          25        -26 to 25
3     7       38     6     12    22    42    2          25        -19 to 18
====  ======  =====  ====  ====  ====  ====  =========  ========  =============

The step is ``2 NEAR + 1``, RANGE is ``(255 + 2 NEAR) / step + 1``, qbpp is the
smallest integer with ``2^qbpp >= RANGE``, and T1 to T3 are the default
thresholds of T.87, section C.2.4.1.1, for MAXVAL 255. LIMIT is 32 for every
NEAR, and the escape column is ``LIMIT - qbpp - 1``.

Context
~~~~~~~

Only the upper row sets the context. The gradients ``D1 = d - b`` and
``D2 = b - c`` are each quantized to ``Q`` from -4 to 4:

===========================  ====
gradient ``D``               ``Q``
===========================  ====
``D <= -T3``                 -4
``-T3 < D <= -T2``           -3
``-T2 < D <= -T1``           -2
``-T1 < D < -NEAR``          -1
``-NEAR <= D <= NEAR``       0
``NEAR < D < T1``            1
``T1 <= D < T2``             2
``T2 <= D < T3``             3
``D >= T3``                  4
===========================  ====

If ``Q1 < 0``, or ``Q1 = 0`` and ``Q2 < 0``, then ``SIGN = -1`` and both are
negated, otherwise ``SIGN = +1``. The context index is ``9 Q1 + Q2``, which
runs from 0 to 40, plus 41 for a Cb or Cr sample. Cb and Cr therefore share
contexts 41 to 81, and luma uses 0 to 40.

Coding of one sample
~~~~~~~~~~~~~~~~~~~~

With ``A``, ``B``, ``C`` and ``N`` the statistics of the context, sample
``Ix`` is coded as in T.87, sections A.4 to A.6:

1. Prediction. ``Px = min(a, b)`` if ``c >= max(a, b)``, ``max(a, b)`` if
   ``c <= min(a, b)``, and ``a + b - c`` otherwise. Then
   ``Px = Px + SIGN * C``, clamped to 0 to 255.
2. Error. ``E = SIGN * (Ix - Px)``. If ``E > 0`` then
   ``E = (E + NEAR) / step``, otherwise ``E = -((NEAR - E) / step)``. The
   divisions truncate.
3. Reconstruction. ``Rx = Px + SIGN * E * step``, clamped to 0 to 255. ``Rx``
   replaces the sample for every later neighbour.
4. Modulo reduction. If ``E < 0``, ``E = E + RANGE``. Then if
   ``E >= (RANGE + 1) / 2``, ``E = E - RANGE``. ``E`` is then in the error
   range of the table above.
5. Golomb parameter. ``k`` is the smallest integer with ``N * 2^k >= A``.
6. Mapping. If ``NEAR = 0``, ``k = 0`` and ``2 B <= -N``, then
   ``M = 2 E + 1`` for ``E >= 0`` and ``M = -2 (E + 1)`` otherwise. In every
   other case ``M = 2 E`` for ``E >= 0`` and ``M = -2 E - 1`` otherwise.
7. Code. If ``M >> k`` is less than the escape value of the table, the code
   is ``M >> k`` zeros, a one, and the ``k`` low bits of ``M``. Otherwise it
   is escape-value zeros, a one, and ``M - 1`` in qbpp bits, 32 bits in all.
   No code is longer than 32 bits.
8. Update. ``B = B + E * step`` and ``A = A + |E|``. If ``N`` is 32, ``A``,
   ``B`` and ``N`` are halved, with ``A >> 1``, ``N >> 1`` and ``B >> 1``
   rounding toward minus infinity. Then ``N = N + 1``.
9. Bias. If ``B <= -N``: ``B = B + N``, ``C = C - 1`` unless ``C`` is -128,
   and ``B = -N + 1`` if still ``B <= -N``. Else if ``B > 0``: ``B = B - N``,
   ``C = C + 1`` unless ``C`` is 127, and ``B = 0`` if still ``B > 0``.

Steps 5 and 6 use the statistics before the update. After step 9, ``A`` is at
most 8191, ``B`` is from -31 to 0, ``C`` from -128 to 127 and ``N`` from 1 to
32.

Statistics restart at the first sample of every stripe that the path codes.
Each of the 82 contexts then starts from the initial ``A`` of the stripe's
NEAR, ``B = 0``, ``C = 0`` and ``N = 1``. The stripe's NEAR is taken from the
tag of the first word of each MB.

Entries
~~~~~~~

Each sample gives one entry, with the code right-aligned in ``bits`` and its
length (1 to 32) in ``length``. The first entry of an MB carries
``stripe_first`` of the MB's first word, and the last entry carries
``stripe_last`` and ``frame_last`` of the MB's last word. Other flags are 0.
Sample ``s`` of an MB whose first word is presented in advance cycle ``S'``
leaves ``venc_golomb`` in advance cycle ``S' + LAT_PREDICT + s``, with
``LAT_PREDICT`` = 32.

Memories
~~~~~~~~

REC holds the last reconstructed line of the stripe above. Word ``4m + b``
holds line 7 of block ``b`` (Y0, Y1, Cb, Cr) of MB ``m``, with sample ``i`` of
the block in bits ``[8i+7:8i]``. Words 320 to 511 are not used. A predictive MB
reads words ``4m`` to ``4m+3`` when the MB above is masked, and the first
sample of words ``4(m+1)``, ``4(m+1)+2`` and ``4(m+1)+3`` when the MB above
right is masked. It writes its own line 7 to words ``4m`` to ``4m+3``. The
above-left sample comes from a register that kept the last column of the
previous MB's row above, since that MB has already written its own line 7 to
REC by then.

Counted in advance cycles from the MB's first word, the reads fall on cycles
2, 6, 8 and 10 (own words) and 14, 16 and 18 (words of MB ``m+1``), and the
line 7 writes on cycles 275, 283, 284 and 285. MB starts are a whole number of
8-cycle slots apart, so a read and a write never meet in one cycle.

CTX holds one word per context, at the context index:

===========  =========================================
bits         field
===========  =========================================
``[12:0]``   ``A``
``[18:13]``  ``B``, two's complement
``[26:19]``  ``C``, two's complement
``[31:27]``  ``N - 1``
===========  =========================================

A valid bit per context, cleared at each restart, stands for the initial
values, so CTX itself is never cleared. Consecutive samples of one component
class can share a context two cycles apart, while a CTX write reaches the
memory four cycles after the sample's prediction. The statistics read for a
sample are therefore replaced by those of every update still in flight to the
same context, and ``C`` of the nearest such sample is resolved one stage late
by choosing among predictions made for ``C - 1``, ``C`` and ``C + 1``.
