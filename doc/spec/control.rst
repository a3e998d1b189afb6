Registers, resets and SRAM test
-------------------------------

The register file (``venc_apb``) runs on ``apb_pclk`` and owns every
crossing between the two clocks. Its core-side part (``venc_apb_core``) runs
on ``clk``, with its synchronizers on the free clock and the rest behind the
root gate ``u_root_apb``. It holds the copy of the configuration that the
core units read, the status counters, and the snapshot from which APB reads
the core-side registers. The SRAM test unit (``venc_sramtest``) runs on
``clk`` behind ``u_root_sramtest``, except its ``tst_en`` register, and drives
the test pins of every SRAM wrapper. The registers and the test port as seen
from outside are defined in the interface description, sections Registers,
Resets and SRAM test port.

Register file
~~~~~~~~~~~~~

Every APB input is registered on ``apb_pclk``. ``PSEL`` and ``PENABLE`` are
registered in every cycle, and ``PWRITE``, ``PADDR`` and ``PWDATA[19:0]`` in
every cycle with ``PSEL`` high, which is safe because the master holds them for
the whole transfer. ``PWDATA[31:20]`` is not used, since no register has a bit
above 19. ``PREADY``, ``PSLVERR`` and ``PRDATA`` come from flops.

A transfer starts when the registered inputs show its setup phase, or an
access phase that has not been answered yet. The second case is the first
transfer after an APB reset, whose setup phase can fall into the two cycles in
which the synchronized reset is still low. ``completed`` remembers that the
current access phase has been answered until the inputs show a new setup
phase or an idle bus.

===============================================  ==============================================
access                                           handling
===============================================  ==============================================
ID, configuration read or unmapped address       answered in the cycle after the setup phase is
                                                 registered (one wait state)
configuration write                              same, unless a configuration transfer is in
                                                 flight (state ``STATE_CONFIG``)
core-side register                               status request to the core (state
                                                 ``STATE_CORE``), or PSLVERR at once while the
                                                 core is seen in reset
write to a read-only core-side register          answered at once without a request
===============================================  ==============================================

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The 67 configuration bits are sent as one set with a four-phase handshake.

* A configuration write, or the core being seen in reset, sets
  ``config_dirty``.
* When ``config_dirty`` is set, no request is up, the acknowledge has fallen
  and the core is seen out of reset, ``config_req`` rises and
  ``config_dirty`` clears.
* The core side captures the APB registers into ``config_staged`` in the
  first cycle in which the synchronized request is high. If the request is
  still high in each of the next three cycles, ``config_staged`` is copied to
  the ``cfg_*`` outputs and ``config_ack`` rises.
* ``config_req`` falls when the synchronized acknowledge is seen, or when the
  core is seen in reset. ``config_ack`` falls when the request has fallen.

A configuration write is held in the wait state while a request is up and not
yet acknowledged, so the APB registers never change between the rise of the
request and the capture. The only other change is an APB reset, which drops
the request in the same instant as it resets the registers. The three cycles of
confirmation cover the two synchronizer stages and one cycle of metastability,
so a capture that an APB reset may have disturbed is always dropped and never
reaches ``cfg_*``.

The core side of this transfer, the ``cfg_*`` copy and the status snapshot
are reset by the joint reset, which is asserted only while ``rst_n`` and
``apb_presetn`` are both low. Each reset alone therefore leaves the
configuration that the core uses untouched. After a core reset the APB side
sends the whole set again, because ``config_dirty`` is set while the core is
seen in reset. That resend is what applies writes made while the core clock
was stopped, and what restarts a transfer that was given up.

The APB side gives up a transfer when it sees the core in reset, so that a
configuration write never waits on a core clock that may be stopped. Latency
from the write to ``cfg_*``, worst case, with the write made while the previous
transfer is still acknowledged:

======================================================  ==================
step                                                    time
======================================================  ==================
request falls, core side sees it, acknowledge falls     4 ``clk``
APB side sees the acknowledge low                       3 ``apb_pclk``
new request raised                                      1 ``apb_pclk``
core side sees it, captures and confirms                8 ``clk``
total after the write's PREADY                          4 ``apb_pclk`` +
                                                        12 ``clk``
======================================================  ==================

The capture step includes one ``clk`` cycle in which the root gate of the
core side opens, since the request itself is what wakes it at idle. The
total is the bound that the interface description gives.

Status snapshot
~~~~~~~~~~~~~~~

A core-side access raises ``status_req`` with the register number
(``status_select``) and, for a write to STATUS with bit 0 set,
``status_clear``. In the first cycle in which the synchronized request is high,
the core side copies the selected register into ``status_data``, clears the
start-of-frame flag if asked, and raises ``status_ack``. The APB side takes
``status_data`` into ``PRDATA`` when it sees the acknowledge, answers, and
drops the request. The next core-side access waits until the acknowledge has
fallen. At the nominal clocks a core-side access has 5 wait states.

The counters run on the core reset. ``sof_error`` loads only on an error pulse
or a clear, and an error in the cycle of a clear keeps it set. ``frame_count``
wraps. ``stall_count`` counts the ``input_stall`` pulses of the intake, one
for every cycle in which a pixel is offered and refused, whether the word
queue is full because the hold has used up the read-ahead or because a mask
word is late, and stops at its maximum.

``status_data`` is on the joint reset, not on the core reset, so a core reset
that falls between the acknowledge and the APB side taking the data leaves
the data intact. The request synchronizer and ``status_ack`` are on the core
reset, so the core side never answers while it is in reset. The APB side sees
the core reset through ``core_alive``, a flop on the core reset that is high
once the core is out of it. Its synchronizer resets to 1, so that an APB
reset alone does not look like a core reset and send the reset values to the
core.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is one of these. The names are those of the RTL, under the
instance ``u_apb``.

=====================================  =========================  ============  ==============================================
from                                   to                         scheme        reason
=====================================  =========================  ============  ==============================================
``config_req``                         ``u_core``                 synchroniser  level request of a four-phase handshake
``status_req``                         ``u_core``                 synchroniser  level request of a four-phase handshake
``u_core.config_ack``                  APB side                   synchroniser  level acknowledge of a four-phase handshake
``u_core.status_ack``                  APB side                   synchroniser  level acknowledge of a four-phase handshake
``u_core.core_alive``                  APB side                   synchroniser  level, low while the core is in reset
configuration registers (a)            ``u_core.config_staged``   qualified     stable from the request until the capture,
                                                                                load enable from the ``config_req``
                                                                                synchroniser
``status_select``, ``status_clear``    ``u_core.status_data``,    qualified     held from the request until it has drained,
                                       ``u_core.sof_error``                     enable from the ``status_req`` synchroniser
``u_core.status_data``                 ``apb_prdata``             qualified     held from the acknowledge until the request
                                                                                falls, enable from the ``status_ack``
                                                                                synchroniser
``apb_presetn``                        ``u_apb_reset_sync``       reset         APB reset release
``rst_n`` or ``apb_presetn``           ``u_joint_reset_sync``     reset         joint reset release, in ``u_core``
=====================================  =========================  ============  ==============================================

(a) ``frame_stripes``, ``near_base``, ``scale_base``, ``force_near``,
``force_scale``, ``rate_drain``, ``rate_target`` and ``scale_step``.

The SRAM test unit has no crossing. Its port is synchronous to ``clk`` and
``test_mode`` is static.

Resets
~~~~~~

===================  ==========================  ====================================
reset                clock                       what it resets
===================  ==========================  ====================================
``apb_presetn``      ``apb_pclk``                the APB side of the register file
``rst_n``            ``clk``                     the SRAM test unit
core reset           ``clk``                     every core unit, the status counters
                                                 and handshake, ``core_alive``
joint reset          ``clk``                     the configuration transfer, ``cfg_*``
                                                 and ``status_data``
===================  ==========================  ====================================

The core reset is ``rst_n``, extended by ``core_reset_req`` of the SRAM test
unit. The top ANDs the request into the input of the core reset
synchronizer. Every synchronizer asserts at once and releases on the second
edge of its clock, and is bypassed in test mode.

The minimum lengths follow from the handshakes.

* ``rst_n``: 4 ``apb_pclk`` cycles. The APB side sees the core reset after at
  most 3 of its cycles through the ``core_alive`` synchronizer and withdraws
  its status request at once. The fourth cycle covers the phase between the
  clocks, so the core side never sees a stale request when it leaves reset.
  No ``clk`` cycles are needed, because every core flop resets
  asynchronously, and ``clk`` may stop while ``rst_n`` is low.
* ``apb_presetn``: 4 ``clk`` cycles and 2 ``apb_pclk`` cycles, whichever is
  longer. The reset drops both requests at once. The core side sees that
  after at most 3 cycles and drops its acknowledges in the fourth, so no
  acknowledge of a request from before the reset is still high when the APB
  side can raise a new one. The two ``apb_pclk`` cycles put at least one
  register clock edge into the reset.
* Both together: the longer of the two.

The SRAM test unit holds ``core_reset_req`` for 20 ``clk`` cycles (170 ns),
which covers 4 ``apb_pclk`` cycles of 40 ns. With a slower ``apb_pclk`` the
restart still works, but a core-side access that overlaps it can end either way
(PSLVERR or data), as for any reset that overlaps an access.

SRAM test
~~~~~~~~~

The test port inputs are registered at the boundary. ``tst_en`` and the
product ``tst_en & tst_men`` are registered in every cycle, and the other
inputs only in cycles with ``tst_en`` high, so that the 143 port flops do not
toggle while the test is off. The registered address, data, mask and the
write and read enables go to every wrapper unchanged. The CTX wrapper takes
the low 8 address bits and the low 32 data and mask bits.

The sequence is a small state machine, and every output to the wrappers and
the core comes from its own flop. ``test_stop``, ``men_block`` and
``test_clock_on`` come from one flop (``halt``).

==============  ==========  ============  =======  ===========================
phase           ``halt``    ``bist_en``   access   ``core_reset_req``
==============  ==========  ============  =======  ===========================
``IDLE``        0           0             no       0
``STOP``        1           0             no       0
``ENTER``       1           1             no       0
``ACTIVE``      1           1             yes      0
``LEAVE``       1           1             no       0
``DRAIN``       1           0             no       0
``RESTART``     0           0             no       1, for 20 cycles
==============  ==========  ============  =======  ===========================

``IDLE`` moves to ``STOP`` when the registered ``tst_en`` is high, and
``ACTIVE`` (or ``ENTER``) moves to ``LEAVE`` when it is low. The other phases
last one cycle. The functional MEN of every wrapper are blocked by
``men_block`` from ``STOP`` to ``DRAIN``, and no BIST_MEN is high outside
``ACTIVE``. So every MEN and BIST_MEN is low in the cycle before and the cycle
after each BIST_EN edge, which an assertion in the RTL checks for each of
the nine macro ports.

BIST_MEN is decoded from ``tst_sel`` (0 to 4 LS0 to LS4, 5 REC, 6 RBUF, 7 CTX
port A, 8 CTX port B, 9 to 15 none), so at most one port of one macro is
enabled and the two ports of CTX never together. Every BIST_MEN is also forced
low while ``scan_en`` is high, which the wrappers repeat.

``core_reset_req`` is forced low in test mode. There the core reset
synchronizer is bypassed and the request, a scan flop, would reach the reset
pins of the core during shift.

**Read-back.** The word read in cycle n is captured into ``tst_dout`` at the
end of cycle n+2. For the 512x64 macros it is taken from the read capture
register in each wrapper, which holds DOUT from the end of cycle n+1, so no
path from a macro's DOUT pins has to cross the die in one cycle. The CTX
wrappers have no capture register, so the unit captures the read CTX port's
DOUT itself at the end of cycle n+1. Taken later, the word would already be
replaced by a read of the same port in cycle n+1. The select of the mux is
pipelined with the read.

A core reset (``rst_n``) during the test resets the unit at once. BIST_EN and
BIST_MEN fall together with it, and the other units are in reset too, so no
functional MEN is high. This is the one case in which BIST_EN changes without
the surrounding idle cycles.

Size
~~~~

The flop counts are those of a first synthesis of the two units alone, which
gave about 1,500 cells for ``venc_apb`` and 1,100 for ``venc_sramtest``
without clock gating.

========================================  ======  ==============================
part                                      flops   load enable
========================================  ======  ==============================
APB port registers                        35      PSEL, except PSEL and PENABLE
configuration registers                   67      write
APB control and response                  43      most
synchronizers and core-side handshake     19      none
``config_staged`` and the ``cfg_*`` copy  134     capture, commit
status counters                           69      event
``status_data``                           32      request
SRAM test port registers                  145     ``tst_en``, except 2
SRAM test sequence                        12      counter only
read-back                                 106     read, except 2
total                                     662     about 94% behind a load enable
========================================  ======  ==============================
