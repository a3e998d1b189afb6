r38: release 1.5 sign-off of the filled layout
==============================================

The whole sign-off command ran with ``signoff/venc_fill.toml`` on the filled
layout of r37 (``signoff run signoff/venc_fill.toml``, in the working tree at
commit 1dadfb5's flow and settings), and ``make check-own``,
``make power-figures``, ``make check-power-targets`` and ``make fill-bound``
followed on the same layout. A clean checkout of commit 04bccab with an
empty ``build/`` then ran ``make final``: it gave release 1.3's delivered DEF
(MD5 0aa9a7ee), release 1.4's (MD5 eb438de2) and the filled DEF of the
working tree (MD5 f85c6298) byte for byte, the last two steps in 2 minutes
after a first attempt at 648df6c had stopped, since the spares check then
read the delivered layout before the fill was made. CI from a fresh clone of
04bccab with an empty HOME passed in 13.2 minutes.

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 441 s
   PASS  lvs          11 of 11 items passed, 1706 s
   PASS  slack        39 of 39 items passed, 192 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  drc          4 of 5 items passed, 3021 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: the block draws no TopMetal2, ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for venc-fill: run once with --record, and commit it
   figures: setup_slack_ns=1.0434 hold_slack_ns=0.065288 power_mw=18.681 cell_power_mw=18.199
   SIGNOFF FAIL venc-fill (not signed off): 29 passed; failed: record; open: drc; not applicable: rebuilt, levels, faults

Every check but two passed. ``drc`` is open on TM2.c alone, the chip's rule,
and its run included the kit's extra rule decks and the project's own fill
rules (``rules/fill.drc``) with no marker. ``record`` fails because
``runs/signoff.csv`` has no rows for the new configuration yet: a run with
``--record`` writes them, and none was made in this session.

Sign-off's timing figures equal release 1.4's, because its extraction leaves
the fill out (r37). The project's checks read the flow's extraction, which
counts the fill:

.. code-block:: text

   PASS insertion: clk 2.611 ns at the slow corner (at most 2.7 ns), apb_pclk 0.638 ns
   PASS power: idle 5.1% of full load (at most 15%), paced 55.5% of full load (at most 70%), full load 15.072 mW
   PASS masks: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 unchanged, 0 masks changed
   PASS fill-bound: sign-off's setup and hold bounds non-negative and insertion within 2.7 ns in every variant
   FAIL power-targets: idle above the target

``make check-power-targets`` still judges release 1.4's own targets and fails
on its idle target (0.773 mW against 0.67 mW), which release 1.5 does not
carry over.

===============================  ============  =================  ===========
figure                           r35 (1.4)     r38 (1.5)          limit
===============================  ============  =================  ===========
setup slack, sign-off            +1.043 ns     +1.043 ns          0
hold slack, sign-off             +0.065 ns     +0.065 ns          0
setup and hold, grounded fill                  +0.876, +0.059 ns  0
insertion delay (project check)  2.610 ns      2.611 ns           2.7 ns
insertion delay, grounded fill                 2.617 ns           2.7 ns
full-load standard-cell power    15.011 mW     15.072 mW          16.47 mW
720p30 standard-cell power       8.336 mW      8.368 mW           70% of full
idle standard-cell power         0.773 mW      0.773 mW           15% of full
sign-off cell power              18.199 mW     18.199 mW          19.584 mW
Metal2 to Metal5 density         9.4 to 20.4%  37.5 to 47.0%      35 to 60%
TopMetal1 density                16.73%        33.69%             25 to 70%
===============================  ============  =================  ===========

Not run in r38: ``make lanes`` and ``make link-frame`` (the RTL is release
1.4's), ``make metal-eco-compare`` (bounded by ``make fill-bound`` instead),
and ``make check-own-cases``, which ran after the views.

After r38, ``make views``, ``make check-views`` and ``make check-views-bad``
ran on the filled layout. A first ``make check-views`` had read release 1.4's
sign-off folder and stopped, as it must, on the other layout. With r38's
folder it passes:

.. code-block:: text

   fill in build/venc/views/venc.gds cell venc: 711511 shapes of datatype 22 read, 0 in a pin opening
   PASS views: lef, lvs, liberty slow, liberty fast
   check-views with a fill shape in a pin opening:
     lef: fill on Metal3 at 2240.520 463.120 lies in the opening of pin out_valid
   check-views failed as it must

Every port of the two Liberty views is within 4.9 ps (slow) and 2.6 ps (fast)
of sign-off, and ``make check-views-bad`` named all eight faults.

``make check-own-cases`` then failed every bad case as it must, but its new
``check-fill-masks-bad`` stopped without its verdict: the comparison failed on
the moved strap under the name of release 1.4's mask check. The comparison
now names its verdict ``fill-masks`` when it judges fill alone, and the case
fails as it must:

.. code-block:: text

   FAIL fill-masks: outside FILLS the DEF differs at line 195470: '      NEW TopMetal1 4000 + SHAPE STRIPE ( 2230480 11120 ) ( ' ...
   check-fill-masks failed as it must

Run r39 repeated the whole sign-off command on the same layout with
``--record`` (its own output folder), which wrote the configuration's 19
figures into ``runs/signoff.csv``:

.. code-block:: text

   OPEN  drc          4 of 5 items passed, 2719 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN venc-fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
