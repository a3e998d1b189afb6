r22: release 1.1 repeated from a clean checkout
===============================================

``make signoff THREADS=8`` ran from a clean clone of commit 9bdb1f6 with an
empty ``build/``, without ``--record``, so sign-off's record check compared
its figures with those that r21 wrote. ``make views check-views`` followed in
the same checkout, and ``make lanes`` and ``make link-frame`` ran on the RTL.
Between 0715a30 (r21) and 9bdb1f6 the grouping script gained its SRAM guard,
and documents and analysis scripts changed.

.. code-block:: text

   PASS clock-wires: 0 of 6115 clock nets changed (114506 wire and via statements compared)
   PASS eco-frozen: signoff/venc_eco_frozen.toml lists the cells of this ECO's report
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS venc-eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: the sign-off command and every project check pass
   PASS views: lef, liberty slow, liberty fast
   PASS link-frame: 90 stripes in 41 s

The delivered DEF is that of r21 byte for byte (md5 ``abe02a45...``), and
every project check gave r21's figures (insertion 2.398 ns, full load
15.731 mW, idle 4.4% and 720p30 57.9% of full load). All twelve runs of
``make lanes`` passed at 7, 8 and 12 lanes. The whole run took 30.1 minutes
on 8 threads, views included.

The flow's layout before the ECO was then signed off on its own
(``signoff run signoff/venc.toml --record``), so that the record of
``make signoff-base`` follows the new layout.

.. code-block:: text

   SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=19.699 setup_slack_ns=1.1012 hold_slack_ns=0.06806

That run took 27.3 minutes, and ``runs/signoff.csv`` holds its figures for
``venc`` beside r21's for ``venc-eco``.
