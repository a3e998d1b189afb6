Hand-off views of r10
=====================

The hand-off views were written from a copy of the routed results of r10 with
``make views`` and checked with ``make check-views`` against the
sign-off output of the same run. The views took 1.5 minutes on 4 threads and
the check 3 minutes. The LEF and the fast timing view pass. The slow timing
view misses the 50 ps limit at one port.

.. code-block:: text

   sign-off run in build/signoff/venc judged this layout
   LEF venc: 2241.12 x 1723.68 um, 403 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
     slow: block timing reproduces sign-off's 284 output slacks within 0.0 ps and its reference arrivals
     slow: 766 port checks compared, 13 ports untimed in both
     pix        setup  pix_data[15]             3.308         -56.1 ps
     pix        hold   pix_data[15]             0.621          50.1 ps
     fast: 766 port checks compared, 13 ports untimed in both
     pix        setup  pix_data[15]             4.237         -31.3 ps
     liberty slow: port pix_data[15] setup slack 3.251 ns in the view, 3.308 ns at sign-off
     liberty slow: port pix_data[15] hold slack 0.671 ns in the view, 0.621 ns at sign-off
   FAIL views: liberty slow

The 13 ports untimed in both are the twelve unread ``apb_pwdata`` bits and
``scan_en``, which functional mode holds at 0.

Extraction and derates
----------------------

The first views were extracted by the router. Their slow view gave up to
94 ps more slack than sign-off on the mask and scan ports. The router's
extraction leaves out the via resistance of the technology LEF, so its long
port nets had about half of sign-off's resistance (313 against 695 ohm on
``msk_data[0]``). The views now take their parasitics from OpenROAD's
extraction of the routed DEF, which matches the sign-off SPEF, and the
router writes the timing views from them.

The router's timing view holds the 5% on-chip variation in its setup and hold
arcs but not in its clock-to-output arcs. With the derates left out of the
wrapper, the outputs came out up to 262 ps optimistic. The wrapper therefore
reads the functional constraints with their derates, as the chip will apply
its own. A view written by OpenROAD's model writer was also tried. Its setup
and hold arcs lack the derate, and its inputs came out up to 174 ps
optimistic, so it was dropped.

The block's input slacks are timed in OpenROAD, because the router times an
output delay with a reference pin against the reference register's early
arrival, where sign-off takes the late one for setup. That moved
``out_data[5]`` by 159 ps.

==========================================  ============  ============
views                                       worst slow    worst fast
==========================================  ============  ============
router extraction, no derate in wrapper     262 ps        113 ps
router extraction                           94 ps         48 ps
OpenROAD extraction                         56 ps         31 ps
==========================================  ============  ============

Remaining miss
--------------

``pix_data[15]`` enters on the west edge at y 1108 um, and its input buffer
sits at x 1392 um, y 1153 um, so the net carries 0.26 pF. The Liberty
view lumps that net on the pin, and the driver in the wrapper sees all of it
where sign-off saw a resistive line behind the driver. The view is 56 ps
pessimistic for setup and 50 ps optimistic for hold there. The fix is in the
layout (input buffers at their pins), so the miss stands in
``signoff/pending`` until the layout is redone.

Failing cases
-------------

``make check-views-bad`` builds three bad views from the good ones, and the
check named each fault:

.. code-block:: text

   check-views with a LEF pin moved by 10 um:
     lef: pin out_valid: shapes differ from the DEF's, first Metal3 (2240.4, 209.9, 2241.12, 210.1)
   check-views with a Liberty port removed:
     liberty slow: port msk_ready is missing
   check-views with a Liberty arc 100 ps late:
     liberty fast: port pix_ready setup slack 4.197 ns in the view, 4.308 ns at sign-off
     liberty fast: port pix_ready hold slack 0.498 ns in the view, 0.398 ns at sign-off

Not checked
-----------

- The SPEF is checked only through the timing views written from it, and
  the two SDC files are not checked.
- The GDS is the flow's merged GDS, copied. Its DRC and LVS are those of the
  r10 sign-off run.
- No view was written for the typical corner or for shift mode.
