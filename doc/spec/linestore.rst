Intake and line store
---------------------

The intake (``venc_intake``) takes the pixel and mask ports, aligns both to
frames and packs samples into 64-bit words. The line store
(``venc_linestore``) writes these words into five 512x64 banks (LS0 to LS4)
that hold exactly one stripe, schedules the stripe MB by MB and reads every
word once, on the transform stream or on the predictive stream, as the MB's
mask bit says.

Pixel port
~~~~~~~~~~

A pixel is transferred on a rising edge of ``clk`` where ``pix_valid`` and
``pix_ready`` are both 1. The intake holds up to two transferred pixels that
it has not yet packed (a main register and a skid register), and
``pix_ready`` is the output of a register:

- ``pix_ready`` is 0 while the core reset is asserted;
- otherwise ``pix_ready`` is 1 in a cycle exactly when the skid register was
  empty after the preceding edge.

The skid register fills when a pixel arrives while the main register is
still waiting. The main register waits when the pixel in it completes words
that the word queue cannot take, and when the mask word that holds its MB's
bit has not yet arrived (see Mask port). The queue holds four words and frees
one in the cycle after each line-store write. A pixel that completes one word
(column ``16m+7``) needs a free entry, and a pixel that completes three
words (column ``16m+15``) needs three. The line store writes at most one word
per slot, whatever ``advance`` does, so ``pix_ready`` falls only when the
in-place rule below holds the writer. A hold therefore reaches the pixel port
only once the reads have used up their line of read-ahead.

With the writer never held, the line store writes one word every 8 cycles,
which is one pixel every two cycles. The intake then
takes pixels at that rate indefinitely.

``input_stall`` is a one-cycle pulse in the cycle after each cycle in which
``pix_valid`` is 1 and ``pix_ready`` is 0, outside reset.

Mask port
~~~~~~~~~

A mask word is transferred on an edge where ``msk_valid`` and ``msk_ready``
are both 1. The intake assembles the three words of a stripe in one of three
stripe entries and hands complete entries to the line store in order. While
the pixels of a stripe arrive, its entry also gives the path of every MB to
the activity measure.
``msk_ready`` is the output of a register:

- ``msk_ready`` is 0 while the core reset is asserted;
- otherwise ``msk_ready`` is 1 in a cycle exactly when no mask word was
  transferred at the preceding edge and the entry that takes the next word
  is not holding a complete mask.

The mask port therefore takes at most one word every two cycles, and
``msk_ready`` stays 0 while all three entries hold masks that the line store
has not yet taken. An entry is freed in the cycle after the line store starts
MB 0 of its stripe.

Three entries cover the case in which the reads of stripe k-1 have not
started, because a hold has stopped them, while the pixels of stripe k are
measured and the mask of stripe k+1 arrives.

Mask word ``w`` of stripe k must be complete before the pixel of line 0 that
starts MB ``32w`` of stripe k (column ``512w``) is packed. A pixel whose mask
word has not arrived waits in the main register, and the port refuses
pixels once the skid register is full. In particular the first pixel of a
stripe waits for the stripe's first mask word.

Frame alignment
~~~~~~~~~~~~~~~

After a core reset the intake discards mask words until it receives one with
``msk_sof`` set, and discards pixels until it receives one with ``pix_sof``
set in the same cycle as that mask word or later. A discarded transfer
completes normally and has no other effect. This pairs the first frame after
the reset with its own mask, wherever the reset fell.

Once aligned, both sides count frames. A frame has ``K`` stripes, where ``K``
is ``cfg_frame_stripes``:

- the mask side takes ``K`` in the cycle in which the frame's first mask
  word is transferred, and expects ``3K`` words;
- the pixel side takes ``K`` in the cycle in which the frame's first pixel is
  transferred, and expects ``10240K`` pixels.

The register must therefore hold a frame's value from its first mask word to
its first pixel. After the last word or pixel of a frame, the next one
starts the following frame. Frames follow each other without a gap in the
line store, and only a core reset restarts the count.

After alignment ``msk_sof`` is ignored. On the pixel port a mismatch between
``pix_sof`` and the count is reported but does not move the frame:

==================================  ==============================================
case                                what the intake does
==================================  ==============================================
``pix_sof`` on a pixel that is not  the mark is ignored and the pixel is used where
the first of a frame                the count places it; ``sof_error`` pulses
first pixel of a frame without      the pixel still starts the frame;
``pix_sof``                         ``sof_error`` pulses
==================================  ==============================================

``sof_error`` is a one-cycle pulse per such pixel, in the cycle after the
intake packs it. Discarded pixels never raise it.

Words
~~~~~

The intake packs each line into 320 words of 8 samples. Sample ``i`` of a
word is in bits ``[8i+7:8i]``, leftmost first. A stripe has 2,560 words, and
raster word ``j = 320l + 4m + q`` of line ``l`` belongs to MB ``m``:

=====  ========  =========================================
``q``  block     samples
=====  ========  =========================================
0      Y0        luma columns ``16m`` to ``16m+7``
1      Y1        luma columns ``16m+8`` to ``16m+15``
2      Cb        Cb of pixel columns ``16m``, ``16m+2`` ... ``16m+14``
3      Cr        Cr of pixel columns ``16m+1``, ``16m+3`` ... ``16m+15``
=====  ========  =========================================

The line store writes the words of each stripe in raster order, one per slot.

Activity measure
~~~~~~~~~~~~~~~~

While it packs lines 0 to 6 of a stripe, the intake sums the activity of the
stripe for each group of 8 MBs (``g`` = 0 to 9, MBs ``8g`` to ``8g+7``) and
each path. For every pixel at column ``c`` of such a line it adds

    ``|Y(c) - Y(c-1)| + |C(c) - C(c-2)|``

to the sum of group ``c / 128`` and of the path that the mask bit of MB
``c / 16`` selects. ``C(c)`` is the chroma sample of the pixel (Cb for even
``c``, Cr for odd), so both differences are taken within one component and
one line. The luma term is 0 for ``c = 0`` and the chroma term for ``c < 2``.
A sum covers at most 8 x 7 x 32 differences of up to 255, which fits 19
bits.

The sample count of a path in a group is ``224 n``, where ``n`` is the number
of the group's MBs on that path (32 samples on each of 7 lines). A pixel's
differences join the sums in the cycle after the intake packs it, so the sums
are complete one cycle after the last pixel of line 6 is packed. They stay
unchanged during line 7, while the rate controller reads them, and restart
with the first pixel of the next stripe.

In-place addressing
~~~~~~~~~~~~~~~~~~~

Word address ``a`` (0 to 2559) is row ``a mod 512`` of bank ``a / 512``. The
read order of a stripe is MB by MB, then block by block (Y0, Y1, Cb, Cr), then
line by line, so read ``i = 32m + 8b + l`` is the word of MB ``m``, block
``b``, line ``l``. Its raster index is ``4m + b + 320l``, which equals
``320i mod 2559`` for ``i < 2559`` because ``2560 = 1 (mod 2559)``. Read 2559
and raster word 2559 are the same word (Cr of MB 79, line 7).

Stripe ``k+1`` writes raster word ``j`` where read ``j`` of stripe ``k``
was. Stripes count from the first one after a core reset, across frames,
and write stripe 0 in raster order at address ``j``. Then, for ``i`` and
``j`` below 2559:

- raster word ``j`` of stripe ``k`` is at ``320^k j mod 2559``;
- read ``i`` of stripe ``k`` is at ``320^(k+1) i mod 2559``;
- word 2559 is always at address 2559.

Both sequences start at 0 and step by a stride ``s`` modulo 2559. The writer
starts with ``s = 1`` and each read stream with ``s = 320``. Each of the
three keeps its own stride and multiplies it by 320 at its own stripe
boundary. Since ``8 x 320 = 1 (mod 2559)``, this is ``s/8 mod 2559 =
floor(s/8) + 320 (s mod 8)``, which is always below 2559. The predictive
stream reads across lines and also needs ``8s mod 2559``, which is the
stride it used for the stripe before.

The strides never restart at a frame start. The first stripe of a frame is
written over the last stripe of the frame before, which the read streams may
still be reading, so it must use that stripe's read stride.

In-place rule
~~~~~~~~~~~~~

Write ``j`` of stripe ``k+1`` may proceed only when both read streams have
finished MB ``floor(j/32)`` of stripe ``k``. A stream finishes an MB of its
own path with its last read and an MB of the other path as soon as it
reaches it. The rule covers the predictive stream, which reads an MB line by
line and later than the transform stream. This is the only condition on the
writer besides a word being in the intake's queue. The hold does not stop
the writer, so during a hold it goes on until it meets this rule.

At 8 lanes and more, with the reads never held, the reads keep about one line
ahead of the writer and the rule never holds it. At 7 lanes the transform MBs
take 37 and 36 slots, so the reads fall behind the input and the rule paces it.

Read pacing
~~~~~~~~~~~

The reads keep a read-ahead of one line over the writer, and no more. Read ``j`` of
stripe ``k`` (``j = 32m + 8b + l``) belongs over the writer's word ``j - 320``
of stripe ``k+1``, where a negative index counts back into line 7 of stripe
``k`` (word ``2240 + j`` of stripe ``k``). Because the schedule moves in whole
MBs, the rule is applied at each MB's first read: MB ``m`` of stripe ``k``
may start only when the writer has written word ``32m - 320`` of stripe
``k+1``. The later reads of the MB can then be up to 31 words further ahead.

The last stripe of a frame is read without the read-ahead, because no stripe
follows it until the next frame starts. Its reads run at one word per slot
once its data are in, during the frame's blanking at the input.

Pacing inserts empty slots exactly as missing data does. At full load the
reads of an MB start when the writer has written word ``32m - 317`` of stripe
``k+1``, so the read-ahead never binds. At 720p50 the writer needs 26.7 us for a
line, and a stripe's reads, which would otherwise take 174 us of the 213 us
of a stripe, are spread over the whole stripe. Codes then leave the paths at
the input's pace.

Slots and phases
~~~~~~~~~~~~~~~~

A phase counter counts modulo 8 from the core reset in every cycle in which
the line store is clocked, held or not, and a slot is one pass through phases
0 to 7. ``advance`` changes only between phase 7 and phase 0. Every access has
its own phase, so no bank sees two accesses in one cycle (an assertion in the
RTL checks this):

===============================  ===========================  ================================
step                             transform stream and writer  predictive stream
===============================  ===========================  ================================
schedule decision                phase 7                      phase ``(7 + PRED_LAG) mod 8``
bank read                        phase 1                      phase ``(1 + PRED_LAG) mod 8``, or
                                                              ``(2 + PRED_LAG) mod 8`` where the
                                                              first is 1 or 4
word presented (``*_valid``)     phase 5                      phase ``(5 + PRED_LAG) mod 8``
bank write                       phase 4
===============================  ===========================  ================================

A read is registered in the cycle before its bank read, and both cycles lie in
one slot, so a read is either done with its slot or held with it. This needs
``PRED_LAG mod 8`` to differ from 7, which an assertion in the RTL checks.
A bank's read data is captured in the wrapper at the next clock edge and in
the line store at the edge after that, whatever ``advance`` does, because the
other stream may read the same bank in the next advance cycle. The word then
waits in the line store until it is presented.

Schedule
~~~~~~~~

In each decision cycle the sequencer moves an MB in progress to its next
slot. When no MB is in progress, or the current one is in its last slot, it
starts the next MB in order if both hold:

- the stripe's mask is in the line store, or, for MB 0, complete in the
  intake;
- for MB 0, the rate controller has finished the stripe's decision;
- the writer has written raster words up to ``2240 + 4m + 3`` of the MB's
  stripe, which are all eight lines of MB ``m``;
- the writer has written word ``32m - 320`` of the next stripe, except in a
  frame's last stripe (read pacing).

Otherwise the next slot is empty, and the sequencer tries again one slot
later. The schedule never stops for missing data, and the line store takes no
credit from the transform.

A predictive MB takes 32 slots, and so does a transform MB at 8 lanes and
more. At 7 lanes the transform needs 2048/7 cycles per MB, and transform MBs
take 37 and 36 slots in turn. The line store counts the transform MBs that
it starts after a core reset, modulo 7. Counts 0, 2, 4 and 6 take 37 slots
and counts 1, 3 and 5 take 36, so seven transform MBs get 256 slots. The
count runs on across stripe and frame ends and is kept through predictive
MBs. The MB's words are in slots 0 to 31, and the extra slots are empty:

===================  ==============  =====================
``TRANSFORM_LANES``  MB slots        extra empty slots
===================  ==============  =====================
7                    37 and 36       5 and 4
8 to 12              32              none
===================  ==============  =====================

The MB's start ``S`` is the advance cycle in which its word 0 is presented on
the transform stream, 6 advance cycles after the decision that starts it.
Decisions are taken only in advance cycles, and a held slot is simply
skipped. The
next MB starts at ``S + 8n`` or later, where ``n`` is the MB's slot count, and
always in phase 5. The predictive stream replays the same schedule exactly
``PRED_LAG`` advance cycles later. Both streams then present words as the
specification's "Path timing" table says:

- transform word ``w`` (block ``w/8``, line ``w mod 8``) in advance cycle
  ``S + 8w``;
- predictive word ``w`` (line ``w/4``, block ``w mod 4``) in advance cycle
  ``S + PRED_LAG + 8w``.

The predictive stream keeps its own MB count, masks and tag, and copies the
transform schedule's mask and tag when it starts MB 0 of a stripe. This is
safe because the next stripe starts at least 80 MBs later and ``PRED_LAG``
is far shorter (the RTL supports any ``PRED_LAG`` from 8 cycles up, in
particular 100 to 400).

The phase counter runs while a frame is in progress, and also while the
reads are held and while they wait for the writer in the blanking inside a
frame, because the line store's root gate stays open while any word is
written and not yet read. At a frame end the schedule runs on with empty
slots while any stage downstream still holds data. When the whole encoder is
idle, the line store's root gate closes and the phase counter, the sequencer
and both read streams stop where they are. The next frame's first word opens
the gate again, and the phase resumes from the value at which it stopped.
Nothing is in flight in the later stages then, so MB starts stay in phase 5
and 8-cycle aligned with every stage that follows.

Read words
~~~~~~~~~~

``t_valid`` and ``p_valid`` are 1 for exactly one advance cycle per word,
with the fields of ``read_word_t`` as follows:

======================  =======================================================
field                   value
======================  =======================================================
``samples``             the word, sample 0 in bits ``[7:0]``
``block``, ``line``     block and line of the word
``mb``                  MB index within the stripe
``path_first``          first word this stream presents in the stripe
``stripe_first``        word 0 of MB 0, on whichever stream owns MB 0
``stripe_last``         word 31 of MB 79
``frame_last``          ``stripe_last`` in the frame's last stripe
``neighbours``          predictive stream: mask bits ``{up_right, up_left, up,
                        left}`` of MBs ``m+1``, ``m-1`` and ``m`` of the stripe
                        above and of MB ``m-1`` of this stripe, each 0 where the
                        MB does not exist (first stripe of a frame, ``m = 0``,
                        ``m = 79``); transform stream: 0
``tag``                 the stripe's tag
======================  =======================================================

Stripe tag and header
~~~~~~~~~~~~~~~~~~~~~

``tag_stripe`` is the index of the next stripe to start (0 after a reset and
after a frame's last stripe). In the decision cycle that starts MB 0 of a
stripe the line store samples ``tag_near``, ``tag_scale`` and ``tag_level``
from the rate controller, and from the next cycle on ``hdr_tag``,
``hdr_level`` and ``hdr_mask`` hold that stripe's tag (index, last flag,
NEAR, scale), the RBUF level of the decision and the mask until the next
stripe starts. The same tag
goes with every word of the stripe on both streams.

``frame_done`` is a one-cycle pulse in the cycle after the decision that
starts MB 79 of a frame's last stripe. ``busy`` is 1 while the line store has
a word to write, an MB that it could start, an MB in progress on either
stream or a word in flight, one cycle after the condition.

Reset
~~~~~

A core reset empties the intake and the line store and restores the initial
strides, so the first stripe after it is stripe 0 of the addressing above.
Data left in the banks is never read. ``pix_ready`` and ``msk_ready`` are 0
during the reset and rise at the first clock edge after its release.
