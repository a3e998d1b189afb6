r27: scan pins at the east end of the south edge
================================================

The scan group moved from beside ``clk`` to the east end of the south edge
(x 1380.00 to 1412.64 um), and each edge's clearance in the pin script now
comes from the macros on that edge, which left the rest of the table as it
was. Trunk sizing ran with the 30 ps window of r26. The change moved the
placement, so the tree came out differently again.

.. code-block:: text

   Trunk sizing: 11 of 48 trunk buffers made smaller (43 drive units), 60 sinks held
   [INFO CTS-0901]  Latency 1826.1 - 2373.9 ps, skew 547.8 ps, largest slew at a register 106.2 ps, wire 364658 um
   PASS clock-wires: 0 of 6234 clock nets changed (115890 wire and via statements compared)
   PASS insertion: clk 2.481 ns at the slow corner (at most 2.7 ns), apb_pclk 0.644 ns
   figures: period_ns=8.51 setup_slack_ns=0.67348 hold_slack_ns=0.03169
   PASS power: idle 4.3% of full load (at most 15%), paced 56.6% of full load (at most 70%), full load 15.459 mW

============================  ============  ============  ============
figure                        r25           r27           limit
============================  ============  ============  ============
insertion (project check)     2.283 ns      2.481 ns      2.7 ns
setup, func, slow             +1.135 ns     +0.673 ns     0
hold, fast                    +0.069 ns     +0.032 ns     0
full load, standard cells     15.792 mW     15.459 mW     16.47 mW
720p30, standard cells        9.026 mW      8.750 mW      11.640 mW
idle, standard cells          0.872 mW      0.662 mW      0.822 mW
``clk`` trunk, idle           0.580 mW      0.369 mW
ECO clock nets changed        0 of 6,126    0 of 6,234    0
============================  ============  ============  ============

Every target is met. The worst setup path is again the CTX read into the test
unit (``u_ctx.u_macro/A_DOUT[15]`` to ``u_sramtest.tst_dout[15]``), and the
worst hold path is the test unit's write data into the rate buffer SRAM
(``u_sramtest.bist_din[63]`` to ``u_rbuf.u_macro/A_BIST_DIN[63]``, fast
corner), 32 ps above 0, against 48 ps in r24 on the same path. Insertion rose
by 0.2 ns against r25 with the new placement, which is the builder's
variability of r25, not the trunk sizing (which holds every trunk sink within
30 ps).

The global route left 67 tracks over the adjusted capacity on 65 gcell
edges, all with free tracks, and detailed routing ended with no violation.
29 of the congested edges lie within 60 um of the die edge, all in the 10 um
strips between the die edge and the SRAMs ``u_ls4`` (east) and ``u_ls2``
(west), one track over each, and none at a pin group.

This layout is the one that r28 signs off from a clean checkout of commit
4450c7e.
