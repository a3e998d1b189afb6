r06: band straps, the row gap and the decks
===========================================

Sign-off's DRC and LVS ran on the r05 layout, and both passed (DRC in 35
minutes, LVS in 9). The SRAMs are black boxes there, so markers inside them
are not judged. Among those, the kit's deck found two kinds along the edge
where rows B and C abut:

.. code-block:: text

   'M2.b'   2576 markers at y = 856.145 to 856.195 um
   'NW.b1'   516 markers spanning both macros, y = 710.27 to 1002.07 um

The macros' edge shapes come within 0.05 um of each other and their wells
closer than the 1.8 um the kit asks between wells of different nets. The floorplan now
leaves 3.78 um (one row height) between rows B and C. No cell can stand there,
as the gap lies inside both halos.

The same run added the Metal5 straps along the logic bands, in a grid of their
own because the grid generator rejects Metal1 rails that a Metal5 grid layer
does not cover. The first try started each strap pair on the ground net, so
every strap lay over the rail of the other net, and sign-off found one short
where a rail's via stack met it:

.. code-block:: text

   fail shorts: 1 shorts: VDD to VSS on Metal5 at 38.080 166.165 um

Each strap now starts on the power net and lies over a rail of its own net.

=========================  ========  ========
figure                     r05       r06
=========================  ========  ========
band 1 and 2 height (um)   464.0     460.3
Metal5 band straps         none      48
setup slack (ns)           0.894     0.883
hold slack (ns)            0.021     0.019
=========================  ========  ========

The decks were not run again on r06. IR drop and power were not run, since
they need the workload testbench.
