r51: the feedback's inputs, unseen lines in the estimate, and the chain ends
===========================================================================

Release 2.3 (r50) left three faults. The rate controller's feedback took the
RBUF level and the chosen level one cycle after the decision. Line-7 detail
that starts within a frame, after the factor has fallen to 16, was decided
from the tables alone and could stall the input from an empty RBUF. The
layout missed the idle target at 130 MHz by 0.001 mW and ended scan chain 6
409 um from its pin. The mends are commits e67f9dd (RTL, model, tables and
tests) and 5962852 (scan stitching and its check). These runs were made in a
working copy of them before they landed, at 7.69 ns unless a period is
given.

The feedback's inputs
---------------------

The line store takes the tag in the decision cycle and pulses ``mask_take``
one cycle later, and the feedback starts there. ``decision_level_q`` and
``chosen_q`` load in every cycle while the limits are ready, so at
``mask_take`` they held the level and the choice of the decision cycle, in
which the packer may write a word or RBUF may give a read. The feedback now
reads a copy one cycle older (``taken_level_q``, ``taken_chosen_q``), which
holds what the line store took.

The rate controller's unit test used to pulse ``stripe_start`` in the cycle
in which it checked the tag, which hid the fault. It now takes the tag in a
decision cycle, moves RBUF by a word or not in that cycle, and starts the
stripe one cycle later. The bench's ``stripe_ends`` run adds a six-stripe
frame of line-7 grain at scale 1 whose decisions see packer writes:

.. code-block:: text

   unit test, this RTL            7877 passed, 0 failed
     decision cycles: 140 with an RBUF write, 131 with a read
   bench stripe_ends, this RTL    BENCH PASS
   bench stripe_ends, r50's RTL   BENCH FAIL frame 0 stripe 3: header NEAR 3 scale 1
                                  at RBUF level 0, the rule gives level 1, NEAR 1,
                                  scale 1 with q 16

Unseen lines
------------

The activity of lines 0 to 6 puts a stripe of smooth waves with weak grain
in a low class, whatever line 7 holds. On the predictive path line 0 of the
next stripe is predicted from that line 7, so two lines of eight are unseen.
The feedback sees a stripe's cost two decisions later, so the first two
stripes of such content are decided from the tables alone. The error run
from ``q = 16`` in every picture's first stripe, which is content that
starts anywhere in a frame:

===================================================  =============================================
tables                                               largest excess of the real level over the
                                                     rule's bound (term (b) keeps 12,288 bits)
===================================================  =============================================
r50's, with a frame's start at 16                    40,886 bits, line-7 grain 48, stripe 1, level 0
predictive line 7 at the costliest class             25,526 bits, the same
predictive lines 7 and 0, transform line 7           10,166 bits, the same
predictive lines 7 and 0                             10,166 bits, the same
===================================================  =============================================

The last row is the one kept, ``C_p = ceil((6 c + 2 c_8) / 8)``. On the
transform path the quantizer leaves line-7 grain little cost, and without
an allowance there the worst transform picture stays 1,992 bits over the
bound (flat lines, stripe 1, level 0), so the transform tables stay as
calibrated. That keeps the mean error per stripe at +67.1%, against +105.2%
with the allowance on both paths. A frame now starts at ``q = 16``, so its
start and content that starts within it are decided alike, and ``make
rate-onset`` went.

The bench's onset case (``make link-onset``) runs the fault: 16 flat
stripes that take q down to 16, then line-7 grain of amplitude 48 from
stripe 16, with every MB masked, at 720p50 timing into 250 Mb/s. Release
2.3's RTL and model with this bench:

.. code-block:: text

   r50's RTL, 7.69 ns     BENCH FAIL frame 0 stripe 16: header NEAR 1 scale 48 at RBUF
                          level 0, the rule gives level 0, NEAR 0, scale 32 with q 16
   r50's RTL, 8.51 ns     the same
   r50's RTL with the feedback's inputs mended, 7.69 ns
                          FAIL, 4132 refused cycles, STALL_COUNT 4132
                          stripe 16 at level 0, header levels 487 and 486 words after it
   the same, 8.51 ns      FAIL, 2797 refused cycles, STALL_COUNT 2797
   this RTL, both grades  PASS, 0 refused cycles

Line-7 grain stronger than 48 exceeds term (b) in the error run at level 0
in stripe 1: 13,803, 16,894 and 20,915 bits at amplitudes 56, 64 and 72.
Amplitude 72 is near the operating limit (at NEAR 3 its stripes need 47,691
to 53,255 bits, against 53,333). The bench's onset case at these amplitudes
decides stripe 16 at level 1 from an empty RBUF and the stripes after at
levels 2 to 4, with no refused cycle:

.. code-block:: text

   onset, grain 48, 7.69 ns   0 refused, highest header level 189 words
   onset, grain 56, 7.69 ns   0 refused, highest header level 286 words
   onset, grain 64, 7.69 ns   0 refused, highest header level 304 words
   onset, grain 72, 7.69 ns   0 refused, highest header level 302 words
   onset, grain 48, 8.51 ns   0 refused
   onset, grain 72, 8.51 ns   0 refused

Those runs keep below the almost-full level of 488 words, but the error run
does not bound them within term (b), so they rest on the bench alone.

Picture quality pays for it. Over the bench's whole frames, levels 0 to 4
count:

==========================  ================  ================  ================
frame                       release 2.2.1     release 2.3       this RTL
==========================  ================  ================  ================
slow link (``link-frame``)  0 90 0 0 0        0 74 4 4 8        0 0 68 22 0
grain (``link-grain``)      0 45 40 5 0       0 17 24 33 16     0 0 25 39 26
line 7 (``link-line7``)     stalls            0 24 0 0 0        0 24 0 0 0
onset (``link-onset``)      not run           header check      16 1 7 0 0
==========================  ================  ================  ================

With the allowance on both paths the slow-link frame went to levels 2 and 3
in equal turns, so the transform tables' own costs buy back about a quarter
of its stripes at level 2.

Layout
------

The layout from ``make final`` in the working copy:

- Scan stitching sets the 2N flops nearest each domain's pins aside as the
  chains' ends. The ends lie 183 to 250 um from the south pins and 47 and
  48 um from chain 7's (``make check-scan-ends``). On r50's DEF the same
  check fails on ``scan_out[6]`` at 409 um.
- Trunk sizing took out 9 of the buffers that delay the free-clock flops
  (4 on r50's tree), with the free-clock flops no earlier than 1.509 ns. The
  ``clk`` trunk above the root gates draws 0.360 mW at idle at 130 MHz
  (0.454 mW on r50's), and idle standard-cell power is 0.728 mW against the
  0.822 mW target. The trunk flow is unchanged; the new placement gives the
  tree that trunk sizing can shorten. No delay cells were tried.
- The ECO adds 4 hold cells; before it the flow's slow corner shows
  +0.541 ns of setup and the fast corner +0.107 ns of hold.
- The ECO's exception list was renewed with ``make eco-frozen``.

Not run here: sign-off, which is r52.
