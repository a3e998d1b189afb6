r32: decaps placed after routing on the layout of r30
=====================================================

Release 1.2 filled the rows with fill cells only, and ``flow/config.mk`` said
that the decap cells break Metal1 spacing. No earlier record named the rule,
the cells or the place, so the claim was tried on the routed layout of r30
(release 1.2, commit 5597ee5) as it stood. In a copy of its build, the
flow's fill step ran again on the routed database with the fill list
``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2
sg13g2_fill_1``, after detailed routing as before, and the GDS was written
again. Sign-off's ``drc`` and ``lvs`` checks then ran on it, each with its own
``--out``.

The fill step puts the widest cell that fits into each gap first, and
``sg13g2_fill_8`` (8 sites) and ``sg13g2_fill_4`` are as wide as or wider
than the decaps, so only 8,911 decaps went in (1,756 ``sg13g2_decap_8`` and
7,155 ``sg13g2_decap_4``, 74,231 um2), in the gaps that fill cells left.

.. code-block:: text

   [INFO DPL-0001] Placed 120084 filler instances.
   PASS  drc          3 of 3 items passed, 1592 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 407 s

The kit's deck (862 rules) found no violation, and LVS passed with the decaps
in the GDS and not in the netlist. The Metal1 claim was not reproduced, so
its comment left ``flow/config.mk``. Since the router did not see these
decaps, release 1.3 places them before detailed routing instead, where the
router keeps its Metal1 clear of them, and fills only the gaps that no decap
fits with fill cells (r31).

Not checked: the density rules (sign-off leaves them out), and a layout with
decaps in every free gap after routing, since this run placed a fifteenth of
the decaps that the rows can take.
