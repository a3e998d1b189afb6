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
cycle ``S + LATENCY + Pb + z``. ``coef_valid`` is 1 on all 64 indices, zero
levels included, and 0 in every other cycle.

======================  ==================  ==================================
constant                8 to 12 lanes       7 lanes
======================  ==================  ==================================
``LATENCY``             106                 155, held in ``venc_quant``
block period ``P``      64 advance cycles   72 advance cycles
slots per transform MB  32                  37 and 36 in turn
======================  ==================  ==================================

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

Seven lanes
~~~~~~~~~~~

An MB needs 2,048 products, which take 292.6 cycles on 7 lanes. The line
store therefore gives transform MBs 37 and 36 slots in turn, four of 37 and
three of 36 in every seven (see the schedule of the line store). Seven MBs
then get 256 slots, which is exactly the 2,048 cycles that their 14,336
products need on 7 lanes. The lanes may never idle while work waits, and the
work of one MB runs on into the next.

The lanes run a frame of 64 cycles, 16 rounds of 4 cycles and 112 jobs. Job
``7R + l`` is taken by lane ``l`` in round ``R``. The frame holds seven
virtual slots, and slot ``v`` (0 to 6) holds jobs ``16v`` to ``16v + 15``:
the outputs ``u = 0`` to 7 of one row, then the outputs ``v = 0`` to 7 of one
column. A round therefore never holds two rows or two columns, and one
register set of each butterfly serves it. The rules are:

* Arriving words wait in a row queue of 7 rows. In the cycle before the
  first round of its slot, the row half takes the oldest row, or stays empty.
* In the cycle before the first round of its column half, the column half
  takes the next column of the finished block, or stays empty. The lanes do
  not load for an empty half.
* The 8 results of a half come from two rounds. Those of the first round are
  kept, and the row is written into the transpose buffer as the second
  round resolves, 11 cycles after its decision. The next slot may read a
  column of that block in the following cycle.
* A column of the block before always pairs with a row of the same or a
  higher index, so the one-block transpose buffer still works in place.
* Finished columns wait in a column queue of 5 columns and leave on a fixed
  schedule. Column ``u`` of block ``b`` is valid in advance cycle
  ``T + 117 + 8b + 9u``, where ``T`` is the cycle in which line 0 of the
  block arrived, that is ``S + 117 + 72b + 9u`` for an MB starting in ``S``.
* The frame stops at cycle 63 after a frame without work, and starts from
  there when a row arrives.

With columns 9 cycles apart and blocks 72 apart, the quantizer starts its
read of a block 36 cycles after its column 0, one of the two starts (36 and
37) at which no index is read before its column is written and no column of
the next block overwrites an index not yet read. An MB's coefficients span
3 x 72 + 64 = 280 cycles, fewer than the 288 of a short MB, so the entries
of both paths still reach the code FIFO in MB order and never meet.

The release delay of 117 cycles and the queue sizes are measured. In the
unit test of the transform (400 MBs for each of 20 seeds) a column was ready
8 to 30 cycles before its release, and at most 6 rows, 4 columns and 2
blocks waited. The lane runs of the bench gave the same margins. Assertions in the RTL stop a
simulation in which a queue overflows or a column is released before it is
computed. No proof bounds the backlog beyond these runs.

With every MB on the transform path the in-place rule of the line store
paces the input, one MB of writes for each MB read. Seven MBs (1,792
samples) take 2,048 cycles, so the input rate is exactly 0.875 samples per
cycle, above the 0.82 that the active lines of 720p50 need. The alternation
counts transform MBs across stripe and frame ends, and a stripe is exactly
80 MBs of words, so stripe and frame ends add no cycle. A stripe takes 2,925
or 2,926 slots. Only a start from idle differs, because the first stripe has
no reads to wait for. The bench's frame of 10 stripes with every MB on the
transform path, started from idle, measures:

==================  ===============  ====================
stripes             cycles           samples per cycle
==================  ===============  ====================
0                   20,479           1.000
1                   21,082           0.971
2 to 8              163,840          0.875 exactly
9, to its last      23,407           0.87495
whole frame         228,808          0.89507
==================  ===============  ====================

The 7-lane build is larger than the 8-lane one (44,199 against 39,923 cells
at synthesis), because the queues cost more than the lane they save.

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
in advance cycle ``T + 75 + 8u`` at 8 lanes and more, and ``T + 117 + 8b + 9u``
at 7 lanes, where ``b`` is the block code.

Reset and hold
~~~~~~~~~~~~~~

Reset empties both units. A word presented while ``advance`` is 0 is ignored,
and the source keeps it until ``advance`` returns. While ``advance`` is 0 no
register of either unit changes, and ``coef`` with ``coef_valid`` stay as
they are.
