r47: the idle trunk, the scan enable of the trunk's sinks and the test-mode resets
=================================================================================

Release 2.2 (r46) missed the project's idle target at both grades: 0.886 mW
at 130 MHz and 0.825 mW at 117.5 MHz, against 0.822 mW. These trials ran on
release 2.2's placement (its ``3_place.odb``, byte for byte), in a working
copy of its own with the CLOCK TREE stage and those after it run again. The
flow change they led to is commit 7c9f854. Trunk power figures marked
"estimate" are ``report_power`` at the typical corner on the flow's
placement estimate, at 7.69 ns, for the trunk buffers alone; on release
2.2's tree that estimate read 0.475 mW for the ``clk`` trunk and 0.092 mW for
``apb_pclk``'s, against 0.472 and 0.090 mW from the power check on the
routed layout.

The cause
---------

Release 2.2's ``clk`` trunk, from the pin to the 29 gates and the 36
free-clock flops it drives, held 73 buffers. 48 were ``sg13g2_buf_1``
(0.144 mW of the estimate), nearly all in single-fanout chains of five to
seven stages from about 1.06 ns down to leaf buffers of the free-clock flops
(the gates' enable flops ``*_on``, the reset and request synchronizers, the
intake's input flops and ``u_sramtest.enable_q``). Those flops took their
clock at 1.93 to 2.05 ns, the latest of the tree, while the registers behind
the root gates start at 1.585 ns. The tree builder balanced them to the
latest register; its skew bound (``-max_skew 0.5``) allows any arrival in the
gated registers' spread.

``apb_pclk``'s trunk, 28 buffers with five ``sg13g2_buf_16`` and twenty
``sg13g2_buf_8`` leaves for 120 free-clock flops at 25 MHz, drew 0.090 mW.
Trunk sizing worked on ``clk`` alone.

Trials
------

========  =====================================================  ==========  ===========  ===============
trial     change                                                 clk trunk   apb_pclk     worst setup
                                                                 estimate    trunk        after repair,
                                                                                          flow estimate
========  =====================================================  ==========  ===========  ===============
r46       release 2.2                                            0.475 mW    0.092 mW     +0.65 ns
1         the tree builder asked for the free-clock flops        0.585 mW    0.092 mW     not timed
          1.0 ns early (``-latency_as_skew``)
2         trunk sizing takes out free-flop buffers, both trunks  0.425 mW    0.057 mW     -0.97 ns
A         2 without the buffers taken out                        0.475 mW    0.057 mW     +0.65 ns
B         2 on ``clk`` alone                                     0.426 mW    0.092 mW     +0.65 ns
C         2 with one chain from scan_en to all 65 sinks' SCE     0.425 mW    0.057 mW     +0.65 ns
D         2 with a chain to each group of those pins             0.426 mW    0.057 mW     +0.65 ns
E         D, sizing the strongest buffers first                  0.418 mW    0.064 mW     +0.65 ns
========  =====================================================  ==========  ===========  ===============

- Trial 1 put the latest register at 2.219 ns (1.922 before) with 1.111 ns
  of skew and more 16-drive buffers, so the trunk drew more. It was dropped.
- Trial 2 took out 10 buffers. The free-clock flops at the gate bank then
  take their clock at 1.6 to 1.7 ns, held by the floor of 1.585 ns. The
  intake's chains stayed, since taking them out lifts the slew at the
  intake's clock gates over its aim.
- In trial 2 repair left ``scan_en`` to ``u_root_intake.u_cell/SCE`` at
  -0.97 ns. The way ran through a chain of about 30 ``sg13g2_buf_16`` slew
  buffers from placement across the die. The root gates take their clock
  at 0.6 to 1.2 ns, about a nanosecond ahead of the mean arrival that the
  port budget counts from. Trials A and B each closed on their own, and
  release 2.2's repair had mended that path only in its fourth row. The
  result hung on small changes elsewhere.
- Trials C and D give the trunk's 65 scan enables a branch of their own from
  the port buffer. D (three groups, 44 pins at the bank, 16 and 5 in the
  intake's region, 11 ``sg13g2_buf_8``) is what the flow keeps. Repair then
  mends the path in its fourth row and ends at +0.652 ns. That is release
  2.2's figure, set by the same ``u_ls1.dout[19]`` path.
- Trial E gave nothing over D in the two trunks together (0.482 against
  0.483 mW) and was not kept.

Full layouts from trial D
-------------------------

1. Sign-off's extraction in the ECO's start failed: "11 of 57176 loaded
   nets have no or partial parasitics", the branch's nets. They carried the
   names of their buffers, which a Verilog netlist cannot hold in one
   scope. The nets are now ``scan_enable_branch_net_N``.
2. The ECO had 197 buffers to upsize for the test-mode reset bound (worst
   -0.289 ns, against -0.075 ns in release 2.2). It rerouted 244 nets, and
   the router moved wire on four leaf clock nets, so ``check-clock-wires``
   failed ("4 of 5218 clock nets changed"). A trial that had the ECO's
   detailed route take every clock net first (``-first_nets``) changed the
   same four nets and was not kept.
3. The flow now leaves ``test_mode`` free from the tree on, so repair sizes
   the reset trees for the bypass bound as well as for the synchronizers.
   The ECO then upsizes no buffer, and the bound keeps 1.479 ns. It adds 14
   hold delay cells and one slew buffer and reroutes 31 nets.
   ``check-clock-wires`` passes. The ECO's frozen-layout list was renewed
   with ``make eco-frozen``.

Layout 3, before the comments and one guard of commit 7c9f854 were added
(its DEFs are those of 7c9f854 byte for byte), gave:

.. code-block:: text

   Trunk sizing of clk: 10 buffers taken out, free-clock flops no earlier than 1.585 ns, 8 of 63 made smaller (41 drive units), 65 sinks held
   Trunk sizing of apb_pclk: 0 buffers taken out, 25 of 28 made smaller (136 drive units), 121 sinks held
   Scan enable branch: 65 scan enables of clk trunk sinks in 3 groups on 11 sg13g2_buf_8 (44 at (1140, 861) um through 3, 16 at (1038, 1474) um through 4, 5 at (669, 1300) um through 4), 0 idle buffers removed

The sign-off command on it at 130 MHz, ``--only
parasitics,slack,clocks,electrical``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 398 s
   figures: period_ns=7.69 setup_slack_ns=0.28129 hold_slack_ns=0.11929

Functional setup is +0.281 ns (+0.381 ns in release 2.2), on a path inside
the predictor from ``u_predict.sample_index[6]`` to ``u_predict.f1_d[2]``.
Shift setup is +1.479 ns (+0.460 ns), since the test-mode reset bound no
longer limits it.

The power check (``make power-figures check-power-targets``) at each grade:

==========================================  ==========  ==========  ==========
idle figure                                 r46, 130    r47, 130    r47, 117.5
==========================================  ==========  ==========  ==========
standard cells                              0.886 mW    0.802 mW    0.746 mW
``clk`` trunk above the gates               0.472 mW    0.424 mW    0.383 mW
``clk`` free-clock flops, clock pin         0.095 mW    0.095 mW    0.086 mW
``apb_pclk`` trunk above the gates          0.090 mW    0.055 mW    0.055 mW
``apb_pclk`` free-clock flops, clock pin    0.061 mW    0.061 mW    0.061 mW
leakage                                     0.101 mW    0.101 mW    0.101 mW
720p30                                      8.110 mW    8.025 mW    7.693 mW
full load                                   15.533 mW   15.439 mW   13.972 mW
==========================================  ==========  ==========  ==========

Every figure is within its target (idle at most 0.822 mW). At 130 MHz the
idle figure keeps 0.020 mW of room.

``make GRADE=130 fill-bound`` on that run's extraction passes: the worst
variant (grounded fill under a grounded TopMetal2 sheet) bounds setup at
+0.100 ns, hold at +0.090 ns and insertion at 2.276 ns (+0.081, +0.090 and
2.286 ns in release 2.2).

These figures are from a working copy, not a clean checkout. The release
run of the change, r48, rebuilt the same three DEFs byte for byte from a
clean checkout of 7c9f854 and took its figures again.
