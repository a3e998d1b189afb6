r28: release sign-off stopped on the frozen list
================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 4450c7e
with an empty ``build/``. The flow and the ECO rebuilt the delivered layout of
r27 byte for byte (DEF md5 ``05bd1ad9...``), with no clock wire moved. Every
check of the sign-off run that finished passed but one:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 242 s
           fail listed: 1 frozen.except names that match no change: load_slew1813
           note: placement: frozen.except allows 17 changes

The ECO had resized three slew buffers near their limit
(``load_slew1813``, ``load_slew1920``, ``load_slew2560``, ``sg13g2_buf_1`` to
``sg13g2_buf_2``), and ``scripts/eco_frozen.py`` listed every resized cell as
an exception. Legalization moved two of them, but ``load_slew1813`` kept its
place (1769.28, 650.16 um), and a cell resized in place is no change to the
frozen placement, so sign-off failed the exception that matched nothing.
Release 1.1's ECO had resized no cell, so the case had not come up.

The script now lists a resized cell only if its place in the ECO's report
differs from the start DEF (commit b1b57a1). Sign-off's frozen and placement
checks on the same layout then passed (7 of 7 and 3 of 3). The run was
stopped during DRC once the fault was known. Before that, lock, design, size,
structure, antenna, parasitics, electrical, corners, slack, equiv, placement,
grid, crossings, bench, constrained, clocks, exceptions, sdc, routing,
macros, lvs, power, rtl, coverage, gatesim, ir and mutants had passed. DRC,
goals, faults and the record check did not run, and ``make check-own`` was
stopped. r29 is the same layout from a clean clone of b1b57a1.
