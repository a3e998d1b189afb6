r21: release 1.1 sign-off
=========================

Release 1.1 delivers the layout of row q of r20: synthesis with a weight on
power, leaf clock gates grouped by location (at most 64 clock pins within
400 um each), and the ECO on the routed layout as in release 1.0.1. This run
was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0715a30 with an empty ``build/``. It took 23.4 minutes: synthesis,
the flow, the ECO and its two checks, the whole sign-off run and
``make check-own``. ``make views`` and ``make check-views`` then ran on a
checkout of the same commit, whose delivered DEF is the same byte for byte
(md5 ``abe02a45...``), against this run's sign-off folder.

.. code-block:: text

   PASS clock-wires: 0 of 6115 clock nets changed (114506 wire and via statements compared)
   PASS eco-frozen: signoff/venc_eco_frozen.toml lists the cells of this ECO's report
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS venc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS insertion: clk 2.398 ns at the slow corner (at most 2.7 ns), apb_pclk 0.642 ns
   PASS power: idle 4.4% of full load (at most 15%), paced 57.9% of full load (at most 70%), full load 15.731 mW
   PASS views: lef, liberty slow, liberty fast

The ECO moved the 16 scan port buffers beside their pins and added 10 buffers
(``test_mode``, the eight scan-out drivers, and ``net11122``, whose driver
``rebuffer11122`` stood at 81% of its capacitance limit), with no cell resized. Its ``[frozen]`` exceptions are written from its report by
``scripts/eco_frozen.py``, and the DEF comparison of every clock net found no
clock wire moved (r17 had moved two).

Before and after
----------------

=====================================  ================  ==============
figure                                 1.0.1 (r17/r19)   1.1 (r21)
=====================================  ================  ==============
full load, standard cells              19.380 mW         15.731 mW
720p30, standard cells                 11.640 mW         9.113 mW
idle, standard cells                   0.822 mW          0.684 mW
sign-off ``power_mw``                  23.523            19.702
sign-off cell power                    23.040            19.218
sign-off ``clock_power_mw``            10.721            7.370
sign-off ``sequential_power_mw``       8.848             8.474
setup slack (func, slow)               +0.938 ns         +1.102 ns
hold slack (func and shift, fast)      +0.072 ns         +0.070 ns
insertion, project check               2.333 ns          2.398 ns
sign-off clock latency                 2.119 ns          2.217 ns
port skew                              0.214 ns          0.147 ns
clock slew, typical                    66.5 ps           69.0 ps
cells after synthesis                  41,678            39,756
cells after routing                    57,324            55,211
utilization, routed                    59.43%            58.41%
IR drop                                0.082%            0.061%
views, worst port slow / fast          22.7 / 11.7 ps    11.1 / 6.0 ps
=====================================  ================  ==============

The full-load target of this release is 16.47 mW (85% of 19.380), met with
0.74 mW to spare, and sign-off's goal on cell power is 19.584 mW, met with
0.37 mW. Idle is 4.4% and 720p30 57.9% of full load.

Worst paths
-----------

==============  ============  ========  ===============================================================
mode, corner    check         slack     path
==============  ============  ========  ===============================================================
func, slow      setup         +1.102    ``u_ctx.u_macro`` to ``u_sramtest.tst_dout[4]``
shift, slow     setup         +1.212    ``rst_n`` to ``u_dct.transpose[4][0][9]`` (recovery)
func, fast      hold          +0.070    ``u_packer.stripe_bits[0]`` to ``u_dct.g_lane[1].u_lane.accumulator_sum[12]``
shift, fast     hold          +0.070    the same path
func, slow      hold          +0.210
func, typical   setup         +2.652
func, typical   hold          +0.134
==============  ============  ========  ===============================================================

The latest ``clk`` arrival is at ``u_linestore.address_q[41]``. The global
route left 99 tracks over the adjusted capacity on 83 gcell edges, with none
short of tracks, and detailed routing ended with no violation.

Clock network
-------------

========================================================  =======  ======  ===================
class                                                     1.0.1    1.1     1.1 full load (mW)
========================================================  =======  ======  ===================
trunk buffers                                             63       44      0.397
root gates (bank and input port registers)                38       23      0.109
buffers from the root gates to the leaf gates             547      414     3.504
buffers from the root gates to flops and SRAMs only       153      179     0.653
leaf gates                                                1941     604     0.804
buffers below the leaf gates                              4689     4809    1.817
flops on the free clock                                   36       36      0.086 (clock pins)
flops behind a root gate and no leaf gate                 506      410     0.567 (clock pins)
flops behind a leaf gate                                  9023     9119    1.911 (clock pins)
========================================================  =======  ======  ===================

The clock network without the flops fell from 10.608 to 7.285 mW at full
load. The 604 leaf gates serve 350 enables, 15.1 flops a gate on average.
A leaf gate's flops lie 65.5 um from it at the median (worst 385 um) and
span 250 um at the median (worst 410 um), against 19.1 um and 47.9 um before,
since each gate now drives its own tree. The tree builder still drives most
flops through small inverters with one to four flops each (3,385 drivers of
flops), but those switch only with their enable.

By unit, the root gate of ``u_dct`` with everything below it fell from 3.036
to 2.536 mW, ``u_predict`` from 3.203 to 2.843, ``u_linestore`` from 2.233 to
1.660 and ``u_intake`` from 2.029 to 1.263 mW at full load.

Not run or open
---------------

- Sign-off's DRC notes that density was not checked, and the SRAMs are the
  kit's black boxes in DRC and LVS, as in release 1.0.1.
- The mutants check leaves the same eight survivors as release 1.0.1, since
  the RTL did not change.
- ``make lanes``, ``make link-frame`` and the CI run were not repeated here.
  They run the RTL, which did not change; the bench, model and cases are the
  locked copies.
