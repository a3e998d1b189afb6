r20: leaf gate grouping
=======================

The baseline r19 put 7.9 mW of the 19.380 mW full load in the clock from the
root gates to 1,941 leaf gates and in those gates, because synthesis gives an
enable's registers one gate for every four or five flops. The layouts below
took the number of leaf gates down and judged each at the clock tree and on
the routed netlist. Each row is a layout to GDS from the RTL of release 1.0.1
with the locked bench (about 3 minutes on 5 to 8 threads), then
``make power-figures`` and ``make check-insertion`` on its routed netlist.
Every row is the flow's layout before the ECO.

Synthesis first tried ``-max_bits`` 16, 32 and 64 on the gates. Each gave
1,256 gates of at most 8 flops, since synthesis keeps every gate within its
fanout limit, so the grouping is done in the layout (``flow/gate_cluster.tcl``)
after global placement: each enable's flops are cut in two across the longer
side until a group holds at most N clock pins within a half perimeter of S um,
and each group gets one gate at its centre.

====  ========================================  =====  ==========  ========  ========  ==============
run   change                                    gates  full load   720p30    idle      insertion, clk
====  ========================================  =====  ==========  ========  ========  ==============
r19   release 1.0.1                             1941   19.380      11.640    0.822     2.333
a     one gate per enable, merged before        331    15.054      8.850     0.850     2.930 (fail)
      placement
b     as a, tree slew aim 150 ps                331    14.830      8.657     0.725     3.342 (fail)
c     N 16, S 80                                2337   21.899      13.400    0.803     2.827 (fail)
d     N 32, S 120                               1624   19.265      11.684    0.833     2.894 (fail)
e     N 64, S 200                               1071   17.254      10.304    0.671     2.612
f     N 128, S 300                              788    16.764      9.929     0.698     2.604
g     N 256, S 400                              588    15.968      9.372     0.749     2.617
h     no limit, after placement                 335    14.579      8.343     0.662     3.596 (fail)
i     N 512, S 500                              482    16.065      9.615     0.895     2.835 (fail)
j     as g, sink clusters 100 um                588    16.314      9.662     0.837     3.269 (fail)
k     as g, ``-max_skew 0.8``                   588    16.117      9.527     0.778     2.818 (fail)
l     as g, slew aim 110 ps                     588    16.575      9.905     0.742     3.204 (fail)
m     as g, skew 0.8 and slew aim 110 ps        588    16.393      9.751     0.725     3.146 (fail)
n     synthesis weighs power, N 256, S 400      594    15.740      9.076     0.781     2.814 (fail)
o     as n, N 128, S 300                        817    16.770      9.649     0.675     3.059 (fail)
p     as n, N 128, S 400                        595    15.595      8.963     0.769     2.687
q     as n, N 64, S 400                         608    15.728      9.110     0.684     2.395
====  ========================================  =====  ==========  ========  ========  ==============

Power is standard-cell power in mW at the typical corner, over the project
checks' windows. Insertion is the latest ``clk`` arrival at a register or SRAM
clock pin at the slow corner with the 5% late derate, in ns, limit 2.7.

What decided it
---------------

- Fewer gates save power nearly in step: about 3 uW a gate between rows e
  and g, because each gate's clock pin and the tree that reaches it switch
  in every cycle of an open root gate, while the tree behind a gate switches
  only with its enable.
- The tree behind a gate must cross the spread of its flops. With one gate
  for a whole enable (a, h) that spread has a median half perimeter of
  258 um, the path depth grows from 9 to 14 levels to 17 to 28, and the
  tree builder balances every other branch to the deepest:

  .. code-block:: text

     u_root_dct_driver/X (sg13g2_buf_16)          1.443
     ... six levels of the unit's tree ...         2.418
     u_dct.clockgate$_294/GCLK (sg13g2_slgcp_1)    2.604
     ... two levels ...                            2.759  u_dct.g_lane[7].u_lane.result[1]/CLK

  The free-clock flops, such as ``u_reset_core.second_q``, are delayed to
  2.72 ns by chains of single-load buffers to match.
- The tree's own settings did not help (j to m): a slower slew aim or a
  looser skew bound gave fewer or smaller buffers in some branches and a
  deeper tree in others, with more power and insertion over the limit.
- The limits of a group set the deepest tree. Between g and q the count
  limit of 64 cuts the largest groups (up to 256 flops) in pieces and the
  deepest tree with them: insertion 2.395 ns against 2.617 ns, for the same
  power.
- Synthesis with a weight on power (n to q) gives one gate per enable and
  gates bits that are only set and cleared and the upper bits of counters,
  which leaves 410 flops behind a root gate alone instead of 506, with 1,922
  fewer cells (39,764 after synthesis). The routed netlist passed
  equivalence with the RTL (``make equivalence``) and sign-off's equivalence,
  rtl and structure checks. As on release 1.0.1 (r18), 22 of 31,648 compare
  points of sign-off's rtl check rest on 20,000 random cycles instead of a
  proof (``u_quant.coef[12]`` and 21 more).

The insertion figures move by up to 0.4 ns between neighbouring settings,
more than the change itself explains, so the margin of the delivered layout
(2.395 ns) is the figure that counts, not a trend.

Sign-off on the way
-------------------

``signoff run ... --only slack,electrical,clocks,power`` ran on row g with
the ECO on top (``signoff/venc_eco.toml``) and on row q as the flow left it
(``signoff/venc.toml``):

==========================  ==========  ==========
figure                      g           q
==========================  ==========  ==========
setup slack                 +1.215 ns   +1.101 ns
hold slack                  +0.052 ns   +0.068 ns
clock latency               2.393 ns    2.213 ns
port skew                   0.160 ns    0.147 ns
clock slew, typical         70.0 ps     69.0 ps
``power_mw``                20.098      19.699
cell power                  19.617      19.215
==========================  ==========  ==========

Row g met the project's full-load target (16.47 mW) but missed the sign-off
goal on cell power (19.584 mW) by 0.033 mW, because sign-off's own workload
counts the flops' internal power (8.85 mW of sequential power, unchanged)
over a longer run. Row q meets both and was taken for the release (run r21).

Pins of release 1.0.1
---------------------

The pin placer places each interface's pins within its edge region by the
placed logic, so the pins of row q are not those of release 1.0.1 (``clk``
at x 1217.76 um instead of 1306.56). One more layout of row q placed all 401
signal pins where the delivered DEF of release 1.0.1 had them, which they
took exactly. Its ECO then moved one clock wire, a jog of
``clknet_1_0__f__1783_`` on Metal5 near (883.2, 1121.8) um that no rerouted
net came within 3 um of:

.. code-block:: text

   clknet_1_0__f__1783_ 3 of 98 wire and via statements gone, 6 new
   FAIL clock-wires: 1 of 6360 clock nets changed (117065 wire and via statements compared)

Routing the untouched clock nets first (``-first_nets``), marking them
dont_touch, and leaving the antenna cure out of the ECO's detailed routing
each left the same move. The layout was not taken, and release 1.1 keeps the
pins of row q.

Not run
-------

Rows a to p had no sign-off run beyond the table above, no views and no
project checks other than power and insertion. Their setup and hold were the
flow's own reports only, all without violations. The full sign-off of row q with
the ECO is run r21.
