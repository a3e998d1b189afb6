r53: release 2.4 rebuilt, its density runs and CI on an idle machine
===================================================================

Release 2.4's layout (release commit 44996a7) was built again on a newly
installed machine of the same kind, from the committed files alone, and
the runs that release 2.4's records left out were made on it:

.. code-block:: text

   make final                                     (main at 4a0a389, build/ empty)
   .ci/run from a fresh clone of 44996a7, empty HOME, on the idle machine
   make signoff-density                           (both grades side by side)

The rate controller's unit test gained tags taken in the first ready cycle
(8dbf5e1); its figures are below. No RTL, constraint, flow or layout file
changed, so release 2.4's layout and its sign-off (r52) stand.

The layout
----------

``make final`` took 298 s and wrote release 2.4's three DEFs byte for byte:

.. code-block:: text

   ffa4e0cbc426cc3e51d99140a437bb02  base/6_final.def
   7ebda26296bfac946cbfe712fadaaa59  eco/6_final.def
   3286e1deb4247444551f1f91b60bb448  fill/6_final.def

CI
--

``.ci/run`` from a fresh clone of 44996a7 with an empty HOME passed in
941 s (15.7 minutes), with no other run on the machine. After the density
runs, CI from a fresh clone of 197dbe9 (this record's commit, which adds the
unit test's new decisions and these records) passed in 1,030 s (17.2
minutes), also alone on the machine. ``make unit-ratectl`` at 197dbe9
passed as below.

Density
-------

The density configuration (``make signoff-density``, drc alone) ran at both
grades on release 2.4's GDS, to try TM2.c's 'tool:' row again. Every
density rule of the layers that the block draws passes, and TM2.c fails
alone, under its row of ``signoff/pending``, as on release 2.3's GDS (r50):

.. code-block:: text

   OPEN  drc          4 of 5 items passed, 2600 s   (117.5 MHz; 2626 s at 130 MHz)
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1120.56, 861.84) in venc [open: tool: ...]
   signoff-density-grade: every grade passes (117_5 130)

The whole target took 3,294 s. The sign-off command has no setting on this
kit that leaves a layer out of the density deck (its waivers are for sky130
alone), so the row still applies. The density figures of the merged GDS
(``scripts/density_figures.py``), in percent, over the die, of fill alone,
and the least and largest 800 um window:

==========  =====  =====  ======  =======
layer       die    fill   least   largest
==========  =====  =====  ======  =======
Metal1      39.74  0.00   38.85   41.46
Metal2      37.59  21.86  28.30   39.72
Metal3      38.51  19.92  29.23   40.43
Metal4      37.88  17.32  27.96   40.23
Metal5      46.52  36.90  30.33   52.25
TopMetal1   33.47  16.95  26.64   35.88
TopMetal2   0.00   0.00   0.00    0.00
==========  =====  =====  ======  =======

Rate controller unit test
-------------------------

About one random decision in four, and directed stripe 12, now take the tag
in the first cycle in which ``rate_ready`` is 1; the rest take it after the
sweep of RBUF levels, as before. After each start the test holds the kept
level and U to the tag's, and the factor left for the next stripe to the
model's.

.. code-block:: text

   make unit-ratectl
     simulator   8099 passed, 0 failed
                 first ready cycles taken: 28 with an RBUF write, 24 with a read
                 decision cycles after the sweep: 88 with an RBUF write, 108 with a read
     Verilator   8015 passed, 0 failed
     bad model   7809 passed, 286 failed   (two cost entries changed; must fail)

Copies of the RTL outside the tree, run with the same command:

==================================================================  =====================
change                                                              failed checks
==================================================================  =====================
feedback reads the level and choice of the decision cycle           331 (57 in first-ready takes)
bit 8 of the feedback divider's remainder stuck at 0 (mutant 9)     98 of 8,099
the kept copies load only with rate_ready up and no stripe start    none; it loads
                                                                    differently only at
                                                                    edges whose values are
                                                                    never read
==================================================================  =====================

Not run
-------

The sign-off runs with the record and the release bars were not run again:
the layout is release 2.4's byte for byte, and r52 holds their results.
``make check-views-bad`` and the link cases were not run again either.
