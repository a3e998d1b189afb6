r37: first fill run
===================

``make fill`` ran on release 1.4's delivered database with the specification's
figures, after the review of the fill plan (``doc/design_review.rst``, F1 to
F8), which added the traced clock network (F2), the 3.05 um TopMetal1 spacing
(F8) and the frozen exception with the line-by-line DEF comparison (F6). The
stage took under a minute, its report and ``make check-fill-masks``:

.. code-block:: text

   keep-outs: 401 pin openings, 8 SRAMs (32 boxes), 6098 clock nets, 7 of them marked signal
   Metal2: 163684 shapes, 840979 um2, 21.77% of the die
   Metal3: 150975 shapes, 771762 um2, 19.98% of the die
   Metal4: 157308 shapes, 682794 um2, 17.68% of the die
   Metal5: 226441 shapes, 1451878 um2, 37.58% of the die
   TopMetal1: 13103 shapes, 655150 um2, 16.96% of the die
   nets: 57504, cells: 190331, unchanged
   fill shapes: Metal2 163684, Metal3 150975, Metal4 157308, Metal5 226441, TopMetal1 13103
   outside FILLS the DEF equals the one before, 1302512 lines
   PASS masks: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 unchanged, 0 masks changed

A first build of the stage put the fill 0.395 um from the die's lower and
left edges, although the rules file asked for 0.5 um from the outline. The
stage now draws a thin keep-out strip along each edge, and the fill keeps
0.525 um or more (TopMetal1 3.19 um).

Sign-off's frozen check, with every routing and via layer listed, counts the
fill as one change of each filled layer:

.. code-block:: text

   FAIL  frozen       15 of 20 items passed, 93 s
           fail layer/Metal2: 1 changes: fill (fill new at 0.595 0.595)
           fail layer/TopMetal1: 1 changes: fill (fill new at 3.19 3.19)

With the fill excepted (``[frozen] except = ["fill"]`` and its reason) it
passes with every layer listed, so any wire or via that moved would still
fail it. ``make check-fill-masks`` holds the rest of the DEF line for line.

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 193 s
   PASS  lvs          11 of 11 items passed, 693 s
   FAIL  drc          3 of 4 items passed, 2292 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

=========  ======  ======  ==========================
layer      r36     r37     rules failing after fill
=========  ======  ======  ==========================
Metal2     15.76%  37.53%  none
Metal3     18.39%  38.37%  none
Metal4     20.41%  38.09%  none
Metal5      9.38%  46.97%  none
TopMetal1  16.73%  33.69%  none
TopMetal2   0.00%   0.00%  TM2.c (the chip's)
=========  ======  ======  ==========================

Activ, GatPoly and Metal1 get no fill and keep r36's figures. The kit's
main rules, fill against metal (MFil.c, TM1Fil.c) included, give no marker,
and LVS stays clean, so no fill shorts a net.

Extraction. OpenROAD's extraction of the filled DEF with sign-off's rules
equals release 1.4's sign-off extraction net for net (0 of 57,354 nets
differ), so sign-off's extraction leaves the fill out. The flow's extraction
of the filled database counts it: total capacitance rises by 4.4%, and that
of the clock network by 0.16%. ``make fill-bound`` then gave the bounds of
the specification's table: insertion 2.617 ns and least hold 0.059 ns with
every fill shape grounded.

Not run here: the kit's extra rules, which sign-off leaves out above 10,000
cells; ``rules/fill.drc`` checks the fill width and spacing rules among them.
