r25: a bound on the tree's wire length
======================================

The tree's settings were not swept. One setting follows from r24: the
longest wire between two cells of the tree (``CTS_BUF_DISTANCE``, passed as
``-distance_between_buffers``). At 100 um the builder raised it to its own
minimum of 151.2 um and either kept it, with chains of small cells, or gave it
up where it could not, with long wires of strong cells. The bound was set to
410 um, about the longest wire of the signed-off tree of release 1.1
(434 um, ``_1797_``), which held every slew limit at sign-off. Each setting
below was judged at the tree step from the builder's own latency figure, on
copies of the same placement, and the chosen one was routed.

=============================  ===================  =============  ================================
placement, bound               builder's latency    levels         result
=============================  ===================  =============  ================================
r24 pins, 100 um (r24)         2.650 to 3.120 ns    23 to 32       insertion 3.336 ns, fails
r24 pins, 300 um               2.129 to 2.692 ns    17 to 22       not routed
r24 pins, 410 um (delivered    1.614 to 2.202 ns    12 to 18       insertion 2.283 ns
in this run)
r23 pins, 100 um               1.826 to 2.372 ns    13 to 22       insertion 2.471 ns (as r23)
r23 pins, 410 um               2.033 to 2.538 ns    14 to 21       not routed
=============================  ===================  =============  ================================

The bound is worth about 0.9 ns on the r24 placement, but the r23 placement
at 410 um came out 0.17 ns later than at 100 um, so the builder still varies
by a few tenths of a nanosecond between placements. With the bound the
deepest branch is ``u_root_dct`` (1.764 ns below the gate), and the
line-store branch takes 1.692 ns, against 2.704 ns in r24.

.. code-block:: text

   PASS insertion: clk 2.283 ns at the slow corner (at most 2.7 ns), apb_pclk 0.642 ns
   figures: period_ns=8.51 setup_slack_ns=1.1354 hold_slack_ns=0.068929
   PASS clock-wires: 0 of 6126 clock nets changed (115337 wire and via statements compared)
   workload standard cells 15.792 mW (sequential 5.057, combinational 3.340, clock 7.395)
   idle     standard cells 0.872 mW (sequential 0.163, combinational 0.005, clock 0.704)
   clk trunk above the gates   0.580 mW (66.4% of idle)

Setup and hold passed at every corner and the full-load power was within its
target, but idle standard-cell power was 0.872 mW, over the 0.822 mW of
release 1.0.1 that this release must not exceed (and 5.5% of full load,
under the 15% of the specification). The ``clk`` trunk above the root gates,
which switches in every cycle, took 0.580 mW, against 0.397 mW in release
1.1. It had the same wire (5,415 against 5,280 um), but nine
``sg13g2_buf_16`` and 16 ``sg13g2_buf_8`` against three and ten, several of
them on a single root gate with 10 to 40 um of wire.

Next
----

Trunk buffers were made as small as their loads allow after the tree
(r26).
