r08: first whole sign-off run, and what it changed
==================================================

The whole sign-off command ran for the first time on the r07 layout
(commit 605c741), with the testbench passing. It took 36 minutes on 8 cores.
Twenty-five checks passed, among them bench, gatesim, mutants, equiv, rtl,
structure, slack, clocks, power, ir and lvs. Five failed:

.. code-block:: text

   FAIL  crossings    67 crossings with no [[crossing]] entry: u_apb.force_near (apb_pclk) to
                      u_apb.u_core.config_staged[49] (clk) ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst u_ls4.u_macro/A_DIN[48]
                      0.6329 ns (at most 0.5952)
   FAIL  drc          rule/TV1.b: 6952 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um'
   FAIL  coverage     branches: 87.358 % (at least 90), 1306 of 1495 covered
   ERROR record       runs/signoff.csv has no row for venc

Causes and fixes
----------------

- Crossings. The qualified entry named the configuration registers by a
  pattern that matches none of them. The entry now lists the eight
  configuration registers and the status words by name.
- Electrical. One net carried the write word to the DIN pins of all five
  line-store banks. Its branch to LS4, whose pins face the southern band,
  crossed rows B and C, where no repeater can stand. Each bank now has its own
  write-data register, loaded with the bank's write request, so the placer
  puts it next to the bank's pins. This costs 320 flops.
- DRC. The Metal5 straps along the logic bands (r06) had TopVia1 arrays of
  their own at every TopMetal1 crossing, right on the via stacks of the Metal1
  rails below them. Without the connection the grid generator drops the
  straps, so the band straps were removed and the layout went back to the grid whose decks
  passed in r05. The bands are fed from the TopMetal1 straps through the rail
  stacks, every 75.6 um.
- Coverage is not yet required by the project's schedule. It stays open in
  ``signoff/pending`` with its figure.
- Record. The next whole run writes ``runs/signoff.csv``.

Figures
-------

=============================  ==========  ==========
figure                         r07         r08
=============================  ==========  ==========
setup slack, sign-off (ns)     0.603       1.050
hold slack, sign-off (ns)      0.038       0.062
SRAM input slew misses         3           0
TopVia1 spacing markers        6,952       not run
die (um)                       2224.8 x    2241.1 x
                               1712.3      1723.7
flops                          8,636       8,956
=============================  ==========  ==========

Mutant survivors of the r07 run, which need better tests: the stall counter's
enable (``u_intake.input_stall_q``), the reset of the core-alive synchronizer,
the second header word of the packer, two line-register stores of the
predictive path and the reset term of the predictive unit's clock gate.
