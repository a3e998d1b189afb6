r09: whole sign-off run after the line-store and grid fixes
============================================================

The layout of commit 47e1ab5 was built (write-data registers at every bank,
no band straps, listed crossings, feed points at the assumed chip straps), and
the whole sign-off command ran on it, then the project checks. The run was
made from a second checkout of the same commit, which has no locked limits
beside it, so the lock check read N/A there. It took 39 minutes on 10 cores,
of which DRC took most.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  crossings    5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  coverage     branches: 87.525 % (at least 90), 1312 of 1499 covered
   SIGNOFF FAIL venc (not signed off): 27 passed; failed: coverage

Coverage was run with the bench of that commit. The bench of commit 21177c4
adds a sweep of every AC run and size, and with it coverage passes (98.7% of
lines, 97.4% of branches, run on its own).

The project checks on the same layout:

.. code-block:: text

   PASS scan: 8 chains shifted intact after exactly their length, no SRAM enable during shift
   PASS gating: 95.9% of 8956 flops behind a clock gate (at least 90%)
   PASS insertion: clk 2.348 ns at the slow corner (at most 2.7 ns), apb_pclk 0.521 ns
   PASS utilization: 53.55% at floorplan, target 54%
   FAIL power: idle 21.3% of full load (at most 15%), paced 56.6% of full load (at most 70%), full load 17.888 mW
   PASS multipliers, idle run: 0 toggles on 208 lane operand bits over 170200.0 ns

Idle power
----------

At idle the leaf gates are closed, but 2.8 of the 3.8 mW is still clock
power: the tree from the root to the leaf gates, and the flops and gates that
stay on the free clock in every unit (unit-gate enables, boundary registers,
the SRAM read-capture flags, the APB side of the crossings). A fix needs those
flops gathered behind a few gates near the root, which the 2.7 ns insertion
limit allows (0.35 ns of margin). It is listed in ``signoff/pending``.

=============================  ==========  ==========
figure                         r07         r09
=============================  ==========  ==========
setup slack (ns)               0.603       1.102
hold slack (ns)                0.038       0.052
clock insertion, check (ns)    2.530       2.348
idle power, share of full      21.7%       21.3%
720p30 power, share of full    56.0%       56.6%
IR drop                        not judged  0.046%
DRC markers                    6,952       0
=============================  ==========  ==========
