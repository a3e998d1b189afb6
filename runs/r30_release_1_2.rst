r30: release 1.2 sign-off
=========================

Release 1.2 delivers the layout with every signal pin at the frozen pin plan,
the tree's wire bound at 410 um, trunk sizing after the tree, and the ECO that
moves the scan port buffers and their diodes beside their pins. This run was
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 5597ee5 with an empty ``build/``. It took 40.0 minutes: synthesis,
the flow, the ECO and its two checks, the whole sign-off run and
``make check-own``. ``make views``, ``make check-views``,
``make check-views-bad``, ``make port-paths`` and ``make power-figures`` then
ran in the same checkout. The delivered DEF has md5 ``2cdf45ab...``. It
differs from that of r29 only by the ECO's diode on ``scan_in[0]``.

.. code-block:: text

   PASS clock-wires: 0 of 6234 clock nets changed (115890 wire and via statements compared)
   PASS eco-frozen: signoff/venc_eco_frozen.toml lists the cells of this ECO's report
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS venc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS insertion: clk 2.481 ns at the slow corner (at most 2.7 ns), apb_pclk 0.644 ns
   PASS power: idle 4.3% of full load (at most 15%), paced 56.6% of full load (at most 70%), full load 15.459 mW
   signoff: the sign-off command and every project check pass
   pin plan flow/pin_plan.csv: 0 signal pins off the plan
   pin access: 0 faults in the obstructions around the signal pins
   PASS views: lef, liberty slow, liberty fast

``make check-views-bad`` failed each of its five bad views with the fault
named, among them a pin plan table with ``out_valid`` one track away and the
abstract before its obstructions were opened. ``make ci``, which runs the
floorplan check's case of a pin moved by one track, passed from a fresh clone
of the same commit with an empty HOME in 9.2 minutes.

Paths from the ports
--------------------

``make port-paths``, sign-off's slow extraction, slow corner for setup and
hold. The farthest register is that of the worst setup path of the group.

============  =====  ========  ===============  ========  ===============  ==========================================
group         ports  setup     port             hold      port             farthest port register from its pin
============  =====  ========  ===============  ========  ===============  ==========================================
pixels        19     +2.356    ``pix_valid``    +0.685    pix_data[10]     1368 um (``u_intake.main_sof_q``)
stream        35     +2.346    ``out_ready``    +0.446    out_data[22]     349 um (``u_ratebuf.out_valid``)
mask          35     +1.753    ``msk_valid``    +0.497    msk_data[24]     568 um (``u_intake.msk_ready_q``)
APB           83     +22.852   ``apb_psel``     +0.328    apb_paddr[9]     154 um (``u_apb.apb_prdata[18]``)
SRAM read     81     +2.650    ``tst_en``       +0.354    tst_dout[24]     870 um (``ls_on[4]``, a root gate enable)
SRAM write    128    +3.468    ``tst_din[57]``  +0.477    tst_bm[13]       217 um (``u_sramtest.bist_din[58]``)
scan          18     +2.715    scan_out[6]      +0.544    scan_in[3]       2884 um (``u_ls0.dout[0]``, chain 0's end)
============  =====  ========  ===============  ========  ===============  ==========================================

``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``, ``test_mode``,
``scan_en`` and the unread ``apb_pwdata[31:20]`` have no path of this kind.

Before and after
----------------

=====================================  ==============  ==============
figure                                 1.1 (r21)       1.2 (r30)
=====================================  ==============  ==============
signal pins                            pin placer      frozen plan
full load, standard cells              15.731 mW       15.459 mW
720p30, standard cells                 9.113 mW        8.750 mW
idle, standard cells                   0.684 mW        0.662 mW
sign-off ``power_mw``                  19.702          19.476
sign-off cell power                    19.218          18.993
setup slack (func, slow)               +1.102 ns       +0.673 ns
hold slack (fast)                      +0.070 ns       +0.032 ns
insertion, project check               2.398 ns        2.481 ns
sign-off mean clock arrival            2.217 ns        2.302 ns
port skew                              0.147 ns        0.110 ns
cells after routing                    55,211          55,882
utilization, routed                    58.41%          58.57%
IR drop, VDD                           0.061%          0.058%
views, worst port slow / fast          11.1 / 6.0 ps   9.1 / 5.0 ps
ECO: moved, added, resized             16, 10, 0       15, 10, 3
=====================================  ==============  ==============

The worst setup path is the CTX macro's read into the SRAM test unit
(``u_ctx.u_macro/A_DOUT[15]`` to ``u_sramtest.tst_dout[15]``) and the worst
hold path the test unit's write data into the rate buffer SRAM
(``u_sramtest.bist_din[63]`` to ``u_rbuf.u_macro/A_BIST_DIN[63]``, fast
corner), as in r27. Both margins are smaller than in release 1.1 and are
listed as open. ``make lanes`` and ``make link-frame`` were not run again,
since the RTL is that of release 1.1 (run r22).
