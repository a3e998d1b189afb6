r26: trunk sizing, and a clock wire moved by the ECO
====================================================

After the tree is built, ``flow/trunk_sizing.tcl`` takes each buffer of the
``clk`` trunk (from the pin to the root gates and the free-clock flops) down
to the smallest size at which every trunk sink keeps its slew under 0.1 ns
and its arrival within a window of its arrival before. Timing repair follows
as before. The trees below the root gates are not touched, and each root
gate's tree moves with its gate within the window.

==========================  ===========  =========  ============  ========  ========  ===============
window                      resized      idle       insertion     setup     hold      ECO clock wires
==========================  ===========  =========  ============  ========  ========  ===============
none (r25)                  0 of 47      0.872 mW   2.283 ns      +1.135    +0.069    0 changed
+5 ps late, 30 ps early     12 of 47     0.833 mW   2.288 ns      +1.227    +0.076    0 changed
30 ps either way            19 of 47     not run    2.327 ns      not run   not run   1 changed
==========================  ===========  =========  ============  ========  ========  ===============

With a 5 ps window only the flops' leaf buffers became smaller, since every
16-drive buffer that feeds a root gate would have made that gate later. With
30 ps, a tenth of the insertion margin, the buffers on the root gates came
down too, but the ECO then changed one clock net:

.. code-block:: text

   clknet_leaf_9_clk 6 of 48 wire and via statements gone, 10 new
   FAIL clock-wires: 1 of 6126 clock nets changed (115725 wire and via statements compared)

The ECO's detailed route reported one violation in its first pass and none
after the second. The net's wiring before and after differs only at
(1150.56, 984.90) um, inside the root gate bank, where its Metal3 to Metal5
via stack moved from x 1150.56 to 1151.52 um and a second stack was added at
1149.12 um. Beside it runs ``eco_net_3``, the new wire from the end of scan
chain 1 (``u_ls0.dout[45]``, in the north-west) to the scan output buffer by
its pin, on the Metal4 track at x 1150.08 um, one track from the via stack.
The scan pins stood just east of ``clk``, directly below the bank, so all
eight scan output wires, each 1.8 to 2.6 mm long, came down the spine through
the bank's clock wiring, and the router pushed the clock via aside to make
room.

Fix
---

The scan group moved to the east end of the south edge (x 1380.00 to
1412.64 um), 260 um east of the bank's centre and clear of the trunk, and the
30 ps window was kept (r27). Holding the clock nets in the ECO's router was
not tried again, since r20 had found that three ways of doing so did not
hold them.
