r46: release 2.2 from a clean checkout
======================================

Release 2.2 mends three faults of release 2.1 (r45) on one new layout from
``rtl/``, at both grades. A fresh clone of the release commit 80eeb70 with
``build/`` linked to a new, empty folder ran, in this order:

.. code-block:: text

   make final
   make signoff SIGNOFF_FLAGS=--record THREADS=7   (both grades side by side)
   then side by side, each leading to make final:
     make signoff-release THREADS=6                (both grades)
     make signoff-density SIGNOFF_GRADES=117_5 THREADS=4
     make GRADE=130 fill-bound; make GRADE=117_5 fill-bound;
       make GRADE=130 port-paths; make GRADE=117_5 port-paths;
       make insertion-parts; make scan-ends
     make views; make GRADE=130 check-views; make GRADE=117_5 check-views;
       make check-views-bad; make check-own-cases; make check-cases
     make GRADE=130 and GRADE=117_5 check-multipliers check-fill-masks
       check-chip-layers check-clock-nets   (the project checks after the
       power targets, which stopped check-own)
   make signoff-density SIGNOFF_GRADES=130 THREADS=4  (started beside them)

Beside it, the working tree at the same commit ran ``make lanes``,
``make link-frame`` at 7.69 ns and ``make link-grain`` at both grades, a
clean checkout of release 2.1's commit 6d2a666 ran ``make final`` in a
folder of its own, and CI ran from a fresh clone of 80eeb70 with an empty
HOME.

Results
-------

``make final`` took 418 s. Its DEFs equal those of the working tree's build
of the same commit byte for byte:

.. code-block:: text

   0c984b6029af93582710372a53f96f63  build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def
   1ce9703762e0f48ec4e7b03bd38bd7b6  build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def
   be7371b34ecd86145e0e5c723c407cd0  build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def

The clean checkout of 6d2a666 gave r44's three DEFs byte for byte
(b48c2291..., b2e6df7a..., db5023d0...) in 413 s.

The sign-off command gives SIGNOFF PASS at both grades with the record
written, but ``make signoff`` fails at both, on the idle power target of the
project checks alone:

.. code-block:: text

   SIGNOFF PASS venc_130-release: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS power: idle 5.7% of full load (at most 15%), paced 52.2% of full load (at most 70%), full load 15.533 mW
     idle: 0.886 mW, target at most 0.822 mW, missed
     720p30: 8.110 mW, target at most 11.640 mW, met
     full load: 15.533 mW, target at most 16.470 mW, met
   FAIL power-targets: idle above the target
   signoff: FAIL at grade 130, see the sign-off report and the project checks above

   SIGNOFF PASS venc-release: 30 passed; not applicable: rebuilt, levels, faults, record
     idle: 0.825 mW, target at most 0.822 mW, missed
   signoff: FAIL at grade 117_5, see the sign-off report and the project checks above

``check-own`` stops at the first failing check, so the four after it ran on
their own and passed at both grades (multipliers idle in the idle run and on
an all-masked stripe, fill masks, no shape on TopVia2 or TopMetal2, 5,228 of
5,228 clock nets marked CLOCK). Every check before it passed: scan, X
propagation, gating (98.4% of 9,750 flops), insertion (2.138 ns), utilization
(58.85%), the power breakdown and figures.

The idle miss
-------------

At idle the ``clk`` trunk above the root gates switches in every cycle and
draws 0.472 mW at 130 MHz, against 0.357 mW in release 2.1, 53% of the idle
figure. The tree builder made this layout's trunk 73 buffers and 16 levels
deep, against 54 and 13 on release 2.1's placement (release 2.1's build of
6d2a666 here), with chains of single ``sg13g2_buf_1`` stages down to the
free-clock flops' leaf buffers, and trunk sizing could shrink 4 of the 73
(6 of 54 before) within its window of 80 ps late and 30 ps early. The latest
sink also moved from 1.978 to 2.138 ns. No tree setting was tried on this
layout, so the figure stands as a miss for the next layout.

========================================  ==========  ===========
idle, 130 MHz                             r44         r46
========================================  ==========  ===========
standard cells                            0.737 mW    0.886 mW
``clk`` trunk above the root gates        0.357 mW    0.472 mW
trunk buffers, tree levels                54, 13      73, 16
========================================  ==========  ===========

Other figures
-------------

Sign-off timing (slow corner for setup, fast for hold), from the record:

==========================  ===========  ===========
figure                      117.5 MHz    130 MHz
==========================  ===========  ===========
setup, functional           +1.201 ns    +0.381 ns
setup, shift                +1.280 ns    +0.460 ns
hold                        +0.119 ns    +0.119 ns
sign-off cell power         17.224 mW    19.022 mW
static IR drop, VDD         0.102%       0.113%
==========================  ===========  ===========

``make fill-bound`` at 130 MHz, from that grade's recorded extraction:

.. code-block:: text

   sign-off's extraction without fill: latest clk arrival 2.209 ns at the slow corner
   PASS fill-bound: setup bounds at least 0.0 ns, hold bounds at least 0.05 ns and insertion within 2.5 ns in every variant

==============================  ==========  ===========  ===========  ==========
extraction                      insertion   least setup  least setup  least hold
                                bound (ns)  117.5 MHz    130 MHz      bound (ns)
==============================  ==========  ===========  ===========  ==========
no fill (sign-off)              2.209       1.201        0.381        0.119
floating fill (the flow's)      2.212       1.162        0.342        0.118
grounded fill                   2.221       1.096        0.276        0.115
grounded fill, TopMetal2 sheet  2.286       0.901        0.081        0.090
==============================  ==========  ===========  ===========  ==========

The other runs passed:

- ``make lanes`` at 7.69 ns: 12 of 12 runs, 7 lanes at 0.875 samples per
  cycle with every MB on the transform path.
- ``make link-frame`` at 7.69 ns: 90 stripes, 0 refused cycles, 116 s.
- ``make link-grain``: 90 stripes, 0 refused cycles, 93 s at 7.69 ns and
  141 s at 8.51 ns.
- ``make check-views`` at both grades: ports within 5.7 ps (slow) and 3.2 ps
  (fast) of sign-off, ``clk`` at 0.018 pF in the slow view and 0.020 pF in
  the fast one.
- Port budgets (``make port-paths``): worst setup +1.647 ns at 130 MHz and
  +2.467 ns at 117.5 MHz (``msk_valid``), worst hold +0.429 ns.
- Scan chain ends 23 to 370 um from their pins.
- ``make check-views-bad``: each of the nine faults fails the views check as
  it must (2,242 s). ``make check-own-cases`` (18 of 18 cases fail as they must) and ``make check-cases`` pass.

The release bars (``--release``, after the record) at 117.5 MHz give SIGNOFF
PASS with the record compared, in 4,689 s:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 2592 s
   PASS  mutants      2 of 2 items passed, 4600 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS venc-release: 31 passed; not applicable: rebuilt, levels, faults

The run at 130 MHz beside it was killed by the kernel for memory at about
2,000 s, with the density runs and ``make check-views-bad`` going at the
same time (``Out of memory: Killed process 29850 (python3)``). We stopped the
130 MHz density run to make room and ran the release bars at 130 MHz again:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 3255 s
   PASS  mutants      2 of 2 items passed, 4314 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS venc_130-release: 31 passed; not applicable: rebuilt, levels, faults

The density run at 117.5 MHz (5,131 s for drc) ends with ``drc`` open on
TM2.c alone, under its 'tool:' row, which was tried again here:

.. code-block:: text

   OPEN  drc          4 of 5 items passed, 5131 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1120.56, 861.84) in venc [open: tool: ...]

The density run at 130 MHz was stopped after 1,226 s and not run again. Its
GDS and rules are those of the run at 117.5 MHz, so it was not needed to
judge the layout, but it is not a result of r46.

The density figures (``scripts/density_figures.py``, 800 um windows at a
400 um step):

=========  ======  ======  ============  ===============
layer      global  fill    least window  greatest window
=========  ======  ======  ============  ===============
Activ      38.06%  0.00%   36.71%        40.42%
GatPoly    25.18%  0.00%   21.86%        27.93%
Metal1     39.80%  0.00%   38.87%        41.39%
Metal2     38.07%  22.37%  26.89%        47.16%
Metal3     38.79%  20.23%  27.72%        47.39%
Metal4     38.01%  17.18%  27.58%        42.81%
Metal5     46.66%  36.94%  31.16%        55.92%
TopMetal1  33.61%  17.30%  26.69%        37.84%
TopMetal2  0.00%   0.00%   0.00%         0.00%
=========  ======  ======  ============  ===============

CI (``.ci/run``, which calls ``make ci``) from a fresh clone of the release
commit 80eeb70 with an empty HOME passed twice, in 1,348 s (22.5 minutes)
beside the release bars and both density runs, and in 1,228 s (20.5
minutes) beside the release bars at 130 MHz alone. Both are over the 20
minutes that the README targets, and no run on an idle machine was made.
The mutants check took 867 and 744 s of it, against about 680 s at r45:
the bench's runs now take about 42 s together, against 34.5 s in release
2.1, with the new SRAM test, reset and grain cases, and the mutants check
repeats every run for each mutant.

Not run: a 720p60 link case, a chip-level route or LVS of the views, and
any tree setting against the idle miss.
