r23: first layout with the pin plan
===================================

The flow's pin script placed every signal pin at the position that the new
pin plan computes from the outline, the macros, the tracks and the port list.
This first table, never committed, had the south edge in the order SRAM write
data, clock, scan, SRAM access and read data; commit 5166708 holds the next
one. The RTL, the bench, the constraints and the
synthesis netlist are those of release 1.1, and the layout settings were
unchanged, so this run shows what the pins alone do. The pin placer that
follows found every pin fixed and moved none.

.. code-block:: text

   Pins: 401 signal pins placed by the pin plan
   [INFO PPL-0002] Number of I/O             0
   PASS clock-wires: 0 of 6178 clock nets changed (115106 wire and via statements compared)
   PASS  slack        39 of 39 items passed
   figures: period_ns=8.51 setup_slack_ns=0.61978 hold_slack_ns=0.078389
   PASS insertion: clk 2.471 ns at the slow corner (at most 2.7 ns), apb_pclk 0.643 ns

Sign-off's slack and electrical groups ran on the delivered layout
(``--only slack,electrical``). The worst setup path moved from +1.102 ns to
+0.620 ns, on the same path as in release 1.1, the CTX macro's read into the
SRAM test unit's read-data register (``u_ctx.u_macro/A_DOUT[19]`` to
``u_sramtest.tst_dout[19]``). The read-data pins now stood east of ``clk``, at
x 1170 to 1322 um, so the test unit's read-data registers were pulled east,
away from the CTX macro in the south-west corner.

Paths from the ports
--------------------

``scripts/port_paths.tcl`` on the delivered layout, with the flow's
extraction (not sign-off's) and the slow corner for both setup and hold. The
farthest register is that of the worst setup path of the group.

============  =====  ========  ===============  ========  =============  =======================================
group         ports  setup     port             hold      port           farthest port register from its pin
============  =====  ========  ===============  ========  =============  =======================================
pixels        19     +2.798    ``pix_valid``    +0.516    pix_data[13]   1372 um (``u_intake.main_sof_q``)
stream        35     +2.778    ``out_ready``    +0.543    out_ready      378 um (``u_ratebuf.out_valid``)
mask          35     +2.186    ``msk_valid``    +0.266    msk_data[17]   541 um (``u_intake.msk_ready_q``)
APB           83     +22.862   ``apb_psel``     +0.320    apb_paddr[5]   158 um (``u_apb.apb_prdata[19]``)
SRAM write    128    +3.469    ``tst_bm[17]``   +0.366    tst_din[55]    217 um (``u_sramtest.bist_din[57]``)
scan          18     +2.842    scan_out[6]      +0.368    scan_in[4]     2633 um (``u_ls0.dout[0]``, chain 0's end)
SRAM access   81     +2.488    ``tst_en``       +0.396    tst_sel[0]     889 um (``ls_on[3]``, a root gate enable)
============  =====  ========  ===============  ========  =============  =======================================

The pixel pins face band 1 as the plan puts them, but the intake that they
feed sits in the middle of the band, so ``pix_*`` wires run 1.3 mm across the
band, as they did in release 1.1. Every port budget holds.

Power was not measured on this layout in this run. A scratch copy rebuilt from
the same inputs gave the same insertion (2.471 ns), 15.654 mW at full load,
9.057 mW at 720p30 and 0.793 mW idle (r25).

Next
----

The read data of the SRAM test port was moved west of ``clk``, nearest the
CTX macro (r24).
