Transform and quantizer
-----------------------

Every block of a transform MB is level shifted, transformed by a separable
8x8 integer DCT, quantized and sent in zigzag order. The transform
(``venc_dct``) computes the DCT with ``TRANSFORM_LANES`` multiplier lanes, and
the quantizer (``venc_quant``) divides each coefficient by its step through a
reciprocal and reorders the block. All arithmetic below is on integers, and
``>>`` is an arithmetic shift to the right, which rounds toward minus
infinity.

Level shift and butterfly
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is ``x[r][c]``, with line ``r`` (0 to 7 within the stripe) and
column ``c`` (0 is the leftmost sample of the block). Each sample is shifted
to ``x[r][c] - 128``. A vector ``a[0..7]`` of eight values enters a 1-D pass
through the even-odd butterfly:

* ``e[k] = a[k] + a[7-k]`` for k = 0 to 3;
* ``o[k] = a[k] - a[7-k]`` for k = 0 to 3.

Output ``u`` of the pass is a dot product of four terms,
``s[u] = sum over k of C[u][k] * e[k]`` for even ``u`` and
``sum over k of C[u][k] * o[k]`` for odd ``u``. ``C`` is the left half of the
8-point integer transform matrix of ITU-T H.265, section 8.6.4.2:

=====  =====  =====  =====  =====
u      k = 0  k = 1  k = 2  k = 3
=====  =====  =====  =====  =====
0      64     64     64     64
1      89     75     50     18
2      83     36     -36    -83
3      75     -18    -89    -50
4      64     -64    -64    64
5      50     -89    18     75
6      36     -83    83     -36
7      18     -50    75     -89
=====  =====  =====  =====  =====

Two passes
~~~~~~~~~~

The rows go first. For every line ``r``, ``a[k] = x[r][k] - 128`` and the row
result is ``y[r][u] = (s[u] + 8) >> 4``. The columns follow. For every
horizontal frequency ``u``, ``a[k] = y[k][u]`` and the coefficient is
``F[v][u] = (s[v] + 1024) >> 11``, with vertical frequency ``v``.

The rows of ``C`` have a norm close to ``64 * sqrt(8)``, so the two passes
carry a gain of about ``2^15``, and the shifts 4 and 11 remove it. ``F`` then
has the scale of the FDCT of ITU-T T.81, section A.3.3 (DC is the sum of the
shifted samples divided by 8). The widths below are exact bounds, and no
value is ever clamped or wraps.

======================  ======================  ======
value                   range                   bits
======================  ======================  ======
shifted sample          -128 to 127             8
row ``e``, ``o``        -256 to 255             9
row ``s``               -65536 to 65024         18
row result ``y``        -4096 to 4064           13
column ``e``, ``o``     -8192 to 8160           14
column ``s``            -2097152 to 2080768     23
coefficient ``F``       -1024 to 1016           12
======================  ======================  ======

``F[0][0]`` lies in -1024 to 1016 and every other coefficient in -952 to 952.

Quantizer
~~~~~~~~~

The step of frequency ``(v, u)`` comes from the stripe's quantizer scale
(the ``scale`` of the tag on the block's first word):

``Q[v][u] = min(max((T[v][u] * scale + 16) >> 5, 1), 255)``

``T`` is the luma table for Y0 and Y1 and the chroma table for Cb and Cr, as
given in ITU-T T.81, Annex K.1 (Tables K.1 and K.2). A scale of 32 gives the
tables unchanged. The tables are in natural order, row ``v`` and column ``u``:

==========================================  ==========================================
luma (Table K.1)                            chroma (Table K.2)
==========================================  ==========================================
16 11 10 16 24 40 51 61                     17 18 24 47 99 99 99 99
12 12 14 19 26 58 60 55                     18 21 26 66 99 99 99 99
14 13 16 24 40 57 69 56                     24 26 56 99 99 99 99 99
14 17 22 29 51 87 80 62                     47 66 99 99 99 99 99 99
18 22 37 56 68 109 103 77                   99 99 99 99 99 99 99 99
24 35 55 64 81 104 113 92                   99 99 99 99 99 99 99 99
49 64 78 87 103 121 120 101                 99 99 99 99 99 99 99 99
72 92 95 98 112 100 103 99                  99 99 99 99 99 99 99 99
==========================================  ==========================================

The division is a multiplication by a 17-bit reciprocal of the step:

* ``R(Q) = (65536 + (Q >> 1)) / Q``, with the integer quotient (65536 for
  Q = 1, 32768 for Q = 2, 257 for Q = 255);
* ``m = (|F| * R(Q) + 32768) >> 16``;
* the level is ``m`` for ``F >= 0`` and ``-m`` for ``F < 0``.

``|F|`` has 11 bits and the product at most 27. Because ``R(1) = 65536``, a
step of 1 returns ``F`` unchanged, and no larger step gives a larger
magnitude. The DC level therefore lies in -1024 to 1016 and every AC level in
-952 to 952, which fits the 12-bit ``level`` of ``coef_t``. No clamp is
needed in the quantizer, and the limits of the Huffman coder never act on
levels from this path.

Zigzag order and flags
~~~~~~~~~~~~~~~~~~~~~~

The 64 levels of a block leave in the zigzag order of ITU-T T.81, Figure A.6.
Index ``z`` takes frequency ``(v, u)`` from this table (row ``v``, column
``u``):

==  ==  ==  ==  ==  ==  ==  ==
 0   1   5   6  14  15  27  28
 2   4   7  13  16  26  29  42
 3   8  12  17  25  30  41  43
 9  11  18  24  31  40  44  53
10  19  23  32  39  45  52  54
20  22  33  38  46  51  55  60
21  34  37  47  50  56  59  61
35  36  48  49  57  58  62  63
==  ==  ==  ==  ==  ==  ==  ==

Each coefficient carries ``index = z`` and the block code of its words. Index
0 carries ``path_first`` and ``stripe_first`` of the block's word of line 0,
and index 63 carries ``stripe_last`` and ``frame_last`` of the block's word of
line 7. These flags are 0 on every other index.

Timing
~~~~~~

The transform takes the words of an MB in the order and timing of the path
timing table. Index ``z`` of block ``b`` (0 to 3) of an MB whose first word is
presented in advance cycle ``S`` is on ``coef`` with ``coef_valid`` in advance
cycle ``S + LATENCY + 64b + z``. ``coef_valid`` is 1 on all 64 indices, zero
levels included, and 0 in every other cycle.

==================  ======================================================
constant            value
==================  ======================================================
``LATENCY``         106, held in ``venc_quant``
period ``P``        64 advance cycles per block
slots per MB        32, so one MB can follow another without an empty slot
==================  ======================================================

The period and the latency are the same for 8 to 12 lanes. Builds with fewer
than 8 lanes stop at elaboration. Seven lanes need 73.1 cycles per block
against 64 cycles of input, so about four rows and a second zigzag block
would have to be buffered, which costs more than the lane that is saved.

A lane is one multiplier with a carry-save accumulator that resolves once per
coefficient, so it produces one ``s[u]`` every four cycles. It recodes the
coefficient into radix-4 Booth digits and adds their rows and the two
accumulator vectors in a carry-save tree, as in the computational unit of
"Flexible Datapath Synthesis Through Arithmetically Optimized Operation
Chaining", section 2. Only the resolve after the fourth product has a carry
chain. Each 8-cycle slot
holds the row that has just arrived and one column of the block before it,
which makes 16 dot products for two rounds of four cycles. Eight lanes are
therefore busy in every cycle of a full MB sequence. Lanes 8 and above take
the first column outputs in the first round and leave the second round
shorter. Lane operand registers load only with the data of a row or column in
flight, so the multipliers do not switch while the path carries no data.

The two units are joined by the column interface below. Every signal comes
from a register of ``venc_dct`` or from an OR of such registers.

=======================  =====  ==================================================
signal                   bits   meaning
=======================  =====  ==================================================
``column_coef``          8x12   ``F[v][u]`` of one column ``u`` in entry ``v``
``column_index``         3      ``u``
``column_valid``         1      the column is on the interface (one cycle)
``column_pending``       1      column work in flight, which opens the quantizer's gate
``column_block``         2      block code, valid with column 0
``column_scale``         8      quantizer scale, valid with column 0
``column_*_first``       2      ``path_first`` and ``stripe_first``, valid with column 0
``column_*_last``        2      ``stripe_last`` and ``frame_last``, valid with column 0
=======================  =====  ==================================================

Column ``u`` of a block whose line 0 arrived in advance cycle ``T`` is valid
in advance cycle ``T + 75 + 8u``.

Reset and hold
~~~~~~~~~~~~~~

Reset empties both units. A word presented while ``advance`` is 0 is ignored,
and the source keeps it until ``advance`` returns. While ``advance`` is 0 no
register of either unit changes, and ``coef`` with ``coef_valid`` stay as
they are.
