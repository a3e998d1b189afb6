r49: rate control that sees what the activity measure misses
============================================================

Release 2.2.1 stalled the input on content within the operating limit whose
cost the activity measure does not see. The mend is RTL commit 3913c5d, and
the flow change that its first layout needed is commit 90622cd. These runs
were made in working copies of those commits before they landed.

The fault
---------

The bench case ``line7`` codes 24 stripes with every MB masked, smooth waves
under grain of amplitude 2 on lines 0 to 6 and 24 on line 7, pixels spread
over 720p50 lines and ``out_ready`` paced to 250 Mb/s. At level 4 each stripe
needs at most 34,870 bits, well under the 53,333 that the link takes during
its input. The activity sums of lines 0 to 6 put the stripe in a low class,
so the estimate at level 0 is 60,160 bits, while the stripe codes to about
80,000. Release 2.2.1's code with only the new case added:

.. code-block:: text

   8.51 ns, seed 1   FAIL: 326 refused cycles, STALL_COUNT 326
   7.69 ns, seed 1   FAIL: 292 refused cycles, STALL_COUNT 292
   8.51 ns, seeds 2, 3, 4   FAIL: 1,590, 554 and 4,044 refused cycles
   tags 0/32 3/96 0/32 3/96 3/96 0/32 3/96 1/48 ...
   RBUF levels in the headers 0 412 95 487 282 0 487 192 200 words

Levels 0 and 4 alternate: a level-0 stripe fills RBUF, the next goes to
level 4 and drains it, and the next is decided at level 0 again from a low
level and fills RBUF to the almost-full level of 488.

The mend
--------

- Each stripe's estimate is scaled by a factor ``q`` in sixteenths. At each
  decision, where the RBUF level rose since the decision before, the stripe
  before wrote about ``64 x rise + RATE_DRAIN`` bits, and the next factor is
  at least that over the stripe's estimate without the factor. The factor
  falls by 1/16 a stripe, never below 16, and each frame starts at 32.
- The rule also bounds the climb of the running excess from its lowest
  point, since RBUF cannot go below empty and a cheap start of a stripe gives
  no room to a costly end.
- The testbench checks each header with the factor that the frame's earlier
  headers give, and the unit test compares the controller's factor with the
  model's at every decision.

The start of 32 came from the error run, with each picture's first stripe
at a given factor (the rule as built otherwise):

=====================  ================================================
first stripe's factor  largest excess of the real level over the bound
=====================  ================================================
16                     40,886 bits (line-7 grain 48, stripe 1, level 0)
20                     29,606 bits (the same, level 0)
24                     14,566 bits (the same, level 0)
28                     13,034 bits (the same, level 1)
32                     5,268 bits (the same, stripe 2, level 1)
=====================  ================================================

Term (b) of RATE_TARGET keeps 12,288 bits, and only 32 stays within it.

A first version took the factor at every decision, also where the level
fell. On the slow-link frame, whose RBUF stayed empty, that priced every
stripe at RATE_DRAIN, held the factor near 23 and put 82 of 90 stripes at
level 3 and 8 at level 4 with RBUF never above 0 words. Where RBUF runs empty
the link drains less than RATE_DRAIN, so the factor is now taken only where
the level rose.

After the mend
--------------

.. code-block:: text

   link case line7: PASS, 0 refused cycles, STALL_COUNT 0   (7.69 and 8.51 ns, seeds 1 to 4)
   PASS rate-tables: the model's 8 rows equal the calibration run's
   PASS rate-error: excess of the real level over the rule's bound, all stripes: 5268,
     line 7 grain 48 predictive, stripe 2 level 1
   PASS check-rate-bad: release 2.1's tables fail
   unit-ratectl: 7,353 passed, 0 failed; a model without the rise condition
     of the factor fails (303 failures), and one without the decay (2,129)
   bench at 7.69 and 8.51 ns: PASS

``make rate-onset`` runs the error run's pictures as if each started within a
frame, after the factor has fallen to 16. There the line-7 grain exceeds the
bound by 12,298, 24,387 and 40,886 bits at amplitudes 12, 24 and 48, in the
second stripe, and the feedback brings it within 5,268 bits from the third.
Such content starting within a frame with RBUF near the target can still
stall the input. No bench case runs it.

The first layouts
-----------------

The new RTL synthesized and laid out in one ``make final``, which stopped at
the ECO's clock wires check:

.. code-block:: text

   ECO: before, slow: setup 0.514 ns, hold 0.253 ns
   ECO: before, fast: setup 2.475 ns, hold 0.062 ns
   ECO: resized load_slew1868 from sg13g2_buf_1 to sg13g2_buf_2 (load_slew1868/X at slow 0.2484 of 0.3000)
   ECO: hold: 47 delay cells for 49 endpoints under 0.12 ns at the fast corner
     clknet_leaf_0_u_linestore_clockgate__17_copy1_gclk 5 of 26 wire and via statements gone, 5 new
   FAIL clock-wires: 1 of 5266 clock nets changed (108609 wire and via statements compared)

The resized buffer, 0.48 um wider, was legalized with its pins under the
Metal2 wire by which that clock leaf reaches a flop, and the router moved the
wire to reach the pins. A trial that let the buffer's 1 mm net use its former
layers up to TopMetal1 again changed the same wire, so the layers were not
the cause, and that trial was dropped. The ECO now looks for clock Metal2
wires over the pins of each cell that it placed, moved or resized after
legalization, and moves such a cell along its row and legalizes it again:

.. code-block:: text

   clock wire over the pins of load_slew1868 at 1868.64 646.38, moved by 2.4 um
   PASS clock-wires: 0 of 5266 clock nets changed (108609 wire and via statements compared)
   PASS eco-frozen: signoff/venc_eco_frozen.toml lists the cells of this ECO's report

A sign-off run at 130 MHz on the first version's layout, with the old
testbench, passed every check of the layout that it reached (structure to
lvs) and failed the bench on the old rule, as it must. It was stopped there,
and r50 gives the release's own runs.
