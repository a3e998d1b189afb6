r29: sign-off of commit b1b57a1
===============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit b1b57a1
with an empty ``build/``, in 41.8 minutes. The delivered layout is that of
r27 and r28, and the new frozen list passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 257 s
   PASS  drc          3 of 3 items passed, 2097 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS venc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: the sign-off command and every project check pass

``make views``, ``make check-views`` and ``make check-views-bad`` then passed
in the same checkout: the LEF holds every pin at the plan with no obstruction
over a pin, and every port of both timing views agrees with sign-off within
10.8 ps (slow) and 9.6 ps (fast). The five bad views each failed with their
fault named.

The slow timing view showed one port far above the rest: ``scan_in[0]``
presented 0.117 pF, against 0.018 pF for ``scan_en`` and under 0.009 pF for
every data input. In this layout repair had taken ``scan_in_buffer_0`` off
the port, so the ECO added a buffer beside the pin, but it left the port's
antenna diode where it stood, 1,244 um away, and with it the long wire on the
pin. The reviewer had found the same on ``test_mode`` in r25 (P10). The ECO
now moves the diodes beside the pin in that case too (commit d14931e), which
cut ``scan_in[0]``'s port net to 14.8 um, and r30 signs off that layout.
