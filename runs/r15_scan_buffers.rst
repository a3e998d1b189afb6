r15: scan-input buffers beside their pins
=========================================

The views check of r14 failed at one port. The slow timing view gave
``scan_in[7]`` 55 ps less setup slack and 51 ps more hold slack than sign-off,
against 50 ps allowed, because the scan input's buffer stood far from its pin
and the view lumps that net on the pin. The port buffer script of r13 found
buffers by the port buffering's names (``input*``, ``output*``), and the scan
inputs' buffers come from scan stitching as ``scan_in_buffer_*``. Commit
d916529 took a port's buffer as the one buffer cell on its net, which moved
386 buffers instead of 370.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
d916529. Timing held (setup +1.154 ns and hold +0.071 ns in func, recovery
+1.224 ns in shift), and the global route left 37 tracks over the adjusted
capacity on 37 edges with none short of tracks. The electrical check failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 408 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ctx.u_macro/B_DOUT[19] 68.84 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_ctx.u_macro/B_DOUT[19] 68.84 fF (at most 64)

``B_DOUT`` of the CTX SRAM is the read data of its write port, which only the
SRAM test reads back. Moving 16 buffers changed the placement enough that
this net's single load moved away from the pin, and the flow's repair, which
works on estimated parasitics with a 40% margin, did not see the limit that
sign-off's extraction crossed.

The run was stopped after that failure, with the checks from DRC, LVS and
mutants onwards not run, and the views were not checked on it.

Decision
--------

The release keeps the layout of r14, which passes the whole sign-off and
every project check and misses only the views check by 5 ps. Commit 600c512
restores the port buffer script of r14, so the release commit rebuilds r14's
layout exactly. The views check stays in ``signoff/pending``. The next
layout should buffer the SRAM test read-back pins of CTX next to the macro, or
fix the capacitance by a scripted ECO on the routed database, together with
the scan-input buffers.
