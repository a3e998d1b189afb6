r19: power baseline of release 1.0.1
====================================

Release 1.0.1 is the delivered layout of r17. This run rebuilt it from commit
82753d7 (``make final THREADS=8``; the ECO DEF has md5 ``794a600c...``, the
same as r17 and r18) and measured where its power goes, before any change for
release 1.1. The testbench, reference model and bench cases are those of
82753d7, which the locked copies equal.

What was run:

- ``make power-figures``: the bench's workload, 720p30 (``paced``) and idle
  runs on the routed netlist, and standard-cell power at the typical corner
  (1.20 V, 25 C) with the routed parasitics, over the project checks' windows
  (workload 522.8 us, 720p30 740.7 us, idle 170.2 us). Its breakdown by clock
  class and by unit is that of ``scripts/checks/power_breakdown.py``.
- ``signoff run signoff/venc_eco.toml --only power -j 6`` with its own
  ``--out``: sign-off's power on its own workload run (679.2 us).
- ``scripts/clock_network.py`` on the routed netlist and DEF, with the power
  check's per-cell reports: the ``clk`` network by class, its drivers, sinks
  per driver, enables and distances, and the power of each class.

Not run here: the rest of sign-off, the views and the project checks other
than power and clock classes; r17 and r18 ran them on this layout.

Power figures
-------------

=====================================  ==========
figure                                 r19
=====================================  ==========
standard cells, full load (workload)   19.380 mW
standard cells, 720p30                 11.640 mW
standard cells, idle                   0.822 mW
sign-off ``power_mw``                  23.523
sign-off ``internal_power_mw``         16.043
sign-off ``switching_power_mw``        7.462
sign-off ``leakage_power_mw``          0.017
sign-off ``clock_power_mw``            10.721
sign-off ``sequential_power_mw``       8.848
sign-off ``combinational_power_mw``    3.471
sign-off ``macro_power_mw``            0.482
sign-off ``workload_energy_nj``        15977.6
=====================================  ==========

Sign-off's cell power, ``power_mw - macro_power_mw``, is 23.040 mW. The goal
of release 1.1 in ``signoff/venc_eco.toml`` is 85% of it, 19.584 mW.

By clock class
--------------

=============================================  ==============  ==============  ==============
class (mW, share of the run)                   workload        720p30          idle
=============================================  ==============  ==============  ==============
clk trunk above the gates                      0.499 (2.6%)    0.499 (4.3%)    0.499 (60.7%)
clk first gate cells                           0.107 (0.6%)    0.090 (0.8%)    0.066 (8.0%)
clk gate cells below gates                     2.438 (12.6%)   1.541 (13.2%)   0.000
clk nets and buffers below the gates           7.562 (39.0%)   4.934 (42.4%)   0.000
clk free-clock flops, clock pin                0.086 (0.4%)    0.086 (0.7%)    0.086 (10.4%)
clk free-clock flops, other internal           0.010 (0.1%)    0.009 (0.1%)    0.006 (0.8%)
clk gated flops, clock pin                     2.660 (13.7%)   1.409 (12.1%)   0.000
clk gated flops, other internal                2.032 (10.5%)   1.006 (8.6%)    0.000
apb_pclk network and flops                     0.151 (0.8%)    0.151 (1.3%)    0.151 (18.4%)
data nets and combinational cells              3.821 (19.7%)   1.901 (16.3%)   0.000
leakage                                        0.014 (0.1%)    0.014 (0.1%)    0.014 (1.7%)
standard cells                                 19.380          11.640          0.822
=============================================  ==============  ==============  ==============

By unit
-------

Each unit's root gate with everything below it, mW:

==========================================  ========  ========  ========
unit                                        workload  720p30    idle
==========================================  ========  ========  ========
``u_dct``                                   3.036     1.537     0.003
``u_predict``                               3.203     1.169     0.004
``u_linestore``                             2.233     2.005     0.003
``u_intake``                                2.029     1.709     0.034
``u_packer``                                0.973     0.385     0.002
``u_apb``                                   0.937     0.936     0.002
``u_quant``                                 0.727     0.367     0.003
``u_huffman``                               0.405     0.143     0.002
``u_ratebuf``                               0.329     0.146     0.002
LS0 to LS4                                  0.991     0.627     0.010
REC, CTX, RBUF                              0.256     0.109     0.006
``u_golomb``, ``u_ratectl`` and SRAM test   0.075     0.033     0.006
==========================================  ========  ========  ========

The whole-unit table of the check (cells named in each unit, data included)
puts ``u_dct`` at 4.376 mW, ``u_predict`` at 3.944, ``u_linestore`` at 2.484
and ``u_intake`` at 2.435 in the workload run, and the top level at 0.764,
of which 0.635 mW is the idle floor (trunk, root gates and enables).

The clock network by class
--------------------------

From the ``clk`` port, a gate whose clock pin is on the trunk is a root gate
(the 20 of the bank and 18 gates of the input port registers), and a gate
below a root gate is a leaf gate.

=========================================================  ======  ===================
class                                                      cells   workload power (mW)
=========================================================  ======  ===================
trunk buffers                                              63      0.498
root gates                                                 38      0.151
buffers from the root gates to the leaf gates              547     5.139
buffers from the root gates to flops and SRAMs only        153     0.497
leaf gates                                                 1941    2.752
buffers below the leaf gates                               4689    1.569
flops on the free clock (clock pin; other)                 36      0.086; 0.018
flops behind a root gate and no leaf gate                  506     0.760; 0.134
flops behind a leaf gate                                   9023    1.900; 2.289
=========================================================  ======  ===================

The clock network without the flops takes 10.608 mW of the 19.380.

- Drivers of flops and SRAMs: 4,617, of which 3,963 are ``sg13g2_buf_1``,
  330 ``sg13g2_buf_2``, 212 ``sg13g2_inv_1``, 48 ``sg13g2_buf_4``,
  28 ``sg13g2_buf_8``, 10 ``sg13g2_buf_16`` and 21 leaf gates.
- Flops and SRAMs per such driver: 1: 927, 2: 2,624, 3: 986, 4: 29, 5 to 8:
  51. The fanout limit of 8 would need about 1,200 drivers for 9,565 sinks.
- Loads per clock buffer: 1: 1,161, 2: 2,751, 3 or 4: 1,173, 5 to 8: 367.
- Leaf gates: 1,941 for 331 enables (traced back through repair's buffers);
  313 enables are shared by 1,923 gates. The largest sets are
  ``u_intake._1076_`` (52 gates, 257 flops), ``u_dct._00520_`` (40 gates,
  200 flops) and ``u_predict._00769_`` (40 gates, 196 flops). A leaf gate
  holds 4.65 flops on average (619 gates with 3 or 4, 1,314 with 5 to 8), and
  only 22 drive their flops with no buffer below.
- Leaf gate to flop, Manhattan: median 19.1 um, 90th percentile 57.8 um,
  worst 904.2 um (``u_packer.clockgate$_125`` to ``u_packer.word_count[0]``).
  Half perimeter of each leaf gate's flops: median 47.9 um, worst 1,237 um.

The tree step's log gives the same picture: 5,432 buffers for 9,583 sinks,
path depth 9 to 14, a tree skew of 560 ps against ``-max_skew 0.5``, and
309 mm of clock wire. It aims at a slew of 83.6 ps at the registers at the
slow corner, while sign-off reads 66.5 ps at the typical corner (r17) against
a limit of 150 ps.

Where the clock power goes, and what this job fixes
---------------------------------------------------

- Synthesis splits each enable's registers over gates of four or five flops,
  within the gate's fanout limit of 8, so 331 enables have 1,941 gates. Each
  gate's clock pin switches in every cycle its root gate is open, and the
  tree from the root gates has to reach each of them: the buffers above the
  leaf gates (5.139 mW) and the leaf gates (2.752 mW) are 7.9 mW, 41% of full
  load. The tree below a gate switches only while its enable is up: 1.569 mW
  for 4,689 buffers, against 5.139 mW for 547 above. The fix is to give each
  enable fewer gates, grouped by where its flops are, so that the clock
  that switches in every cycle reaches fewer sinks. This is done in the
  layout (``flow/gate_cluster.tcl``), since synthesis keeps every gate within
  its fanout limit whatever ``-max_bits`` says (tried: 1,256 gates of at most
  8 flops at 16, 32 and 64).
- Below the leaf gates, 3,963 single-drive buffers drive one to three flops
  each, because the tree aims at a slew well under what sign-off allows and
  the flops of a small gate lie up to 60 um apart. Larger gates' trees put
  more flops on each leaf driver.
- 1,161 clock buffers have a single load: delay and repeater chains that
  balance branches to the 0.5 ns skew bound, 0.497 mW of them on the way to
  the 542 flops on the free clock or behind a root gate alone.
- Registers loaded in every cycle: 506 flops sit behind root gates with no
  leaf gate. 134 are ``u_apb``'s ``config_current`` and ``config_staged``,
  whose enables come from the APB request synchronizers, and 82 are
  ``u_predict.u_code.context_valid``. Their clock pins take 0.760 mW.

The order of the work follows the sizes: leaf gate grouping first, then the
tree's settings, with the registers last, since an RTL change needs more than
a layout to prove.
