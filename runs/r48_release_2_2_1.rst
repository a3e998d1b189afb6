r48: release 2.2.1 from a clean checkout
=======================================

Release 2.2.1 is release 2.2's RTL on the flow change of r47 (commit
7c9f854). A fresh clone of 7c9f854 with ``build/`` linked to a new, empty
folder ran, in this order:

.. code-block:: text

   make final
   make signoff SIGNOFF_FLAGS=--record THREADS=7   (both grades side by side)
     beside it: make views insertion-parts scan-ends decap-capacitance
       spare-map check-own-cases check-cases
   the sign-off command at 117.5 MHz again, --record -j 6, after the first
     was killed for memory (below)
   make GRADE=130 signoff-release-grade THREADS=5
   make GRADE=130 port-paths fill-bound check-views; make check-views-bad
   make GRADE=117_5 signoff-release-grade THREADS=5 (after the record run)
   make GRADE=117_5 port-paths fill-bound check-views
   scripts/density_figures.py on the delivered GDS

CI ran from a fresh clone of 7c9f854 with an empty HOME beside the release
runs. ``make lanes``, ``make link-frame`` and ``make link-grain`` were not run
again: they run the RTL, which is release 2.2's, and r46 ran them.

Results
-------

``make final`` took 416 s. Its DEFs equal those of the working tree's build
of the same commit byte for byte:

.. code-block:: text

   fea80e2b46912a05fe0cbc5f62c7f86d  build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def
   d14f9573c26e4e1e0173f970c3c3612d  build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def
   dc2fd000d51a893e53cd9a158a86dd78  build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def

The floorplan and placement DEFs equal release 2.2's (r46) byte for byte.
The flow's new steps reported:

.. code-block:: text

   Trunk sizing of clk: 10 buffers taken out, free-clock flops no earlier than 1.585 ns, 8 of 63 made smaller (41 drive units), 65 sinks held
   Trunk sizing of apb_pclk: 0 buffers taken out, 25 of 28 made smaller (136 drive units), 121 sinks held
   Scan enable branch: 65 scan enables of clk trunk sinks in 3 groups on 11 sg13g2_buf_8 (44 at (1140, 861) um through 3, 16 at (1038, 1474) um through 4, 5 at (669, 1300) um through 4), 0 idle buffers removed
   hold: 14 delay cells for 15 endpoints under 0.12 ns at the fast corner
   reset bound: worst slack 1.479 ns from rst_n or apb_presetn in test mode
   cells moved 1 (port buffers and their diodes), added 15, resized 0, nets rerouted 31

Sign-off with the record
~~~~~~~~~~~~~~~~~~~~~~~~

At 130 MHz ``make signoff`` passes, the sign-off command and every project
check:

.. code-block:: text

   SIGNOFF PASS venc_130-release: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS power: idle 5.2% of full load (at most 15%), paced 52.0% of full load (at most 70%), full load 15.439 mW
     idle: 0.802 mW, target at most 0.822 mW, met
     720p30: 8.025 mW, target at most 11.640 mW, met
     full load: 15.439 mW, target at most 16.470 mW, met
   PASS power-targets: 3 standard-cell figures within their targets
   signoff: the sign-off command and every project check pass at grade 130

At 117.5 MHz the kernel killed the sign-off command for memory at about
4,500 s, after 23 checks had passed (``Out of memory: Killed process 9601
(python3)``), while the run at 130 MHz, the views and the density figures
went beside it. Its project checks then ran and all passed, the power
targets among them:

.. code-block:: text

   PASS power: idle 5.3% of full load (at most 15%), paced 55.1% of full load (at most 70%), full load 13.972 mW
     idle: 0.746 mW, target at most 0.822 mW, met
     720p30: 7.693 mW, target at most 11.640 mW, met
     full load: 13.972 mW, target at most 16.470 mW, met
   PASS power-targets: 3 standard-cell figures within their targets

The sign-off command at 117.5 MHz was run again on its own, with
``--record`` and 6 jobs, in 6,808 s:

.. code-block:: text

   SIGNOFF PASS venc-release: 30 passed; not applicable: rebuilt, levels, faults, record

So at 117.5 MHz the sign-off command and the project checks pass, but in
two runs: ``make signoff`` itself did not run through at that grade.

==========================  ===========  ===========
figure                      117.5 MHz    130 MHz
==========================  ===========  ===========
setup, functional           +1.101 ns      +0.281 ns
setup, shift                +2.299 ns      +1.479 ns
hold                        +0.119 ns       +0.119 ns
sign-off cell power         17.141 mW      18.934 mW
static IR drop, VDD         0.096%      0.106%
``clk`` port skew, slow     0.373 ns     0.373 ns
==========================  ===========  ===========

The ``clk`` port skew is sign-off's largest distance of a port register's
clock from the mean, 0.373 ns at ``rbuf_on`` against its bound of 0.5 ns
(0.115 ns in r46). The root gate enables are free-clock flops that take
``tst_en``, and trunk sizing now lets them take their clock as early as the
earliest register behind the root gates.

Release bars
~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS venc_130-release: 31 passed; not applicable: rebuilt, levels, faults   (130 MHz, 6,003 s, record 21 of 21)
   SIGNOFF PASS venc-release: 31 passed; not applicable: rebuilt, levels, faults   (117.5 MHz, 5,434 s, record 21 of 21)

Project runs
~~~~~~~~~~~~

- ``make GRADE=130 fill-bound`` passes: the worst variant bounds setup at
  +0.100 ns, hold at +0.090 ns and insertion at 2.276 ns. At 117.5 MHz on that grade's extraction: setup +0.920 ns, hold +0.090 ns, insertion 2.276 ns; PASS.
- Port budgets (``make port-paths``): worst setup +1.638 ns at 130 MHz
  (``msk_valid``) and +2.458 ns at 117.5 MHz, worst hold +0.413 ns (``apb_pwdata[15]``). The
  ``tst_en`` group keeps +1.717 ns at 130 MHz (+1.914 ns in r46).
- ``make check-views`` passes at 130 MHz: ports within 6.2 ps (slow) and
  3.5 ps (fast) of sign-off, ``clk`` at 0.010 pF in the slow view.
  At 117.5 MHz it passes with the same worst differences, 6.2 and 3.5 ps.
- ``make check-views-bad``: each of the nine faults fails the views check as it must (2,282 s).
- ``make insertion-parts``: latest sink 2.120 ns (``u_huffman.pred_y[6]``),
  the trunk 1.050 ns of it; ``make scan-ends``: 23 to 370 um;
  ``make check-own-cases`` and ``make check-cases`` pass.
- Density figures of the delivered GDS (``scripts/density_figures.py``):
  Metal2 to Metal5 38.08, 38.91, 38.03 and 46.63%, TopMetal1 33.87%, with
  the least 800 um window at 26.81% (Metal2). The density configuration of
  the sign-off command was not run on this GDS, so TM2.c and the kit's
  density rules were not judged in r48.

CI
~~

``.ci/run`` from a fresh clone of 7c9f854 with an empty HOME passed in
1,370 s (22.8 minutes), beside the release bars, the record run at
117.5 MHz and ``make check-views-bad``. That is over the README's
20-minute target; no run on an idle machine was made. The mutants check
took 844 s of it.
