r01: first placement of the full RTL
====================================

The full RTL was synthesized as soon as the top level landed and taken
through placement with the flow's own floorplan, macro rows, scan swap and
stitching. The floorplan met its targets at once: die aspect 1.300, 53.6% of
the core filled by cells and macros, every macro in its row and orientation,
and every capture register within 18.8 um of its DOUT pin.

Synthesis gave 40,089 cells and 8,618 flops, 95.8% of them behind a clock
gate. Its own estimate met 8.51 ns with 0.03 ns to spare. Placement did not:

.. code-block:: text

   wns max -2.88
   tns max -158.10
   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ls0.dout[7]$_DFFE_PP0P_ (recovery check against rising-edge clock clk)

Cause
-----

The layout constraints left both ``scan_en`` and ``test_mode`` free, so a
change of ``test_mode`` was timed through the reset bypass multiplexer into
the whole reset tree. ``test_mode`` is static in every mode, so that path never
switches. Repair spent most of its effort on it, and 448 further capacitance
misses came from the platform's copy of the 512x64 Liberty, whose outputs
carry a limit of 6.4e-14 pF in place of 0.064 pF.

Fix
---

- The functional constraints hold ``test_mode`` at 0 in the flow as well. Only
  ``scan_en`` stays free, which keeps shift paths in hold repair.
- The flow reads both SRAMs' Liberty and LEF from the PDK. The layout of the
  512x64 macro still comes from the platform, which sign-off reads too.

==============================  ===========  ==========
figure                          before       after (r02)
==============================  ===========  ==========
flow WNS at placement (ns)      -2.88        met
capacitance misses at placing   448          0
==============================  ===========  ==========

Not checked in this run: the clock tree, routing and sign-off.
