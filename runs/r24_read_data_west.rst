r24: SRAM read data west of clk, clock insertion over the limit
===============================================================

The SRAM test port's read data and access pins were moved west of ``clk``,
and its write data and the scan pins east of it (commit 5166708). The worst setup path, the CTX read into the test unit, recovered,
but the clock tree came out 0.87 ns later than in r23.

.. code-block:: text

   figures: period_ns=8.51 setup_slack_ns=0.93436 hold_slack_ns=0.047746
   FAIL insertion: clk 3.336 ns at the slow corner (at most 2.7 ns), apb_pclk 0.812 ns
   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [INFO CTS-0102]  Path depth 23 - 32
   [INFO CTS-0901]  Latency 2649.7 - 3119.7 ps, skew 469.9 ps, largest slew at a register 109.2 ps, wire 364669 um

The ECO moved no clock wire (0 of 6,669 clock nets changed).

The deepest branch
------------------

Every register clock pin was traced back to its root gate, and the arrival at
the root gate and below it was read at the slow corner on the routed layout
with the flow's extraction.

==========================  ======  ==================  ==================  ====================
root gate                   flops   arrival at gate     below the gate      levels, r21 and r24
==========================  ======  ==================  ==================  ====================
``u_root_linestore``        999     0.374 / 0.621 ns    2.024 / 2.704 ns    14 / 25
``u_root_dct``              1778    0.703 / 1.111 ns    1.669 / 2.225 ns    11 / 19
``u_root_predict``          2206    0.704 / 1.111 ns    1.625 / 2.148 ns    11 / 21
``u_root_apb``              240     0.839 / 1.722 ns    1.430 / 1.453 ns    15 / 13
free clock (no root gate)   124     0 / 0 ns            2.307 / 3.232 ns    16 / 24
==========================  ======  ==================  ==================  ====================

The line-store root gate is reached first and has the deepest tree below it.
Its flops include the write-data registers beside five SRAMs at both ends of
both bands, up to 1,700 um from the bank. The tree builder bounded every tree
wire at its own minimum of 40 rows (151.2 um), so each long route of that
branch became a chain of small inverters, down to ``sg13g2_inv_1``, a new cell
every 100 to 140 um. Every other branch was then padded up to it, by up to
1.1 ns on the trunk (``u_root_apb`` reached at 1.722 ns) and by chains of
``sg13g2_buf_1`` inside the shallower trees. The arrival is flat across the
die (3.19 ns on average at every distance from the bank), so no single far
flop sets it.

In release 1.1 and in r23 the builder had not kept the bound ("Cells stand up
to 430 um apart", and 474 um in a rebuild of r23), and the same branch was
built of ``sg13g2_buf_16`` and ``sg13g2_buf_8`` with long wires. Whether the
builder keeps its bound decides about 0.9 ns, which is the variability seen
between neighbouring settings in r20.

Next
----

The tree's wire bound was set to 410 um (r25).
