r33: release 1.3 sign-off from a clean checkout
================================================

A fresh clone of commit ae20a37 with an empty ``build/`` (linked to a new
folder) ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt
synthesis, the flow's layout and the ECO with its checks, ran the whole
sign-off command on the delivered layout and then ``make check-own``. In the
same checkout ``make views``, ``make check-views``, ``make check-views-bad``
and ``make power-figures`` followed. The delivered DEF equals that of r31
byte for byte (MD5 0aa9a7ee), so every figure of r31 stands.

.. code-block:: text

   ECO: cells moved 0 (port buffers and their diodes), added 1, resized 0, nets rerouted 2
   PASS clock-wires: 0 of 6091 clock nets changed (115170 wire and via statements compared)
   PASS eco-frozen: signoff/venc_eco_frozen.toml lists the cells of this ECO's report
   PASS spare groups                 56 of 56 groups, 824 spare cells, 232 ties
   PASS spare ties                   0 faults
   PASS spare reach                  9718 registers, farthest 204.7 um from a group, 162 beyond 200 um, at most 220 um
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  lvs          11 of 11 items passed, 733 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS venc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: setup_slack_ns=1.0434 hold_slack_ns=0.065288 power_mw=19.579 cell_power_mw=19.098
   PASS gating: 98.4% of 9718 flops behind a clock gate (at least 90%)
   PASS insertion: clk 2.610 ns at the slow corner (at most 2.7 ns), apb_pclk 0.638 ns
   PASS power: idle 5.0% of full load (at most 15%), paced 57.1% of full load (at most 70%), full load 15.576 mW
   signoff: the sign-off command and every project check pass
   PASS views: lef, liberty slow, liberty fast

``make check-views-bad`` named all five faults of its bad views. The whole
``make signoff`` took 49 minutes 48 seconds, DRC 2,533 s of it against 1,963 s
in r30, with the decaps in the rows and CI running beside it. CI from a separate fresh clone of
the same commit with an empty HOME passed in 8 minutes 18 seconds, beside
this run.

============================  ============  ============  ============
figure                        r30 (1.2)     r33 (1.3)     limit
============================  ============  ============  ============
setup, slow                   +0.673 ns     +1.043 ns     0
hold, fast                    +0.032 ns     +0.065 ns     0
insertion (project check)     2.481 ns      2.610 ns      2.7 ns
sign-off cell power           18.993 mW     19.098 mW     19.584 mW
full load, standard cells     15.459 mW     15.576 mW     16.47 mW
720p30, standard cells        8.750 mW      8.900 mW      11.640 mW
idle, standard cells          0.662 mW      0.773 mW      0.822 mW
IR drop, VDD                  0.058%        0.090%        3%
views, worst difference       9.1 / 5.0 ps  4.9 / 2.6 ps  50 ps
decaps                        0             113,450
spare logic cells             0             712
farthest scan chain end       2,891 um      1,673 um
ECO: moved, added, resized    15, 10, 3     0, 1, 0
============================  ============  ============  ============

Not checked here: the density rules, which sign-off leaves out, and an
antenna round after detailed routing with decaps in the rows, which neither
layout needed.
