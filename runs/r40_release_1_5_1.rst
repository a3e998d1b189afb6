r40: release 1.5.1 from a clean checkout
=========================================

Release 1.5 had put the kit's density deck into its release configuration.
The deck's TopMetal2 global minimum (TM2.c) can't be met by a block that
draws no TopMetal2, so ``make signoff`` ended in SIGNOFF OPEN (r39).
Release 1.5.1 changes no shape of the layout. The release configuration
(``signoff/venc_fill.toml``) now judges the filled layout as a block: the
kit's main and extra rules with the fill in the GDS, the own fill rules, LVS,
frozen and the cell power goal. The density rules run in a configuration of
their own (``signoff/venc_fill_density.toml``, ``make signoff-density``,
``--only drc``), where TM2.c stays open under a 'tool:' row of
``signoff/pending``. ``make check-chip-layers`` (part of ``make check-own``)
stands in for TM2.c. It fails on the delivered GDS with one TopMetal2 square
added (``make check-chip-layers-bad``).

A fresh clone of commit ae3236a with ``build/`` linked to a new, empty folder
ran, in this order: ``make final``, then side by side
``make signoff SIGNOFF_FLAGS=--record``, ``make signoff-density`` and the
chain ``make power-figures``, ``make views``, ``make check-views``,
``make check-views-bad``, ``make lanes``, ``make link-frame`` and
``make check-own-cases``. CI ran from a fresh clone of the same commit with
an empty HOME.

Results
-------

``make final`` took 314 s and gave release 1.3's, release 1.4's and release
1.5's delivered DEFs byte for byte:

.. code-block:: text

   0aa9a7eef65acd4fa383722c47f9f27b  build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def
   eb438de2f84f3d6f4b3bcd66fcf01092  build/venc/flow/results/ihp-sg13g2/venc/metal_eco/6_final.def
   f85c6298e9e889202f877ee9d9f09b4c  build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def

The release configuration gives SIGNOFF PASS (``make signoff`` took
3,624 s, DRC 3,228 s of it):

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 375 s
   PASS  slack        39 of 39 items passed, 536 s
   PASS  lvs          11 of 11 items passed, 943 s
   PASS  drc          4 of 4 items passed, 3228 s
           note: nothing fails under the pending row venc-fill:drc:rule/TM2.c in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=18.681 period_ns=8.51 setup_slack_ns=1.0434 hold_slack_ns=0.065288 ... cell_power_mw=18.199
   SIGNOFF PASS venc-fill: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS insertion: clk 2.611 ns at the slow corner (at most 2.7 ns), apb_pclk 0.638 ns
   PASS power: idle 5.1% of full load (at most 15%), paced 55.5% of full load (at most 70%), full load 15.072 mW
   PASS chip-layers: no shape on TopVia2 or TopMetal2 in 355 cells
   signoff: the sign-off command and every project check pass

The note on the TM2.c row is expected: the row serves the density run
alone, and a 'tool:' row under which nothing fails is only noted. The 19
recorded figures equal r39's, so ``runs/signoff.csv`` did not change.

The density run ends with ``drc`` open on TM2.c alone (3,278 s):

.. code-block:: text

   OPEN  drc          4 of 5 items passed, 2560 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1120.56, 861.84) in venc [open: tool: ...]
   SIGNOFF PARTIAL venc-fill (not signed off): 0 passed; open: drc; not run: lock, design, ...

Its density figures (``scripts/density_figures.py``, 800 um windows at a
400 um step) equal r37's:

=========  ======  ======  ==================  =====================
layer      global  fill    least window        greatest window
=========  ======  ======  ==================  =====================
Activ      38.13%  0.00%   36.74%              40.74%
GatPoly    25.17%  0.00%   21.65%              26.86%
Metal1     39.83%  0.00%   38.84%              41.51%
Metal2     37.53%  21.77%  26.34%              41.37%
Metal3     38.37%  19.98%  28.56%              42.16%
Metal4     38.09%  17.68%  28.14%              41.60%
Metal5     46.97%  37.58%  31.25%              53.38%
TopMetal1  33.69%  16.96%  27.38%              35.76%
TopMetal2  0.00%   0.00%   0.00%               0.00%
=========  ======  ======  ==================  =====================

The other steps:

.. code-block:: text

   full load  1.9 to 524.7 (522.8)               15.072 mW         4.859 mW            0.399 mW
   PASS power-figures: 3 runs, standard cells and SRAMs
   PASS views: lef, lvs, liberty slow, liberty fast
   PASS 7 lanes, transform: FIGURE samples_per_cycle 0.89506 stripes 2 to 8: 143360 samples in 163840 cycles, 0.87500 samples per cycle
   PASS 8 lanes, workload: FIGURE samples_per_cycle 1.00003
   PASS 12 lanes, workload: FIGURE samples_per_cycle 1.00003
   PASS link-frame: 90 stripes in 74 s

``make power-figures`` gave idle 0.773 mW, 720p30 8.368 mW and full load
15.072 mW of standard-cell power, as in r38. ``make check-views`` kept every
port of the two Liberty views within 4.9 ps (slow) and 2.6 ps (fast) of
sign-off. ``make lanes`` passed all twelve runs at 7, 8 and 12 lanes, and
``make link-frame`` the slow link over 90 stripes, both on the patched RTL
for the first time (they had last run on release 1.0.1's RTL in r22).
``make check-own-cases`` failed all 17 bad cases as it must, the new
TopMetal2 square among them, and ``make check-views-bad`` named all eight
faults. ``make port-paths``, with sign-off's slow extraction, gave the worst
port setup slack of +2.148 ns (``msk_valid``) and hold slack of +0.321 ns
(``apb_pwdata[14]``) at the slow corner:

.. code-block:: text

   group        ports  setup     worst setup path                   hold      worst hold path
   mask            35  2.148     msk_valid                          0.484     msk_data[6]
   apb             83  22.858    apb_psel                           0.321     apb_pwdata[14]

CI from a fresh clone of ae3236a (``env -i PATH=... HOME= .ci/run``) passed
in 750 s, 12.5 minutes.

What failed or was not run
--------------------------

- ``make check-views`` and ``make check-views-bad`` first stopped at once,
  because they read the sign-off report, which the side-by-side sign-off had
  not yet written. They ran again in the same checkout after sign-off ended.
- ``make check-power-targets`` ran after them and fails on release 1.4's
  own idle target, as in r35 and r38 (``FAIL power-targets: idle above the
  target``, 0.773 mW against 0.67 mW).
- ``make fill-bound``, ``make metal-eco-compare`` and ``make scan-ends``
  were not run. Their figures stay those of r38, r35 and r33. The check
  cases ran inside CI.
