r12: root clock gating, gate bank and trunk
===========================================

The breakdown of r11 put 61% of the idle power in the ``clk`` trunk above the
first gates, which reached 241 gates all over the die. The RTL now gates every
unit and every SRAM clock at the root, with 20 gates at the clock entry and
124 flops left on the free clock, and the line store stops its slot phase
once the encoder is empty (specification, section "Clock gating and idle").
This record follows the layouts that took that RTL to a tree inside the
2.7 ns insertion limit. Each row is a complete layout to GDS (about 2 to 4
minutes on 8 threads) with ``make check-insertion`` and, where given,
``make check-power`` on its routed netlist.

================  ==========================================  ==============  ====================
layout            change                                      insertion, clk  idle power
================  ==========================================  ==============  ====================
r10               unit gates inside the units                 2.348 ns        21.3% (3.810 mW)
r12a              root gates in the bank, RTL step one        3.000 ns        31.4% (5.761 mW)
r12b              strong root buffer for the tree             2.465 ns        not taken
r12c              idle stop of the line store                 2.649 ns        4.4% (0.803 mW)
r12d              a strong driver beside every root gate      2.566 ns        as r12c
================  ==========================================  ==============  ====================

Insertion is the latest arrival at a register or SRAM clock pin at the slow
corner with the routed parasitics and the 5% late derate. Idle power is
standard-cell power at the typical corner as a share of full load (18.298 mW
on r12c, against 17.888 on r10).

Trunk
-----

On r12a the latest sink was ``u_ls0.dout[40]``, behind the root gate of LS0.
The tree builder had driven the trunk from ``clk`` to the bank with two
single-drive inverters:

.. code-block:: text

     1    0.053    0.274    0.250    0.273 v clkbuf_0_clk/Y (sg13g2_inv_1)
     1    0.060    0.400    0.458    0.734 ^ clkbuf_1_0__f_clk/Y (sg13g2_inv_1)
     ...                                1.360 ^ u_root_ls0.u_cell/CLK (sg13g2_slgcp_1)

A strong root buffer (``-root_buf sg13g2_buf_16`` in the tree's settings) cut
the arrival at the bank to about 0.9 ns, and insertion to 2.465 ns (r12b).

Root gate drive
---------------

With the idle stop in the RTL (r12c), the latest sink moved to the transform,
2.649 ns. The scan clock gate has only the smallest drive, and the first
buffer of each subtree stood at the centroid of its unit's sinks, hundreds of
microns from the bank:

.. code-block:: text

     1    0.112    0.710    0.694    1.116 ^ u_root_dct.u_cell/GCLK (sg13g2_slgcp_1)
     7    0.313    0.159    0.429    1.545 ^ clkbuf_0__1759_/X (sg13g2_buf_16)

The floorplan script now gives every root gate a ``sg13g2_buf_16`` beside it
in the bank, and the gate drives only that buffer (about 0.16 ns for the
pair's gate stage instead of 0.69 ns). Insertion fell to 2.566 ns at
``u_linestore.din_q[288]`` (r12d), 134 ps inside the limit.

Idle power
----------

r12a was taken with the first RTL step, in which the line store's gate stayed
open for its free-running slot phase, and the packer and rate buffer each
took the other's enable, so five root gates never closed. Idle was worse than
r10, with 1.44 mW in the line store's subtree, 0.91 mW behind the register
block's gate and 0.84 mW in the packer's. With the idle stop (r12c) every root
gate stays closed through the idle window:

.. code-block:: text

   clk trunk above the gates                     0.455   2.5%    0.455   3.9%    0.455   7.9%
   idle     standard cells 0.803 mW (sequential ...)
   PASS power: idle 4.4% of full load (at most 15%), paced 57.3% of full load (at most 70%), full load 18.298 mW

The trunk now costs 0.455 mW instead of 2.330 mW, and idle is 4.4% of full
load against the goal of 12%.

Not checked on these layouts
----------------------------

These layouts carry the RTL before the rate-control look-ahead, so they
decide the clock structure, not the final figures. Their global-route
overflow was not kept. Sign-off timing and electrical checks ran on r12d
only (both pass, setup slack +0.574 ns and hold slack +0.073 ns).
