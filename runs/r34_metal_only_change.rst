r34: the metal-only change on release 1.3's layout
==================================================

``make metal-eco`` took release 1.3's delivered database (r33, DEF MD5
0aa9a7ee) and the patched RTL's change, and gave the layout that release 1.4
delivers (DEF MD5 eb438de2). The whole sign-off command then ran on it with
``signoff/venc_metal_eco.toml``, followed by ``make check-own``,
``make power-figures``, ``make check-power-targets``, ``make views``,
``make check-views`` and ``make metal-eco-compare``. The stage itself takes
under a minute.

The first runs stopped twice. The tie net that the change frees is
dont_touch, so it could not be removed until the mark was lifted. Then the
mask comparison found that the router had moved the wire of
``u_apb._0219_``, a two-pin net beside the copies that the change does not
touch, to make way, even with dont_touch on every other net. With the wires
of every other routed net marked fixed for the route it moved none, and the
wires are marked routed again before the database is written.

.. code-block:: text

   data: 134 register inputs moved from their hold multiplexers to the data, 0 of them behind an inverter of the design
   leaves: 21, 9 for config_staged, 50 register clocks moved between leaves, the farthest register 89.4 um from its leaf
   distribution: 4 buffers, 10 leaves moved between them, 1171 um from leaves to them
   nets: 248 held to Metal2 and Metal3, 70 with wire above Metal3, 1 removed
   antenna violations: none
   cells: 190331, none added, removed, moved or resized
   PASS spare use                    10 used spares with 25 pins: spare_1244_1431 (buf_4_0 inv_1_0 inv_4_0 nand2_1_0 slgcp_1_0 tielo_3), spare_1358_1612 (inv_1_0 inv_4_0 nand2_1_0 slgcp_1_0); 0 faults:
   PASS masks: TopVia1 TopMetal1 unchanged, 9 masks changed, no net outside the 319 of the change rerouted
   PASS  frozen       7 of 7 items passed, 224 s
   PASS  crossings    5 of 5 items passed, 285 s
   PASS  slack        39 of 39 items passed, 378 s
   PASS  rtl          7 of 7 items passed, 1637 s
   PASS  equiv        6 of 6 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 3276 s
   ERROR record       runs/signoff.csv has no row for venc-metal-eco: run once with --record, and commit it
   SIGNOFF FAIL venc-metal-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   clk: 9529 of 9565 flops behind a clock gate, up to 2 gates deep, 9253 behind a leaf gate below the root gate, 276 behind one gate only
   PASS power: idle 5.1% of full load (at most 15%), paced 55.5% of full load (at most 70%), full load 15.011 mW
   FAIL power-targets: idle above the target
   PASS metal-eco-compare: every copy register's clock within its window, least margin 0.072 ns
   PASS views: lef, lvs, liberty slow, liberty fast

Every check of the sign-off command passed but ``record``, which has no
figures for the new configuration until a run records them (run r35).
``equiv`` holds the final netlist to the patched RTL's synthesis and ``rtl``
to the patched RTL. Structure needed no entry for the three stopped buffers'
constant outputs. The frozen check counts 319 nets rerouted and no cell
added, removed, moved or resized. The worst clock-pin slew at typical rose
from 67 to 87 ps (limit 150 ps), now at ``config_staged[31]``, on one of the
copies' leaves.

Masks, from ``make check-masks`` (shapes of wires, vias and patches that
differ between the two DEFs, net by net):

=========  ==============  ====
layer      shapes changed  nets
=========  ==============  ====
Metal1     651             320
Metal2     3,290           320
Metal3     1,957           259
Metal4     214             30
Metal5     76              9
Via1       651             320
Via2       1,027           259
Via3       81              30
Via4       43              9
TopVia1    0               0
TopMetal1  0               0
=========  ==============  ====

Metal5 and Via4 change on nine nets: the tap ``clknet_0__1793_``, the
stopped levels' ``clknet_5_0_0__1793_`` and ``clknet_5_1_0__1793_``, the
distribution nets ``clknet_6_0__f__1793_`` to ``clknet_6_3__f__1793_``,
``clknet_leaf_3__1793_`` and ``u_apb.rate_drain[3]``, whose wires the tree
builder or the flow's router had put on Metal5.

=======================================  =========  =========
figure                                   r33 (1.3)  r34
=======================================  =========  =========
setup, slow                              +1.043 ns  +1.043 ns
hold, fast                               +0.065 ns  +0.065 ns
insertion (project check)                2.610 ns   2.610 ns
flops behind one gate only (clk)         410        276
sign-off cell power                      19.098 mW  18.199 mW
full load, standard cells                15.576 mW  15.011 mW
720p30, standard cells                   8.900 mW   8.336 mW
idle, standard cells                     0.773 mW   0.773 mW
views, worst difference (ps)             4.9 / 2.6  4.9 / 2.6
=======================================  =========  =========

The saving at full load and 720p30 (0.565 and 0.564 mW) is what the
specification derived from r33's reports before the run, about 0.55 mW. The
idle figure does not move, as derived, since the APB root gate is closed
over the idle window, and the release's idle target of 0.67 mW is missed.

Not checked here: the density rules, and a chip-level LVS of the new LVS
netlist against the GDS.
