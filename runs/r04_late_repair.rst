r04: the last slews into the SRAMs
==================================

With the clock gates back, the r04 layout met setup (0.749 ns) and hold
(0.073 ns) at sign-off in both modes and at all three corners, and passed the
placement, grid, macro, routing and antenna checks. Electrical still failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ls4.u_macro/A_DIN[39] 0.699 ns (at most 0.5952)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The clock reached the registers at 2.48 ns on average at the slow corner,
inside the 2.7 ns limit, with 0.51 ns of skew.

Cause
-----

- Timing repair after global routing moved and rebuffered drivers of the
  line-store write data, and no design repair ran after it. The longest wire
  into ``u_ls4`` was left with too slow an edge.
- Timing repair removed the buffer in front of scan chain 7.

Fix
---

- A last design repair runs on the global routes, after timing repair, with
  the same margins (40%).
- The scan port buffers are marked so that repair leaves them in place.

=====================  ========  ========
figure                 r04       r05
=====================  ========  ========
setup slack (ns)       0.749     0.894
hold slack (ns)        0.073     0.021
slew misses (slow)     2         0
ports without buffer   1         0
=====================  ========  ========

The hold slack at the fast corner is now 21 ps. Not run: DRC, LVS, power and
IR drop, which need the workload testbench or the decks.
