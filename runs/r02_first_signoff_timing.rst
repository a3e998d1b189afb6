r02: first routed layout and sign-off timing
============================================

The design went to GDS, and sign-off's timing and electrical groups ran on
it, with a configuration kept in the build folder while the project's own
sign-off files are written. The whole flow, synthesis to GDS, ran in about
a minute and a half on 8 threads. Detailed routing ended with no violation and
no antenna. Setup met in both modes at every corner, but three things failed:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.004103 ns (at least 0), scan_in[4] to u_packer.fifo[3][31]$_DFFE_PN0P_/SCD
   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_ls3.u_macro/A_BIST_DIN[54] 0.8507 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _3804_/Y 318.2 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

Cause
-----

- The chains were stitched after the ports had been buffered, so each scan
  input met its first flop directly. That path had no delay for hold.
- The SRAM test bus is broadcast to all eight macros. Repair worked to the
  Liberty limit, which sign-off's maximum RC (1.12 times nominal) then
  exceeded on the longest branches.

Fix
---

- Stitching puts a buffer of its own on every scan input and output.
- Repair keeps 20% margin on slew and capacitance.

========================  =========  =========
figure                    r02        r03
========================  =========  =========
setup slack (ns)          0.510      0.592
hold slack (ns)           -0.004     0.091
slew misses (slow)        7          3
capacitance misses        1          1
ports without a buffer    1          0
========================  =========  =========

Note that r02 and r03 used a netlist with too few clock gates (see r03).
Not run: sign-off's function, logic, power and deck groups.
