Entropy coding and output
-------------------------

The transform path ends in the Huffman coder (``venc_huffman``), which turns
each quantized block into code entries. Entries of both paths go through one
code FIFO into the bit packer (``venc_packer``), which adds the stripe headers
and the padding and writes 64-bit words into the rate buffer
(``venc_ratebuf``). The rate buffer holds them in RBUF and sends them as
32-bit words on the stream port. The rate controller (``venc_ratectl``) sets
NEAR and the quantizer scale of each stripe from the RBUF level and from an
estimate of the stripe's bits.

An entry is one code of up to 64 bits (``entry_t``). Its code is right-aligned
in ``bits`` and its first bit is ``bits[length-1]``. Every bit of ``bits``
above ``length`` is ignored by the packer.

Huffman coder
~~~~~~~~~~~~~

The coder takes the 64 quantized levels of a block in zigzag order, index 0
(DC) first, and codes them as in baseline sequential JPEG (ITU-T T.81, Annex
F.1.2). Blocks Y0 and Y1 use the luma tables and blocks Cb and Cr the chroma
tables. It emits at most one entry per coefficient:

* index 0: the DC entry, always;
* index 1 to 63, level not zero: one AC entry;
* index 63, level zero: the end-of-block (EOB) code as the entry;
* any other zero level: no entry.

Levels are limited before coding, so that every code exists in the tables:

==========  ===============================
index       level coded
==========  ===============================
0           DC level clamped to -1024..1023
1 to 63     AC level clamped to -1023..1023
==========  ===============================

**DC.** There is one predictor for each component (Y for Y0 and Y1, Cb, Cr).
The DC difference is the clamped DC level minus the predictor of the block's
component, and the predictor then takes the clamped DC level. All three
predictors are set to 0 before coding a block whose coefficient 0 carries
``path_first``, so the first block of every stripe on this path is coded
against 0. The difference lies in -2047..2047 and its size category SSSS is at
most 11.

**AC.** R counts the zero levels since the last nonzero AC level of the block
(or since index 1). A nonzero level with value v is coded as ``floor(R/16)``
ZRL codes (symbol ``0xF0``), then the code of symbol ``16*(R mod 16) + SSSS``,
then the SSSS magnitude bits of v. R then restarts at 0. A zero level at index
63 is coded as the EOB code (symbol ``0x00``) whatever R is. A nonzero level
at index 63 is coded like any other and no EOB follows.

**Size and magnitude bits.** SSSS is the number of bits of ``|v|`` (0 for
v = 0). The magnitude bits are the low SSSS bits of v for v > 0 and of v - 1
for v < 0 (T.81, F.1.2.1). A DC difference of 0 has the category code alone.

The entry of a coefficient carries all its codes joined in sending order, so
``length`` is the sum of the code and magnitude lengths. The longest entry is
59 bits (three luma ZRL codes of 11 bits, a 16-bit run/size code and 10
magnitude bits, after 62 zero levels).

**Flags.** ``stripe_first`` of coefficient 0 goes onto the DC entry.
``stripe_last`` and ``frame_last`` of coefficient 63 go onto the entry of
index 63, which always exists.

**Timing.** The coder is a lock-step pipeline of ``LATENCY`` = 6 register
stages. The entry of a coefficient presented in advance cycle t is on
``entry`` with ``entry_valid`` in advance cycle t + 6. Its registers load only
when ``advance`` is 1, so while ``advance`` is 0 the same entry stays on the
output, and the packer takes an entry only in a cycle where ``advance`` is 1.

Huffman tables
~~~~~~~~~~~~~~

The tables are those of T.81, Annex K.3 (Tables K.3 to K.6). They are given
here in the form of Annex C, as the number of codes of each length from 1 to
16 bits (BITS) and the symbols in order of increasing code length (HUFFVAL).
Codes are assigned by the procedure of Annex C.2: the first code of length 1 is
0, each further code of the same length is the previous one plus 1, and moving
to the next length appends a zero bit to the code that would come next.

==========  ===============================================================
table       BITS, lengths 1 to 16
==========  ===============================================================
DC luma     0 1 5 1 1 1 1 1 1 0 0 0 0 0 0 0
DC chroma   0 3 1 1 1 1 1 1 1 1 1 0 0 0 0 0
AC luma     0 2 1 3 3 2 4 3 5 5 4 4 0 0 1 125
AC chroma   0 2 1 2 4 4 3 4 7 5 4 4 0 1 2 119
==========  ===============================================================

Both DC tables have the symbols 0 to 11 in increasing order. The AC symbols
(``16*run + size``, hexadecimal) are:

AC luma::

  01 02 03 00 04 11 05 12 21 31 41 06 13 51 61 07
  22 71 14 32 81 91 a1 08 23 42 b1 c1 15 52 d1 f0
  24 33 62 72 82 09 0a 16 17 18 19 1a 25 26 27 28
  29 2a 34 35 36 37 38 39 3a 43 44 45 46 47 48 49
  4a 53 54 55 56 57 58 59 5a 63 64 65 66 67 68 69
  6a 73 74 75 76 77 78 79 7a 83 84 85 86 87 88 89
  8a 92 93 94 95 96 97 98 99 9a a2 a3 a4 a5 a6 a7
  a8 a9 aa b2 b3 b4 b5 b6 b7 b8 b9 ba c2 c3 c4 c5
  c6 c7 c8 c9 ca d2 d3 d4 d5 d6 d7 d8 d9 da e1 e2
  e3 e4 e5 e6 e7 e8 e9 ea f1 f2 f3 f4 f5 f6 f7 f8
  f9 fa

AC chroma::

  00 01 02 03 11 04 05 21 31 06 12 41 51 07 61 71
  13 22 32 81 08 14 42 91 a1 b1 c1 09 23 33 52 f0
  15 62 72 d1 0a 16 24 34 e1 25 f1 17 18 19 1a 26
  27 28 29 2a 35 36 37 38 39 3a 43 44 45 46 47 48
  49 4a 53 54 55 56 57 58 59 5a 63 64 65 66 67 68
  69 6a 73 74 75 76 77 78 79 7a 82 83 84 85 86 87
  88 89 8a 92 93 94 95 96 97 98 99 9a a2 a3 a4 a5
  a6 a7 a8 a9 aa b2 b3 b4 b5 b6 b7 b8 b9 ba c2 c3
  c4 c5 c6 c7 c8 c9 ca d2 d3 d4 d5 d6 d7 d8 d9 da
  e2 e3 e4 e5 e6 e7 e8 e9 ea f2 f3 f4 f5 f6 f7 f8
  f9 fa

A few codes to check a table against:

=============  ====================  ====================
symbol         luma                  chroma
=============  ====================  ====================
DC size 0      ``00``                ``00``
DC size 11     ``111111110``         ``11111111110``
AC EOB         ``1010``              ``00``
AC ZRL         ``11111111001``       ``1111111010``
AC 0/1         ``00``                ``01``
AC 15/10       ``1111111111111110``  ``1111111111111110``
=============  ====================  ====================

Bit packer
~~~~~~~~~~

The packer writes the entries of a stripe into 64-bit words, first bit in bit
63, in the order they are taken. An entry is taken from the transform input or
the predictive input in a cycle where ``advance`` is 1 and the input's valid is
1. The two inputs never both carry an entry in that cycle.

**Stripe header.** Before the entry that carries ``stripe_first``, the packer
sends the 128-bit stripe header of the output stream format as two whole words.
Its values are taken from ``hdr_tag``, ``hdr_level`` and ``hdr_mask`` in the
cycle in which that entry is taken.

============  =====================================================
header bits   source
============  =====================================================
127 to 120    ``8'hA5``
119 to 113    ``hdr_tag.stripe``
112           ``hdr_tag.last``
111 to 110    ``hdr_tag.near``
109 to 104    zero
103 to 96     ``hdr_tag.scale``
95 to 64      ``hdr_mask[31:0]`` (mask word 1)
63 to 32      ``hdr_mask[63:32]`` (mask word 2)
31 to 26      zero
25 to 16      ``hdr_level``
15 to 0       ``hdr_mask[79:64]`` (mask word 3)
============  =====================================================

**Padding and stripe end.** After the entry that carries ``stripe_last`` the
packer fills the open word with zeros and sends it. A header therefore always
starts a word. With the last word of the stripe it pulses ``stripe_done`` and
reports the stripe.

================  ============================================================
output            value
================  ============================================================
``stripe_bits``   64 times the number of words of the stripe, header and
                  padding included
``stripe_index``  ``hdr_tag.stripe`` of the stripe's header
``stripe_last``   ``hdr_tag.last`` of the stripe's header
================  ============================================================

A stripe holds at most 655,360 bits of codes (20,480 predictive entries of 32
bits) or 531,200 (320 transform blocks of 1,660 bits), so ``stripe_bits``
always fits its 20 bits.
``pack_frame_last`` is 1 on the last word of the stripe whose last entry
carries ``frame_last``.

**Code FIFO.** Entries enter a FIFO of 5 entries. The merge takes one entry a
cycle from it and sends at most one word a cycle. It takes no entry in the
cycle that sends header word 0, nor in the cycle that sends a padding word
after the stripe's last entry has overflowed the open word. In the cycle that
sends header word 1 it takes the stripe's first entry, unless that entry is 64
bits long or also the stripe's last. A stripe boundary thus stops the merge
for one to three cycles.

**Hold.** ``advance`` is the inverse of the hold register, which loads

    hold = rbuf_almost_full | (next FIFO count >= 3) | test_stop

in the last cycle of every slot (``slot_end`` from the line store, phase 7, in
a cycle that the line store's root gate passes)
and keeps its value through the next slot. The next FIFO count is the number
of entries held after the cycle's take and pop. The paths deliver at most one
entry per cycle, and the merge takes one entry per cycle except in at most
three cycles of a stripe boundary (a padding word, header word 0, and header
word 1 ahead of a first entry of 64 bits), so the count grows by at most 3 in
a slot that runs. A slot therefore starts with at most 2 entries and ends with
at most 5, which is the FIFO's size. With 4 entries the high level would be 2,
and a stripe header that falls on a slot end would then hold a slot. At 7
transform lanes the reads set the input's pace, so every held slot would cost
8 cycles of input. In a run of stripes that carry an entry every cycle, the
FIFO fills over a few stripe boundaries and then holds one slot, which the
read-ahead absorbs without stopping the input.

Rate buffer
~~~~~~~~~~~

RBUF is a circular buffer of 512 words of 64 bits with one port. Every word
from the packer is written in the cycle after ``pack_valid``, at the write
pointer. A read is issued only in a cycle without a write, so writes are never
delayed or lost. Reads run ahead of the stream port into a landing register of
one word, which is sent as two 32-bit words, bits 63 to 32 first.

``level`` is the number of words written and not yet read from RBUF. Words
already read and waiting in the landing register or the output stages are not
counted. ``out_eof`` is 1 on the second 32-bit half of a word that the packer
marked with ``pack_frame_last``. The buffer keeps the address of each such
word, up to 3 of them.

**Almost full.** ``almost_full`` is a register loaded from the next level, so
it is 1 exactly while ``level`` is 488 or more, or while 2 or more frame ends
are waiting in RBUF. The margin of 24 words is sized from the worst case of
what the packer can still write once ``almost_full`` has risen. The hold
loads only in a slot's last cycle, so the paths can run up to 7 cycles longer
than with a hold loaded in every cycle, and each of these cycles can deliver
one entry of at most 64 bits:

=======================================================  ======
source                                                   words
=======================================================  ======
packer output register                                   1
code FIFO, 5 entries of at most 64 bits                  5
the entry taken in the cycle before the hold could rise  1
up to 7 more entries until the slot ends                 7
open word of the merge register, with its padding        1
stripe header, if a stripe begins among these entries    2
total                                                    17
=======================================================  ======

The level can therefore reach 505 at most, which leaves 7 words of RBUF
unused. A stripe has at least 22 words, so at most one frame end is among these
17 words and at most 3 frame ends are ever waiting.

**Stream port.** ``out_valid``, ``out_eof`` and ``out_data`` come straight
from flops. ``out_ready`` loads those flops and one skid register, and the
stages before them see only the registered state of the skid register. With
``out_ready`` held at 1 and data in RBUF the port sends one word every cycle
while the packer writes nothing. Each packer write can delay a read by a cycle
and leave the port one cycle without a word.

Rate controller
~~~~~~~~~~~~~~~

The controller decides the tag of stripe k at the stripe's first read, from
the RBUF level at that moment and from an estimate of the bits of each group
of 8 MBs of the stripe. The estimate comes from the activity measure of the
intake (line store section, Activity measure), so it is known once lines 0 to
6 of the stripe are in. The reads are paced to the writer, so codes leave the
paths at the input's pace and the link drains RBUF while the stripe's codes
arrive. The rule bounds the estimated level at every group boundary, not only
at the stripe's end.

**Activity class.** For each group ``g`` and path the class is the number of
thresholds ``t`` in 1, 2, 4, 8, 16, 32, 64 and 128 for which the activity sum
``S`` reaches ``t`` times the sample count:

    class = number of k in 0 to 7 with S >= (224 n) << k

where ``n`` is the number of the group's MBs on the path. A path with no MB
in the group has class 8, which does not matter because it counts 0 MBs.

**Estimate.** The estimated bits of group ``g`` at level ``L`` (0 to 3) are

    E_g(L) = q (n_p C_p[L][c_p] + n_t C_t[L][c_t])

where ``n_p`` and ``n_t = 8 - n_p`` are the group's predictive and transform
MBs, ``c_p`` and ``c_t`` their classes, ``C_p`` and ``C_t`` the cost
tables below, in 1/16 bit per sample, and ``q`` the stripe's feedback factor
in sixteenths (16 to 127, feedback below). ``16 C`` is then the bits of one MB
of 256 samples, and with ``q = 16`` the estimate is the tables' alone. The
tables hold for the reset values of NEAR_BASE, SCALE_BASE and SCALE_STEP,
where level L gives NEAR ``min(3, L)`` and scale ``32 + 16 L``.

==========  ====================================================
table       classes 0 to 8
==========  ====================================================
C_p, L = 0  52 71 88 99 112 124 134 142 142
C_p, L = 1  46 49 63 74 86 98 108 117 117
C_p, L = 2  42 42 52 62 74 86 96 103 103
C_p, L = 3  39 39 46 54 65 77 89 95 95
C_t, L = 0  3 6 8 8 31 33 40 49 49
C_t, L = 1  2 5 6 6 24 26 30 39 39
C_t, L = 2  2 4 5 5 21 23 23 32 32
C_t, L = 3  2 4 5 5 18 20 20 27 27
==========  ====================================================

The tables come from the model's bits of every MB of the test pictures,
coded whole on each path at levels 0 to 3 and sorted by the class of each
MB's own activity. The pictures are the seven kinds (flat, gradient, noise,
edges, checker, tissue and steep ramps) and grain, which is uniform noise on a
flat picture at 23 amplitudes from 2 to 128, with half the amplitude on
chroma, two stripes each. An entry is the average of the seven kinds in its
class, or the average of any one picture with at least 8 MBs in the class
where that is larger. Grain costs more than any other content of the same
activity on the predictive path, and an average over mixed pictures would
underestimate a stripe of it by more than RBUF can absorb. Each row is then
made non-decreasing over the classes, so that an unseen picture with more
activity is never estimated cheaper.

The class comes from lines 0 to 6. On the predictive path the lines that it
does not see are therefore estimated at the costliest class, the row's last
entry ``c_8``: line 7, and line 0, which is predicted from line 7 of the
stripe before. The entry is

    C_p[L][c] = ceil((6 c_c + 2 c_8) / 8)

where ``c_c`` is the class's own cost from the pictures. Detail on line 7
costs the transform path little once quantized, so its entries are the
classes' own costs. The run that produces the tables, and prints both, is
``make rate-tables``.

**Feedback.** The activity measure does not see detail that changes only
from line to line, and the tables can err on content unlike the pictures. The
RBUF level at the decisions does see it, so the controller compares each
stripe's real bits with its estimate and scales the next estimates by the
ratio. At the decision of stripe ``k`` the controller keeps

- ``F_k``, the RBUF level in words that the decision used (``hdr_level``);
- ``U_k``, the sum of ``n_p C_p[L][c_p] + n_t C_t[L][c_t]`` over the ten
  groups at ``L = min(3, L_k)``, where ``L_k`` is the level chosen, so that
  ``16 U_k`` is the stripe's estimate at its own level with ``q = 16``.

Between the decisions of stripes ``k-1`` and ``k`` the paths write the codes
of stripe ``k-1`` into RBUF, and while RBUF holds words the link drains about
RATE_DRAIN bits. Where the level rose, ``F_k > F_(k-1)``, the stripe's real
bits were thus about

    R = 64 (F_k - F_(k-1)) + RATE_DRAIN

and the observed factor is ``obs = min(127, ceil(R / U_(k-1)))``, the smallest
number of sixteenths that brings the estimate up to ``R``. Where the level did
not rise, ``obs = 0``: RBUF may have run empty, the link then drained less
than RATE_DRAIN and ``R`` would overstate the stripe, which in any case cost
no more than the link took. At the decision of a frame's first stripe
(``mask_first``) there is no stripe before it in the frame, and ``obs = 0``
too. The factor of the next stripe is then

    q_(k+1) = max(obs, q_k - 1, 16)

and the first stripe of a frame uses ``q = 16``, the tables' own estimate.
The factor thus falls by 1/16 a stripe towards what the stripes show. A rise
that follows an empty RBUF, and a link slower than RATE_DRAIN, both count as
cost, which errs on the safe side. The feedback is the same with FORCE_NEAR
or FORCE_SCALE set. Every input of the rule is in the stream: the levels in
the headers, the mask words and the pictures.

**Rule.** With ``D = floor(RATE_DRAIN / 10)``, the link's drain during the
reads of one group, the running excess at group boundary ``g`` is

    P_g(L) = sum over h = 0 to g of (E_h(L) - D)

and the peak is ``peak(L)``, the largest of ``P_0(L)`` to ``P_9(L)``. RBUF
cannot fall below empty, so the drain of cheap groups is lost to costly groups
after them once RBUF has run empty. The rise ``rise(L)`` is therefore the
largest ``P_g(L) - P_h(L)`` over ``h < g``, with ``P_-1(L) = 0``, which is the
level that group ``g`` leaves when RBUF was empty after group ``h``. The
chosen level is the smallest L in 0 to 3 for which

    F + peak(L) <= RATE_TARGET   and   rise(L) <= RATE_TARGET

where ``F`` is 64 times ``level``, the RBUF level in words, in the cycle
before the decision cycle that starts MB 0 of the stripe. Where no level
fits, L is 4. The tag is

====================  =====================================================
value                 rule
====================  =====================================================
NEAR                  NEAR_BASE if FORCE_NEAR, else min(3, NEAR_BASE + L)
scale                 SCALE_BASE if FORCE_SCALE, else
                      min(255, SCALE_BASE + L x SCALE_STEP), and 1 where
                      this gives 0
``hdr_level``         the level F / 64 used
====================  =====================================================

With a RATE_TARGET of 0 and an empty RBUF a stripe gets level 4 unless the
estimate of every group is at most the drain. 0xFFFFF gives level 0
wherever ``q`` is at most 92, because E_g(L) is at most 1,136 q. Level 4 needs no estimate.

**Sequence.** The intake adds each pixel's differences to its sums in the
cycle after it packs the pixel, and pulses ``measure_done`` two cycles after
it has packed the last pixel of line 6 of a stripe. The controller then computes D
with a divider that takes 4 quotient bits per cycle, and runs through the
levels 0 to 3 and, within each, the groups 0 to 9, one group per cycle, with
a pipeline of five stages (the group's sums and mask bits from the intake,
class and MB counts, estimate, running excess, peak and rise). Level 4 needs no pass, since it is taken wherever levels 0 to 3 do
not fit. At the end of each level it stores

    limit(L) = floor((RATE_TARGET - peak(L)) / 64)

limited to -1 to 1023, or -1 where ``rise(L)`` exceeds RATE_TARGET. From
then on the controller compares ``level`` with the four limits (``level <= limit(L)``) in every cycle and registers the
chosen level with ``level``, which keeps the RBUF level off the path into the
line store's tag. ``rate_ready`` rises one cycle later, 49 cycles after
``measure_done``. The sequencer starts MB 0 of the stripe only with
``rate_ready`` at 1, and ``rate_ready`` falls with ``mask_take`` of that
stripe. In the bench's workload run, at full load, MB 0 could start 54 to 70
cycles after ``measure_done``, so the decision (49 cycles) added no empty slot there.
Where it adds one, the slot comes out of the read-ahead.

The controller registers the level and the choice in every cycle while the
limits are ready, also in the decision cycle itself, in which RBUF may take a
write or give a read. It therefore keeps a copy one cycle older, which in the
cycle after the decision cycle (``mask_take``) holds the level and the choice
that the line store took. There the feedback of the next stripe starts, from
that copy, so ``F_k`` is the header's level and ``U_k`` is taken at the level
of the header's tag. A divider that takes one quotient bit per cycle gives
``obs``, and ``q`` is stored 8 cycles later. The next ``measure_done`` comes
a stripe later. The sums of the level passes without the factor give ``U``
of each level.

The controller's root gate opens in the cycle before ``measure_done``, from
the intake's registered end of line 6, and stays open through the sequence
and while ``rate_ready`` is 1. It closes once MB 0 of the stripe has started
and the feedback is stored.

The sums are read from the intake during line 7, in which they do not change.
The intake keeps them as two queues of 10 sums each, one per path, that turn
by one place at every group end of lines 0 to 6, so that only the head is
added to. After line 6 group 0 is at the head again, and the controller
selects group ``g`` with ``measure_group``.

Configuration values are taken as follows: RATE_DRAIN and RATE_TARGET during
the sequence, RATE_DRAIN once more for the feedback in the cycle after the
decision cycle, and the base values, steps and force bits in the decision
cycle.

**Target.** The default of RATE_TARGET keeps the real level below the
almost-full level, so that the hold and the read-ahead are left for content beyond
the operating limit:

==================================================================  ======
term                                                                words
==================================================================  ======
RBUF below the almost-full level                                    488
codes of stripe k-1 still in the paths at the decision (a)          -24
largest excess of the real level over the rule's bound (b)          -192
link drain during active lines below RATE_DRAIN / 10 at 720p50 (c)  -36
stripe header and padding, not in the estimate                      -3
RATE_TARGET, 233 words                                              14,912 bits
==================================================================  ======

(a) MB 79 of stripe k-1 starts at least 32 slots before MB 0 of stripe k, and
its last entry leaves ``LAT_TRANSFORM`` + 255 cycles after its start. At most
117 entries come after the decision, with 4 in the code FIFO and the open
word. At the largest table cost of 8.875 bits per sample that is 1,139 bits,
and 1,536 are allowed.

(b) The rule bounds ``F + peak(L)`` and ``rise(L)``, and the real level
peaks at ``F`` plus the real peak, or at the real rise where RBUF ran empty.
The error run below finds at most 10,166 bits of the real over the estimated
one, and 12,288 are kept.

(c) At 720p50 the link drains 53,333 bits in the 213.3 us of a stripe's input
against RATE_DRAIN = 55,555, which is 2,222 bits a stripe, taken as 2,304.

RATE_DRAIN must be the link's bits in the time that the input takes for one
stripe, including its share of the blanking. The default, 55,555, is 250 Mb/s
at 720p50. The last stripe of a frame is read without the read-ahead, so its codes
come faster than the rule assumes. RBUF can then reach almost-full and hold
the reads, which costs the input nothing, since no pixel arrives until the
next frame.

**Estimate error.** The run ``make rate-error`` codes the test pictures of
the testbench with the model at levels 0 to 3, each picture as a frame of its
own with the feedback applied as the rule applies it, and compares E_g(L)
with the real bits of each group and stripe. The real bits of a stripe stand
in for the change of RBUF, since the run keeps no RBUF level. The pictures
are:

- mixed with half the MBs masked, tissue with the central mask, a noise
  stripe before mixed content, the four-stripe noise, flat and gradient frame
  of ``stripe_ends``, the gradient, edges and steep-ramp pictures of
  ``masks``, and four stripes of the link case's grain at amplitudes 16, 27,
  38 and 49;
- content whose cost the activity measure does not see, four stripes each,
  on each path: the smooth waves of the bench's ``line7`` case with grain of
  amplitude 2 on lines 0 to 6 and 12, 24 or 48 on line 7, and flat lines at
  random levels.

=================================================================  ===========
figure (2,280 groups, 228 stripes)                                 value
=================================================================  ===========
mean error per group (estimate minus real, relative)               +77.3%
standard deviation per group                                       101.1%
largest error of one group                                         645.6%
mean error per stripe                                              +67.1%
largest error of one stripe                                        357.5%
largest running excess of real over estimated bits                 19,848 bits
largest excess of the real level over the rule's bound             10,166 bits
=================================================================  ===========

The estimate errs mostly on the safe side, which costs some levels but no
input time. The largest running excess is the flat lines on the transform
path in the second stripe at level 0, whose 23,688 bits stay far below the
drain. The
largest excess over the bound is the line-7 grain of amplitude 48 at level 0
in the second stripe, whose line 0 is predicted from the grain of the first
stripe's line 7. The real level can therefore exceed the bound by less than
the 192 words that the target leaves for it, which ``make check-rate`` holds.
Each picture is run as a frame of its own from ``q = 16``, so its first
stripes are those of content that starts anywhere in a frame.

**Operating limit.** At 720p50 the link carries 2.60 bits per sample during a
stripe's input (53,333 bits for 20,480 samples). Content that needs more than
that at level 4 raises RBUF by the excess. RBUF absorbs what the target
leaves below almost-full, and the hold then stops the reads while the input
goes on for the read-ahead of about 280 writer words (23 us at 720p50). After that
the input stalls for as long as the excess takes on the link, and STALL_COUNT
counts every refused pixel cycle, whatever the cause.

Reset
~~~~~

``rst_n`` clears every register of these units: the DC predictors, the code
FIFO, the merge register and header state, RBUF's pointers and level (its
contents are not cleared and are never read before being written), the output
stages and the rate controller's limits and ``rate_ready``. ``advance`` is 1
after reset, and the hold first loads in the last cycle of the first slot.
``out_valid`` is 0 until a word has been written after reset.
