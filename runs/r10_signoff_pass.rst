r10: whole sign-off run on the main line
========================================

The layout was rebuilt from the checkout of commit 513bccd (RTL, bench,
constraints and flow unchanged up to 3863000) with ``make final``. It came
out byte for byte equal to the r09 layout, since every stage runs at a fixed
thread count. The whole sign-off run with ``--record`` then passed every
check in 33 minutes on 12 cores, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal r09's: setup slack 1.102 ns, hold slack 0.052 ns, mean
clock arrival 2.128 ns, IR drop 0.046%, 39,923 cells after synthesis.

The block is still not signed off, because the project's own power check
fails on this layout (idle at 21.3% of full load, ``runs/r09_signoff.rst``),
and sign-off requires those checks to pass as well. The 7-lane build also
stays open.
