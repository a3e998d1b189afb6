Entropy coding and output
-------------------------

The transform path ends in the Huffman coder (``venc_huffman``), which turns
each quantized block into code entries. Entries of both paths go through one
code FIFO into the bit packer (``venc_packer``), which adds the stripe headers
and the padding and writes 64-bit words into the rate buffer
(``venc_ratebuf``). The rate buffer holds them in RBUF and sends them as
32-bit words on the stream port. The rate controller (``venc_ratectl``) counts
the bits of each finished stripe and sets NEAR and the quantizer scale of later
stripes.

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
Its values are taken from ``hdr_tag`` and ``hdr_mask`` in the cycle in which
that entry is taken.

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
31 to 16      zero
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

**Code FIFO.** Entries enter a FIFO of 4 entries. The merge takes one entry a
cycle from it and sends at most one word a cycle. It takes no entry in the
cycle that sends header word 0, nor in the cycle that sends a padding word
after the stripe's last entry has overflowed the open word. In the cycle that
sends header word 1 it takes the stripe's first entry, unless that entry is 64
bits long or also the stripe's last. A stripe boundary thus stops the merge
for one or two cycles.

**Hold.** ``advance`` is the inverse of the hold register, which loads

    hold = rbuf_almost_full | (FIFO count >= 3) | test_stop

every cycle, where the FIFO count is the number of entries held. Because
``advance`` follows the FIFO count one cycle late, at most one entry more
arrives after the count reaches 3, so the FIFO never holds more than 4. In a
run of stripes that carry an entry every cycle, the FIFO gains one or two
entries at each stripe boundary, and the hold costs one or two input cycles per
stripe once it has filled.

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
it is 1 exactly while ``level`` is 496 or more, or while 2 or more frame ends
are waiting in RBUF. We sized
the margin of 16 words from the worst case of what the packer can still write
once ``almost_full`` has risen:

=======================================================  ======
source                                                   words
=======================================================  ======
packer output register                                   1
code FIFO, 4 entries of at most 64 bits                  4
the entry taken in the cycle before the hold rises       1
open word of the merge register, with its padding        1
stripe header, if a stripe begins among these entries    2
total                                                    9
=======================================================  ======

The level can therefore reach 505 at most, which leaves 7 words of RBUF
unused. A stripe has at least 22 words, so at most one frame end is among these
9 words and at most 3 frame ends are ever waiting.

**Stream port.** ``out_valid``, ``out_eof`` and ``out_data`` come straight
from flops. ``out_ready`` loads those flops and one skid register, and the
stages before them see only the registered state of the skid register. With
``out_ready`` held at 1 and data in RBUF the port sends one word every cycle.

Rate controller
~~~~~~~~~~~~~~~

The controller keeps a virtual buffer V that counts the stream's bits against
a drain of ``RATE_DRAIN`` bits per stripe (default 55,555, which is 250 Mb/s
over one stripe of 720p50). With the ``stripe_done`` of stripe j it computes

    V = max(0, V + bits_j - RATE_DRAIN)

where V is taken as 0 before stripe 0 of every frame (that is, when
``stripe_index`` is 0). V is at most 90 x (2^20 - 1), which fits 27 bits. From
this V the settings of stripe j+2 are decided:

====================  =====================================================
value                 rule
====================  =====================================================
level L               the number of k in 1 to 4 with V >= k x RATE_LEVEL
NEAR                  min(3, NEAR_BASE + L)
scale                 min(255, SCALE_BASE + L x SCALE_STEP)
====================  =====================================================

A ``RATE_LEVEL`` of 0 therefore gives L = 4. Stripes 0 and 1 of every frame
use NEAR_BASE and SCALE_BASE. ``FORCE_NEAR`` replaces the NEAR of every stripe
with NEAR_BASE and ``FORCE_SCALE`` the scale with SCALE_BASE. A scale of 0,
after all these rules, is sent as 1. The physical RBUF level plays no part, so
the stream depends only on the video and the registers.

The calculation runs in five single-cycle steps after ``stripe_done`` and keeps
the decisions of two stripes, one for even and one for odd stripe indices.
``tag_near`` and ``tag_scale`` are decoded from ``tag_stripe`` and the stored
decisions without a register. The force bits and base values act on these outputs
directly, so a register write takes effect at the next stripe that the line
store starts. The decision for stripe j+2 is ready 5 cycles after the
``stripe_done`` of stripe j, well before the line store starts stripe j+2.

The rule reacts two stripes late. When masked content changes suddenly from
flat to detailed, the stream can exceed the link over two stripes before the
settings follow. RBUF then fills and its almost-full hold stalls the input.
Bounding the rate in that case is an open item.

Reset
~~~~~

``rst_n`` clears every register of these units: the DC predictors, the code
FIFO, the merge register and header state, RBUF's pointers and level (its
contents are not cleared and are never read before being written), the output
stages, V and both stored decisions. ``advance`` is 1 after reset unless
``rbuf_almost_full`` or ``test_stop`` is 1, and ``out_valid`` is 0 until a word
has been written after reset.
