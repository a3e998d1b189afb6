r50: release 2.3 from a clean checkout
======================================

Release 2.3 is the rate controller's feedback and rise bound (RTL commit
3913c5d) with the ECO change that its layout needed (commit 90622cd). A fresh
clone of 90622cd with ``build/`` linked to a new, empty folder ran, in this
order:

.. code-block:: text

   make final
   make link-line7, link-grain, link-frame at both grades, then make lanes
   .ci/run from another fresh clone, with an empty HOME (beside the above)
   make signoff SIGNOFF_FLAGS=--record THREADS=7   (both grades side by side)
   make views insertion-parts scan-ends decap-capacitance spare-map
     check-own-cases check-cases, then port-paths, fill-bound and
     check-views at each grade, then scripts/density_figures.py
   make GRADE=130 check-multipliers check-fill-masks check-chip-layers
     check-clock-nets (the project checks after the one that failed)
   make GRADE=130 signoff-release-grade and GRADE=117_5, side by side

``make check-views-bad`` and the density configuration of the sign-off
command need memory that the sign-off runs took, so they started after the
release bars. ``make check-views-bad`` named each of the nine faults
(1,700 s). The density runs follow below.

The layout
----------

``make final`` took 729 s. Its DEFs equal those of the working copy in which
the flow change was made (r49) byte for byte:

.. code-block:: text

   ccab1e078f2cecb6fc161de748667ee9  build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def
   7062b9ebddac6a93e9030bc1a7a28145  build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def
   1f869f3a1c70e7d96bb097c8d6dceb59  build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def

Synthesis gave 41,238 cells (39,744 in release 2.2.1) and 9,970 flops (9,750),
98.4% of them behind a clock gate. The flow's own steps reported:

.. code-block:: text

   Trunk sizing of clk: 4 buffers taken out, free-clock flops no earlier than 1.581 ns, 13 of 48 made smaller (77 drive units), 61 sinks held
   Trunk sizing of apb_pclk: 0 buffers taken out, 22 of 33 made smaller (69 drive units), 121 sinks held
   ECO: hold: 47 delay cells for 49 endpoints under 0.12 ns at the fast corner
   ECO: reset bound: worst slack 2.038 ns from rst_n or apb_presetn in test mode
   ECO: clock wire over the pins of load_slew1868 at 1868.64 646.38, moved by 2.4 um
   ECO: cells moved 1 (port buffers and their diodes), added 47, resized 2, nets rerouted 96
   PASS clock-wires: 0 of 5266 clock nets changed (108609 wire and via statements compared)

Rate control
------------

Every link case passes at both grades, with every header following the rule
and the stream bit-exact:

.. code-block:: text

   PASS link-line7: 24 stripes at 7.69 ns in 65 s      levels 0 to 4: 0 24 0 0 0, highest RBUF level 37 words
   PASS link-line7: 24 stripes at 8.51 ns in 55 s      levels 0 to 4: 0 24 0 0 0, highest RBUF level 40 words
   PASS link-grain: 90 stripes at 7.69 ns in 211 s     levels 0 to 4: 0 17 24 33 16, highest RBUF level 45 words
   PASS link-grain: 90 stripes at 8.51 ns in 162 s     levels 0 to 4: 0 17 24 33 16, highest RBUF level 44 words
   PASS link-frame: 90 stripes at 7.69 ns in 209 s     levels 0 to 4: 0 74 4 4 8, highest RBUF level 3 words
   PASS link-frame: 90 stripes at 8.51 ns in 168 s     levels 0 to 4: 0 74 4 4 8, highest RBUF level 3 words

Release 2.2.1's RTL and testbench on the same two frames at 7.69 ns gave
levels 0 90 0 0 0 (slow link) and 0 45 40 5 0 (grain), with RBUF up to 3
and 119 words. The doubled start of each frame puts the slow-link frame's
first stripes at higher levels, and the grain frame runs one to two levels
higher throughout, since its stripes show a factor above 16 whenever RBUF
rises. ``make lanes`` passes all twelve runs at 7.69 ns (7 lanes: 0.98759
samples per cycle on the workload, 8 and 12 lanes: 1.00003).

Sign-off with the record
------------------------

The sign-off command gives SIGNOFF PASS at both grades:

.. code-block:: text

   SIGNOFF PASS venc_130-release: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS venc-release: 30 passed; not applicable: rebuilt, levels, faults, record

At 117.5 MHz every project check passes. At 130 MHz the power targets fail
on idle, by 0.001 mW, so ``make signoff`` fails at that grade:

.. code-block:: text

   PASS power: idle 5.4% of full load (at most 15%), paced 52.7% of full load (at most 70%), full load 15.320 mW
     idle: 0.823 mW, target at most 0.822 mW, missed
     720p30: 8.077 mW, target at most 11.640 mW, met
     full load: 15.320 mW, target at most 16.470 mW, met
   FAIL power-targets: idle above the target
   signoff: FAIL at grade 130, see the sign-off report and the project checks above

   (117.5 MHz) idle: 0.765 mW, 720p30: 7.739 mW, full load: 13.865 mW, all met

The checks after the failing one (multipliers, fill masks, chip layers,
clock nets) were run at 130 MHz on their own and pass. The idle power's
breakdown at 130 MHz puts the ``clk`` trunk above the root gates at
0.454 mW, against 0.424 mW on release 2.2.1's tree, with the free-clock
flops, the ``apb_pclk`` trunk and leakage as before. On this tree trunk
sizing took out 4 of the buffers that delay the free-clock flops, where
release 2.2.1's took out 10, so more single-buffer chains switch in every
cycle (0.081 mW of ``sg13g2_buf_1`` in the trunk).

==========================  ===========  ===========
figure                      117.5 MHz    130 MHz
==========================  ===========  ===========
setup, functional           +1.334 ns    +0.514 ns
setup, shift                +2.860 ns    +2.040 ns
hold                        +0.122 ns    +0.122 ns
sign-off cell power         16.920 mW    18.690 mW
static IR drop, VDD         0.098%       0.109%
``clk`` port skew, slow     0.154 ns     0.154 ns
mutants, all and control    86.7%, 85%   86.7%, 85%
coverage, lines, branches   98.6, 97.7%  98.6, 97.7%
==========================  ===========  ===========

The worst functional path at 130 MHz is now an SRAM read
(``u_ls2.u_macro/A_DOUT[51]`` to ``u_ls2.dout[51]``); release 2.2.1's
predictor path has more room on this layout.

The mutants check leaves seven survivors at both grades. Two are new, in the
rate controller's feedback: 96 (``level_rose`` stuck at 0) and 9 (bit 8 of the
divider's remainder stuck at 0). The same change on a copy of the RTL fails
the rate controller's unit test with 873 and 62 failed checks of 7,353, since
the test compares the controller's factor with the model's at every
decision; the top-level testbench's runs do not tell them apart. The other
five are release 2.2.1's, under new numbers.

Project runs
~~~~~~~~~~~~

- ``make fill-bound`` passes at both grades: worst insertion 2.275 ns, hold
  +0.094 ns, and setup +0.438 ns at 130 MHz and +1.258 ns at 117.5 MHz, all
  in the variant with grounded fill under a grounded TopMetal2 sheet.
- Port budgets (``make port-paths``): worst setup +1.475 ns at 130 MHz
  (``msk_valid``) and +2.164 ns at 117.5 MHz (``tst_en``), worst hold
  +0.354 ns (``msk_data[1]``).
- ``make check-views`` passes at both grades: ports within 9.4 ps (slow) and
  6.2 ps (fast) of sign-off, ``clk`` at 0.0098 pF in the slow view.
- ``make insertion-parts``, ``make check-own-cases`` and ``make check-cases``
  pass; ``make spare-map`` rewrote ``doc/spare_map.rst`` unchanged.
- ``make scan-ends``: chain ends 40 to 409 um from their pins. The last flop
  of chain 6, ``u_sramtest.bist_din[4]``, is 409 um from ``scan_out[6]``,
  over the specification's 400 um; release 2.2.1's farthest was 370 um. The
  target does not judge the distances, so nothing failed.
- Density figures of the delivered GDS (``scripts/density_figures.py``):
  Metal2 to Metal5 37.41, 38.29, 38.04 and 46.61%, TopMetal1 33.59%, with
  the least 800 um window at 27.68% (Metal2).

CI
~~

``.ci/run`` from a fresh clone of 90622cd with an empty HOME passed in
1,580 s (26.3 minutes), beside the link runs and the first half hour of the
sign-off runs. That is over the README's 20-minute target. The mutants check
took 997 s of it.

Release bars
~~~~~~~~~~~~

Both grades pass the release bars, with the record compared:

.. code-block:: text

   SIGNOFF PASS venc_130-release: 31 passed; not applicable: rebuilt, levels, faults   (130 MHz, 4,447 s, record 21 of 21)
   SIGNOFF PASS venc-release: 31 passed; not applicable: rebuilt, levels, faults   (117.5 MHz, 3,946 s, record 21 of 21)

The release bars judge the sign-off command's checks and the record only;
the idle target is a project check, so they pass at 130 MHz while ``make
signoff`` fails there.

Density
~~~~~~~

The density configuration (``make signoff-density``, drc alone) ran at both
grades after the release bars, to try TM2.c's 'tool:' row again. Every
density rule of the layers that the block draws passes, and TM2.c still
fails alone, under its row of ``signoff/pending``:

.. code-block:: text

   OPEN  drc          4 of 5 items passed, 3747 s   (130 MHz; 3775 s at 117.5 MHz)
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1120.56, 861.84) in venc [open: tool: ...]
