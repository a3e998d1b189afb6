r35: release 1.4 sign-off from a clean checkout
================================================

A fresh clone of commit c3e642b with an empty ``build/`` (linked to a new
folder) ran ``make final``, then ``make signoff SIGNOFF_FLAGS=--record``,
which ran the whole sign-off command with ``signoff/venc_metal_eco.toml`` on
the delivered layout and then ``make check-own``. In the same checkout
``make views``, ``make check-views``, ``make check-views-bad``,
``make power-figures``, ``make check-power-targets``,
``make metal-eco-windows``, ``make metal-eco-compare``,
``make check-own-cases`` and ``make check-cases`` followed.

``make final`` gave release 1.3's delivered DEF byte for byte (MD5 0aa9a7ee,
that of r33) and the change's DEF of r34 byte for byte (MD5 eb438de2), in
5 minutes 26 seconds at commit 38b9b61; c3e642b adds only the patched RTL's
synthesis as a prerequisite of the change, which the first sign-off attempt
in this checkout had found missing. ``make metal-eco-windows`` wrote the
committed windows table again unchanged.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=1.0434 hold_slack_ns=0.065288 power_mw=18.681 cell_power_mw=18.199
   SIGNOFF PASS venc-metal-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS spare use                    10 used spares with 25 pins: spare_1244_1431 (buf_4_0 inv_1_0 inv_4_0 nand2_1_0 slgcp_1_0 tielo_3), spare_1358_1612 (inv_1_0 inv_4_0 nand2_1_0 slgcp_1_0); 0 faults:
   PASS masks: TopVia1 TopMetal1 unchanged, 9 masks changed, no net outside the 319 of the change rerouted
   PASS scan: 8 chains shifted intact after exactly their length, no SRAM enable during shift
   PASS xprop: no control output unknown in 43783 clk and 9314 apb_pclk cycles after reset
   clk: 9529 of 9565 flops behind a clock gate, up to 2 gates deep, 9253 behind a leaf gate below the root gate, 276 behind one gate only
   PASS insertion: clk 2.610 ns at the slow corner (at most 2.7 ns), apb_pclk 0.638 ns
   PASS power: idle 5.1% of full load (at most 15%), paced 55.5% of full load (at most 70%), full load 15.011 mW
   signoff: the sign-off command and every project check pass
   PASS views: lef, lvs, liberty slow, liberty fast
   PASS metal-eco-compare: every copy register's clock within its window, least margin 0.072 ns
   FAIL power-targets: idle above the target

``make signoff`` took 57 minutes 57 seconds. ``make check-views-bad`` named
all seven faults of its bad views, every case of ``make check-own-cases``
failed as it must, and ``make check-cases`` passed. CI from a fresh clone of
commit 018b7b1, which adds only documents and records to c3e642b, with an empty HOME passed
in 11.0 minutes. ``make check-power-targets``
fails on the idle target (0.773 mW against 0.67 mW) and meets the others
(8.336 mW at 720p30 and 15.011 mW at full load, against 8.899 and 15.575).
That miss stays listed; the specification derives why the change cannot
reach it.

============================  ============  ============  ============
figure                        r33 (1.3)     r35 (1.4)     limit
============================  ============  ============  ============
setup, slow                   +1.043 ns     +1.043 ns     0
hold, fast                    +0.065 ns     +0.065 ns     0
insertion (project check)     2.610 ns      2.610 ns      2.7 ns
sign-off cell power           19.098 mW     18.199 mW     19.584 mW
full load, standard cells     15.576 mW     15.011 mW     16.47 mW
720p30, standard cells        8.900 mW      8.336 mW      11.640 mW
idle, standard cells          0.773 mW      0.773 mW      0.67 mW, own
flops on a root gate only     410           276
clock-pin slew, typical       67 ps         87 ps         150 ps
views, worst difference       4.9 / 2.6 ps  4.9 / 2.6 ps  50 ps
cells added, moved, resized   1, 0, 0       0, 0, 0
nets rerouted                 2             319
============================  ============  ============  ============

Not checked here: the density rules, an LVS run of the LVS netlist against
the GDS, and the lane counts and whole-frame link on the patched RTL.
