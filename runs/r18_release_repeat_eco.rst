r18: the release 1.0.1 line repeats r17
=======================================

``make signoff THREADS=8`` ran from a clean clone of commit 862d299 with an
empty build folder, followed by ``make views check-views`` in the same clone.
The design, constraints, flow, ECO and tool settings there are those of
commit 8c677b7 (r17); the commits between change only documents. The run did
not record its figures, so sign-off's record check compared them with those
that r17 recorded.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  slack        39 of 39 items passed, 204 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS venc-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS insertion: clk 2.333 ns at the slow corner (at most 2.7 ns), apb_pclk 0.648 ns
   PASS utilization: 59.43% at routed (57324 cells of 1098039 um2, macros 1146983 um2, core 3777853 um2), inside the frozen outline
   PASS power: idle 4.2% of full load (at most 15%), paced 60.1% of full load (at most 70%), full load 19.380 mW
   signoff: the sign-off command and every project check pass
   PASS views: lef, liberty slow, liberty fast

The delivered (ECO) DEF is byte for byte that of r17 (MD5 794a600c...), so
every figure of r17 stands: setup slack +0.938 ns, hold slack +0.072 ns,
766 port checks compared at each corner by the views check. Synthesis, the
flow's layout and the ECO took under two minutes on this machine; the
sign-off run and the project checks took 25 minutes, most of it DRC; the
views and their check took 2 minutes.

In the same session ``make lanes`` passed all twelve runs (7, 8 and 12 lanes)
on commit 862d299, and ``make link-frame`` passed (90 stripes, 0 refused
cycles, STALL_COUNT 0, bit-exact, 37 s) on commit 51d2cd5, whose RTL and bench
are those of 862d299.

Not run: ``make check-views-bad`` and ``make power-figures`` (run in r17 on
the same layout).
