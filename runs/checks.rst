Project checks on r07
=====================

These checks cover the targets that sign-off does not measure. They ran
on the routed results of r07 (``6_final`` of the flow, 53,222 cells after
routing) with ``make check-own``, and each bad case with
``make check-own-cases``. Six of the seven pass. Idle power misses its limit
and stands in ``signoff/pending``.

=================  =============================================  ==============  =======  ========
check              figure on r07                                  limit           verdict  run time
=================  =============================================  ==============  =======  ========
check-scan         8 chains (7 x 1,211 or 1,212 flops on clk,     exact length,   pass     4 s
                   153 on apb_pclk), 8,636 of 8,636 flops,        no bit lost,
                   0 bits wrong, 0 SRAM enables in 2,504 shift    no enable in
                   cycles                                         shift
check-xprop        0 unknown samples in 43,778 clk and 9,313      none            pass     1 s
                   apb_pclk cycles
check-gating       95.7% of flops behind a clock gate             at least 90%    pass     2 s
check-insertion    clk 2.530 ns (2.409 ns without the late        at most 2.7 ns  pass     2 s
                   derate), apb_pclk 0.635 ns
check-utilization  53.53% at the floorplan, 57.31% after routing  54% at the      pass     1 s
                                                                  floorplan
check-power        idle 21.7%, 720p30 56.0% of full load          15% and 70%     fail     168 s
check-multipliers  0 toggles on 208 lane operand bits, idle run   0               pass     59 s
                   and all-masked stripe
=================  =============================================  ==============  =======  ========

How each figure is taken
------------------------

- Scan: the chains are traced in the routed netlist from each ``scan_in``
  port through buffers to ``scan_out``, and the lengths go to the testbench.
  With ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz, every
  chain is flushed with zeros, then shifts 16 ones, 16 zeros and 32
  alternating bits. Every bit must leave ``scan_out`` exactly the chain's
  length of shifts after it entered. A monitor bound into each SRAM model
  samples MEN and BIST_MEN of every port once a cycle and counts any value
  other than 0.
- Unknown outputs: the RTL runs in four states from X. Both resets are held
  together for 4 ``apb_pclk`` cycles (160 ns), the minimum of the Resets
  section of the interface description. A mixed-mask stripe follows, then
  ``rst_n`` alone for 160 ns and ``apb_presetn`` alone for 80 ns in the
  next frame. Each domain's control outputs are sampled at every falling
  edge from the second rising edge after its reset was asserted.
- Gating: a flop counts as gated when its clock pin reaches the clock port
  through at least one clock gate. On clk 8,235 of 8,483 flops are gated,
  on apb_pclk 33 of 153.
- Insertion: latest rising arrival at any register clock pin, SRAM clock
  pins included, at the slow corner with the routed parasitics and the
  functional constraints' 5% late derate. The latest pin on clk is
  ``u_dct.transpose[5][0][8]``.
- Utilization: cells and macros over the core, fill cells left out.
- Power: standard-cell power (sequential, combinational and clock groups)
  at the typical corner, with the routed parasitics and activity from the
  bench on the routed netlist. Each run goes once plain, where it must end
  in BENCH PASS, and once recording the activity of its window.
- Multipliers: toggles on the output of every lane operand register of the
  transform (``u_dct.g_lane[*].u_lane.operand_*``), found by name.

Power windows
-------------

========  ====================================================  ==========
run       window (from the bench's FIGURE lines)                length
========  ====================================================  ==========
workload  first_sample_ns 1,893.5 ns to last_sample_ns          522.8 us
          524,722.3 ns
paced     first_sample_ns 1,893.5 ns to last_sample_ns          740.7 us
          742,586.9 ns
idle      idle_start_ns 331,477.3 ns to idle_end_ns             170.2 us
          501,677.3 ns
========  ====================================================  ==========

Every window is the run's whole active window. The gate-level runs took
under 15 s plain and 40 to 70 s while recording, so no window was shortened.
All seven checks together take about 4 minutes.
The all-masked stripe runs on the RTL, from 200 ns (after the resets) to
the end of the run at 345,935.8 ns, 2,000 idle cycles after its last word.

.. code-block:: text

   workload standard cells 16.623 mW (sequential 4.942, combinational 3.303, clock 8.378), macros 0.709 mW
   paced    standard cells 9.309 mW (sequential 2.564, combinational 1.613, clock 5.132), macros 0.259 mW
   idle     standard cells 3.610 mW (sequential 0.762, combinational 0.247, clock 2.601), macros 0.003 mW
   FAIL power: idle 21.7% of full load (at most 15%), paced 56.0% of full load (at most 70%), full load 16.623 mW

Idle power
----------

No clock gate is open in the idle window, yet 3.61 mW remain, and 2.60 mW
of that is the clock group. By cell type the largest shares at idle are the
clock tree's buffers (sg13g2_buf_8 1.20 mW, buf_4 0.63 mW, buf_16
0.35 mW), the flops (0.76 mW) and the clock gates themselves (0.42 mW).
The clock still reaches 241 of the 1,756 clock gates and the 368 flops that
sit behind no gate (248 on clk, 120 on apb_pclk), and the tree buffers that
feed them switch in every cycle.

The limit of 15% is 2.49 mW, so about 1.1 mW has to go. That needs fewer
clock gates on the free-running part of the tree or gates closer to the
root, which is work on the gating and the tree, not on these checks. The
plan already names the conflict with the insertion limit: r07 keeps
0.17 ns of margin on insertion delay.

Insertion delay before and after r07
------------------------------------

The check also ran on the routed results that r07 replaced, whose tree was
built without a skew bound.

========================  ============  ========
figure                    before r07    r07
========================  ============  ========
insertion delay, clk      3.075 ns      2.530 ns
without the late derate   2.929 ns      2.409 ns
utilization after route   57.26%        57.31%
========================  ============  ========

Bad cases
---------

Each check fails on an input kept in ``tests/cases/``. The make target runs
the check's own target with that input in place of the design's.

==========================  ====================================  ====================================================
target                      bad input                             seen
==========================  ====================================  ====================================================
check-scan-bad              ``scan_broken_chain.v``               32 bits wrong on chain 0, 33 cycles with an SRAM
                                                                  enable at 1
check-xprop-bad             ``xprop_unreset_venc.sv``             ``out_eof`` unknown in 4,113 cycles
check-gating-bad            ``gating_free_clock.v``               20.0% of 10 flops gated
check-insertion-bad         ``insertion_long_clock.*``            clk 7.879 ns
check-utilization-bad       ``utilization_crowded.def``           93.33% at the floorplan
check-clock-classes-bad     ``clock_classes_unplaced.v``          ``clock_and`` (``sg13g2_and2_1``) cannot be placed on
                                                                  the clock path of ``u_dct.state[1]``
check-power-bad             ``power_busy_idle*``                  idle 100.0% of full load
check-power-breakdown-bad   ``power_breakdown_lost_cell/``        1 cell of the netlist without power (``operand_sum``)
check-power-figures-bad     ``power_figures_silent_sram/``        no activity of ``u_ls0.u_macro.A_CLK``
check-multipliers-bad       ``power_busy_idle*``,                 121 toggles in the idle run, 16 in the all-masked
                            ``multipliers_masked_busy.act``       run
==========================  ====================================  ====================================================

Left open
---------

- The activity runs need ``SIM_ACTIVITY``, the simulator's activity option,
  in ``tools/tools.mk``. Until it is there, ``check-power`` and
  ``check-multipliers`` fail with that message. The figures above were
  taken with the variable given on the make command line.
- The 15 antenna diodes of the layout are not in the routed netlist, so
  their pins get no activity. They have no output, and their load counts on
  the net's driver anyway.
- The simulation has no delays, so glitches are not in the activity.
- Macro power is reported but not judged. It rests on the SRAMs' typical
  Liberty and is an estimate.
- The all-masked check runs on the RTL only. The idle run covers the
  routed netlist.
