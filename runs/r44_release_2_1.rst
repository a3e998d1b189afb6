r44: release 2.1 from a clean checkout
======================================

Release 2.1 adds the 130 MHz grade to release 2.0's 117.5 MHz on one
layout, closed at 7.69 ns, with the tree builder's own root cells and a
buffer beside the ``clk`` pin (r43). A fresh clone of the release commit
6d2a666 with ``build/`` linked to a new, empty folder ran, in this order:

.. code-block:: text

   make lanes; make link-frame                     (beside the rest, at 7.69 ns)
   make final
   make signoff SIGNOFF_FLAGS=--record THREADS=7   (both grades side by side)
   then side by side, each leading to make final:
     make signoff-release THREADS=6                (both grades)
     make signoff-density SIGNOFF_GRADES=117_5 THREADS=4
     make GRADE=130 fill-bound; make GRADE=117_5 fill-bound;
       make GRADE=130 port-paths; make GRADE=117_5 port-paths;
       make insertion-parts; make scan-ends
     make views; make GRADE=130 check-views; make GRADE=117_5 check-views;
       make check-views-bad
     make check-own-cases; make check-cases
   make signoff-density SIGNOFF_GRADES=130 THREADS=6  (once the release bars ended)

A clean checkout of release 2.0's commit f02fa6a ran ``make final`` in a
folder of its own, and CI ran from a fresh clone of 6d2a666 with an empty
HOME.

Results
-------

``make final`` took 305 s. Its DEFs equal those of the working tree's
build of the same commit byte for byte:

.. code-block:: text

   b48c229190677470d6253083fd6440a8  build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def
   b2e6df7a11c23660498b5f158ca34831  build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def
   db5023d01cff6a314a67fc0ba4c7906c  build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def

Both grades' release configurations give SIGNOFF PASS with every project
check at their grade (``make signoff`` took 3,579 s for both side by side):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 718 s
   PASS  power        4 of 4 items passed, 1792 s
   PASS  drc          4 of 4 items passed, 2745 s
           note: nothing fails under the pending row venc_130-release:drc:rule/TM2.c in signoff 1.6d: remove the row if its fault is mended
   PASS  mutants      2 of 2 items passed, 2814 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS venc_130-release: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS power-targets: 3 standard-cell figures within their targets
   signoff: the sign-off command and every project check pass at grade 130

   SIGNOFF PASS venc-release: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: the sign-off command and every project check pass at grade 117_5

Both record runs wrote their figures to ``runs/signoff.csv``, and both sets
stand (the 130 MHz grade's for the first time). The
release bars (``--release``, after the record) give SIGNOFF PASS at both
grades in 2,701 s, with the record compared:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS venc_130-release: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc-release: 31 passed; not applicable: rebuilt, levels, faults

Both density runs (3,504 s at 117.5 MHz with the density figures, 2,960 s
at 130 MHz) end with ``drc`` open on TM2.c alone, under its 'tool:' rows,
which were tried again here:

.. code-block:: text

   OPEN  drc          4 of 5 items passed, 2890 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1120.56, 861.84) in venc [open: tool: ...]

The density figures (``scripts/density_figures.py``, 800 um windows at a
400 um step), the same from both runs:

=========  ======  ======  ============  ===============
layer      global  fill    least window  greatest window
=========  ======  ======  ============  ===============
Activ      38.04%  0.00%   36.67%        40.53%
GatPoly    25.22%  0.00%   21.83%        27.14%
Metal1     39.80%  0.00%   38.85%        41.54%
Metal2     37.80%  22.04%  27.01%        41.73%
Metal3     38.69%  20.33%  28.48%        41.71%
Metal4     38.52%  18.14%  28.27%        41.53%
Metal5     47.12%  37.87%  31.26%        52.98%
TopMetal1  33.45%  16.87%  26.21%        36.12%
TopMetal2  0.00%   0.00%   0.00%         0.00%
=========  ======  ======  ============  ===============

``make fill-bound`` at each grade, from that grade's recorded extraction:

.. code-block:: text

   sign-off's extraction without fill: latest clk arrival 2.043 ns at the slow corner
   PASS fill-bound: setup bounds at least 0.0 ns, hold bounds at least 0.05 ns and insertion within 2.5 ns in every variant

==============================  =========  ==========  ===========  ===========  ==========
extraction                      insertion  insertion   least setup  least setup  least hold
                                (ns)       bound (ns)  117.5 MHz    130 MHz      bound (ns)
==============================  =========  ==========  ===========  ===========  ==========
no fill (sign-off)              1.978      2.043       1.351        0.531        0.121
floating fill (the flow's)      1.978      2.045       1.349        0.529        0.120
grounded fill                   1.988      2.061       1.331        0.511        0.114
grounded fill, TopMetal2 sheet  2.020      2.128       1.259        0.439        0.089
==============================  =========  ==========  ===========  ===========  ==========

The other runs passed:

- ``make lanes`` at 7.69 ns: 12 of 12 runs (7, 8 and 12 lanes), 7 lanes at
  0.875 samples per cycle with every MB on the transform path.
- ``make link-frame`` at 7.69 ns: 90 stripes, 0 refused cycles, 109 s.
- The power figures and targets, in each grade's ``check-own``: at 130 MHz
  idle 0.737 mW, 720p30 8.049 mW, full load 15.436 mW; at 117.5 MHz
  0.688, 7.712 and 13.971 mW. Sign-off's cell power is 18.777 and
  17.000 mW.
- ``make views`` and ``make check-views`` at both grades: the LEF holds 401
  signal pins at pin plan 2.0, the LVS netlist the DEF's cells, ``clk``
  presents 0.0100 pF (slow) and 0.0108 pF (fast), and the timing views lie
  within 9.2 ps (slow) and 6.3 ps (fast) of sign-off's port slacks at both
  grades. ``make check-views-bad`` names all nine faults (1,668 s).
- ``make check-own-cases``: all 18 bad cases fail as they must.
  ``make check-cases`` includes the new grade description case.
- ``make scan-ends``: every chain end within 379 um of its pin; chain 7's at
  28 and 29 um.
- ``make port-paths``: least setup 1.309 ns at 130 MHz and 2.129 ns at
  117.5 MHz (``msk_valid``), least hold 0.398 ns (``msk_data[25]``), slow
  corner.
- ``make insertion-parts``: the latest sink, ``u_ls3.read_q``, at 1.978 ns
  over 11 cells.
- Release 2.0 from f02fa6a: ``make final`` gave r42's three DEFs byte for
  byte (6c3623b9, d0bac48c and ed4548fd) in 307 s.

CI (``.ci/run``, which calls ``make ci``) from a fresh clone of the release
commit 6d2a666 with an empty HOME passed in 775 s (12.9 minutes), with both
density runs going beside it. Its equivalence check gave EQUIVALENT. CI from a fresh clone of the records commit 6cb7839, on an otherwise idle
machine, passed in 680 s.

Before and after
----------------

==========================================  ==================  ==================  ==================
figure                                      2.0 (r42), 117.5    2.1, 117.5 MHz      2.1, 130 MHz
==========================================  ==================  ==================  ==================
setup slack, slow corner, functional mode   +1.096 ns           +1.351 ns           +0.531 ns
hold slack, fast corner                     +0.120 ns           +0.121 ns           +0.121 ns
insertion, insertion check                  2.045 ns            1.978 ns            1.978 ns
insertion, worst fill bound                 2.173 ns            2.128 ns            2.128 ns
least hold bound, worst fill bound          0.084 ns            0.089 ns            0.089 ns
``clk`` pin, slow view                      0.126 pF            0.010 pF            0.010 pF
``clk`` tree cells                          5,413               4,541               4,541
full-load standard-cell power               14.877 mW           13.971 mW           15.436 mW
idle standard-cell power                    0.778 mW            0.688 mW            0.737 mW
720p30 standard-cell power                  8.241 mW            7.712 mW            8.049 mW
sign-off cell power                         17.973 mW           17.000 mW           18.777 mW
static IR drop, VDD                         0.117%              0.170%              0.188%
Metal2 to Metal4 density                    37.68 to 38.40%     37.80 to 38.69%     the same
utilization                                 59.2%               58.6%               58.6%
mutants, all and control                    86.7%, 85.0%        86.7%, 85.0%        86.7%, 85.0%
==========================================  ==================  ==================  ==================

Failed or not run
-----------------

- A first CI run, started beside the record runs, was stopped after about
  32 minutes at the floorplan with 8 GB of memory left, so that the two
  record runs' DRC kept room. Its bench had taken 455 s under that load.
  The CI run above replaced it.
- The density run of the 130 MHz grade started after the release bars, not
  beside them, for the same reason.
- The mutants check leaves release 2.0's seven survivors (9, 20, 22, 27, 99,
  105, 107) at both grades, the same draw as release 2.0
  (``runs/mutants_2_0_survivors.rst``).
- No 720p60 link case has run (review T3). The static IR drop rose from
  0.117% to 0.188% with less power, at another root gate driver, and the
  cause was not analysed.
- The sign-off ``faults`` check had no project fault listed, and ``rebuilt``
  no committed view, as in earlier releases.
