r43: the 130 MHz grade, timing and power from the cause
========================================================

Release 2.1 adds a 130 MHz grade (``clk`` at 7.69 ns) to release 2.0's
117.5 MHz on one layout. Before any flow change we timed release 2.0's
delivered layout with the grade's constraints and sign-off's own extraction
(``signoff run signoff/venc_130.toml --only parasitics,slack,sdc,constrained,exceptions``
on the r42 layout), and split its power by part.

Timing of release 2.0 at 7.69 ns
--------------------------------

It already met 7.69 ns: setup +0.276 ns and hold +0.120 ns.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 106 s
   figures: period_ns=7.69 setup_slack_ns=0.27574 hold_slack_ns=0.11966 ...

===================================================  ==============
worst setup path by class, slow corner               slack
===================================================  ==============
``u_intake`` read slot into ``u_linestore``           +0.276 ns
CTX SRAM read into the SRAM test unit                 +0.337 ns
transform lanes                                       +0.440 ns
prediction                                            +0.456 ns
line store, REC SRAM reads                            +0.62 to +0.67 ns
reset tree (recovery)                                 +0.858 ns
===================================================  ==============

No class needed an RTL change, a useful skew or a placement rule. The flow
now closes at 7.69 ns with its repair aim of 0.5 ns, as before.

Power of release 2.0 by part
----------------------------

At 117.5 MHz the full load is 14.877 mW, so about 16.46 mW at 130 MHz, and
sign-off's cell power 17.973 mW, about 19.89 mW against its 19.584 mW goal.
The largest part is the ``clk`` tree below the root gates, 5.311 mW. Sign-off's
per-cell report of r42 shows 357 ``sg13g2_buf_16`` tree cells, 1.683 mW, each
at the root of a leaf gate's tree and driving two to four inverters: the
flow asked the tree builder for a 16-drive root, and the builder put one at
the root of every tree.

We built the tree on release 2.0's placement with the 130 MHz constraints in
eight ways, each through the flow's tree step and its repair, and compared
them with the workload's activity, the typical corner and placement
parasitics:

=======================================================  ===========  ==========  ==============
tree                                                     tree cells   clock, mW   latest ``clk``
=======================================================  ===========  ==========  ==============
release 2.0: 16-drive root, clusters of 8 within 60 um   5,433        6.60        2.105 ns
root picked by the builder                               4,388        5.70        2.014 ns
4-drive root                                             5,121        5.97        2.210 ns
root picked, buffers only (no inverters)                 4,266        6.16        2.200 ns
root picked, clusters within 100 um                      3,405        5.89        2.085 ns
root picked, clusters within 40 um                       5,672        6.13        1.979 ns
root picked, clusters of 6                               4,638        5.96        2.067 ns
root picked, with the ``clk`` pin buffer                 4,389        5.74        2.056 ns
=======================================================  ===========  ==========  ==============

The latest ``clk`` arrival is at the slow corner with placement parasitics.
The builder's own choice of root saves 0.9 mW of clock power at 130 MHz
against release 2.0, and the wider or smaller clusters and a tree without
inverters all cost more. The ``clk`` pin buffer adds 0.04 mW and 0.04 ns.

The layout
----------

The flow now lets the builder pick each root, and puts a ``sg13g2_buf_16``
beside the ``clk`` pin after the tree (its origin 12.4 um from the pin's
centre), which trunk sizing then made an ``sg13g2_buf_8``. Its first
layout at 7.69 ns, timed with sign-off's extraction (``--only
parasitics,slack,clocks,electrical`` at each grade):

.. code-block:: text

   figures: period_ns=7.69 setup_slack_ns=0.53099 hold_slack_ns=0.12114
   figures: period_ns=8.51 setup_slack_ns=1.351 hold_slack_ns=0.12114
   PASS fill-bound: setup bounds at least 0.0 ns, hold bounds at least 0.05 ns and insertion within 2.5 ns in every variant
   figures: power_mw=19.309 cell_power_mw=18.777

=====================================  =================  =================
figure                                 release 2.0 (r42)  this layout
=====================================  =================  =================
setup at 7.69 ns                       +0.276 ns          +0.531 ns
setup at 8.51 ns                       +1.096 ns          +1.351 ns
hold, fast corner                      +0.120 ns          +0.121 ns
latest ``clk``, sign-off extraction    2.077 ns           2.043 ns
fill bound at 7.69 ns: insertion       -                  2.128 ns
fill bound at 7.69 ns: setup, hold     -                  +0.439, +0.089 ns
``clk`` tree cells, delivered netlist  5,413              4,541
full load at 130 MHz                   about 16.46 mW     15.436 mW
idle at 130 MHz                        -                  0.737 mW
720p30 at 130 MHz                      -                  8.049 mW, 52.1%
sign-off cell power at 130 MHz         about 19.89 mW     18.777 mW
``clk`` pin in the slow view           0.126 pF (2.0)     0.010 pF
=====================================  =================  =================

The part below the root gates fell from 5.87 mW (release 2.0's 5.311 mW
scaled to 130 MHz) to 5.043 mW at full load. The tree's gates and flops are
as before. The ECO added 13 hold delay cells (18 in release 2.0). The bench,
``make lanes`` and ``make link-frame`` pass at 7.69 ns.

Not done: a tree with the 276 flops behind root gates alone moved behind
leaf gates (about 0.4% of clock power), since the limits hold with room.
The eight trees were compared on release 2.0's placement, not each routed.
