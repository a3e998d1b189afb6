r31: spare cells, decaps before routing and folded scan chains
===============================================================

The first layout of release 1.3, made in the working tree after the review
of the plan (``doc/design_review.rst``, S1 to S11). Against release 1.2 it
adds the 56 spare groups of the plan, fixed before global placement, fills
every gap that a decap fits before detailed routing, and cuts the scan
chains by angle around the scan pins and folds them back, with the scan port
buffers beside their pins. The RTL, constraints, outline, macros and pin plan
are those of release 1.2.

.. code-block:: text

   Spare cells: 56 groups, 1056 cells with 232 tie cells
   Scan: chain 0 on clk, 1367 flops  (chains 1 and 2 the same, 3 to 6 1366 flops, 7 on apb_pclk 153)
   [INFO CTS-0901]  Latency 1919.4 - 2459.6 ps, skew 540.2 ps, largest slew at a register 100.3 ps, wire 360818 um
   [INFO DPL-0001] Placed 132778 filler instances.        (before detailed routing)
   [INFO DRT-0199]   Number of violations = 0.
   ECO: added eco_buffer_1 on test_mode (test_mode had no buffer, its loads up to 1647.5 um away)
   ECO: cells moved 0 (port buffers and their diodes), added 1, resized 0, nets rerouted 2
   PASS clock-wires: 0 of 6091 clock nets changed (115170 wire and via statements compared)
   PASS spare reach  9718 registers, farthest 204.7 um from a group, 162 beyond 200 um, at most 220 um

The fill step before routing placed 105,839 ``sg13g2_decap_8`` and 7,611
``sg13g2_decap_4`` (1.399 mm2, 3.89 nF at the typical corner by
``make decap-capacitance``), and left 10,619 ``sg13g2_fill_1`` and 8,708
``sg13g2_fill_2`` in gaps of one to three sites. Global routing ended with 45
gcell edges over their adjusted capacity, all with free tracks, against 65
in r30, and detailed routing with no violation. No antenna round after
routing was needed. Since the chain ends now lie near their pins, the ECO
moved no scan port buffer and added none to a scan port; its only edit is
the buffer that every layout gives ``test_mode``.

The whole sign-off run passed 30 checks, DRC and LVS with the decaps among
them, and failed ``record`` alone, because setup slack had moved from the
recorded +0.673 ns to +1.043 ns. The release run records the new figures.
The project checks then found three faults of their own, all in how they
treat the spares, which were fixed before the release:

- ``check-scan`` stopped, because the spare rule had been put between two
  methods of the netlist module's design class.
- The insertion and power checks failed on 712 drivers without parasitics,
  which were the open outputs of the spare cells.
- The power breakdown's clock-pin pass listed the spare flops, which the
  clock classes count with the data logic.

With those fixed, ``make check-own`` passed on the same layout.

==============================  =============  =============  ============
figure                          r30            r31            limit
==============================  =============  =============  ============
setup, slow (shift / func)      +0.673 ns      +1.043 / +1.106 ns  0
hold, fast                      +0.032 ns      +0.065 ns      0
insertion (project check)       2.481 ns       2.610 ns       2.7 ns
sign-off cell power             18.993 mW      19.098 mW      19.584 mW
full load, standard cells       15.459 mW      15.576 mW      16.47 mW
720p30, standard cells          8.750 mW       8.900 mW       11.640 mW
idle, standard cells            0.662 mW       0.773 mW       0.822 mW
IR drop                         0.058%         0.090%         3%
utilization after routing       58.57%         59.12%
farthest scan chain end         2,891 um       1,673 um (chain 7), 377 um (others)
ECO buffers on scan ports       9              0
==============================  =============  =============  ============

Both test paths that release 1.2 watched gained margin: the CTX read into
the test unit now leaves +1.106 ns at the slow corner in functional mode, and
the worst hold, still the test unit's write data into the rate buffer SRAM
at the fast corner, +0.065 ns. Idle power rose by 0.111 mW, of which the
decaps' leakage is 0.087 mW at the typical corner (sign-off's power
instances) and the spares' 0.0002 mW.

The clock tree's insertion rose by 0.13 ns with the same settings, and its
margin to 2.7 ns is now 0.09 ns. The latest sink is
``u_dct.transpose[4][3][6]``, at the end of the DCT root gate, two more
buffer levels and a leaf gate with an inverter pair below it; the builder's
own latency estimate rose from 2.374 ns (r30) to 2.460 ns for the new
placement. Nothing in the tree was changed for this release.

This layout is the one that r33 signs off from a clean checkout.
