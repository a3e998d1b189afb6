Release notes
=============

``venc`` is the region-of-interest video encoder of an endoscope transmitter,
delivered as one hard macro on IHP SG13G2. It codes 1280x720 4:2:2
video near-lossless inside a tissue mask and with an 8x8 integer DCT outside
it, at 117.5 MHz or 130 MHz and one sample per cycle, into one stream for a
250 Mb/s link. These notes keep what each release delivered, the commits that build
it, the runs that recorded it and its figures against the release before.
Every figure names the run in ``runs/`` that made it, and every target that a
release missed stays listed.

Release 2.4
-----------

Release commit 44996a7, with the RTL of e67f9dd and the scan stitching of
5962852. Release 2.4 mends two faults of release 2.3's rate controller and
wins back the two targets that release 2.3's layout missed. It is a
full-mask revision built by ``make final``, on release 2.3's outline, pin
plan, modes, grades and flow, with one change to the scan stitching. Release
2.3 stays buildable from its commit 90622cd.

What changed, and why (runs r51 and r52):

- The feedback took the RBUF level and the chosen level of the decision
  cycle, one cycle after those in the stripe's header, so a packer write in
  that cycle counted as a rise. It now reads a copy one cycle older, which
  holds what the line store took.
- The activity measure sees lines 0 to 6 only, and the feedback sees a
  stripe's cost two decisions later, so line-7 detail that started within a
  frame, after the factor had fallen to 16, was decided from the tables
  alone and could stall the input from an empty RBUF. The predictive cost
  tables now price line 7, and line 0 that is predicted from it, at the
  costliest class, and every frame starts at ``q = 16``. The error run puts
  the real level at most 10,166 bits over the rule's bound, within the
  12,288 that RATE_TARGET keeps (specification, Entropy coding and output,
  Rate controller).
- Scan stitching sets the flops nearest each domain's pins aside as the
  chains' ends, and ``make check-scan-ends``, now a project check, holds
  every end within 400 um.

The price is picture quality. Over the bench's whole frames the headers'
levels 0 to 4 count, at both grades:

==========================  ================  ================  ================
frame                       release 2.2.1     release 2.3       release 2.4
==========================  ================  ================  ================
slow link (``link-frame``)  0 90 0 0 0        0 74 4 4 8        0 0 68 22 0
grain (``link-grain``)      0 45 40 5 0       0 17 24 33 16     0 0 25 39 26
line 7 (``link-line7``)     stalls            0 24 0 0 0        0 24 0 0 0
onset (``link-onset``)      not run           header check      16 1 7 0 0
==========================  ================  ================  ================

On the onset case release 2.3's controller fails the header check at stripe
16, where its feedback fault had raised q, and with that fault alone mended
it decides stripe 16 at level 0 and refuses 4,132 pixel cycles at 7.69 ns
and 2,797 at 8.51 ns (r51).

The targets against release 2.3, at each grade:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 16 6 6

   * - target
     - limit
     - 2.3 (r50), 130 MHz
     - 2.4, 117.5 MHz
     - 2.4, 130 MHz
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r52
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - r52
     - met
   * - density run
     - every rule the block can meet
     - drc open on TM2.c alone
     - drc open on TM2.c alone
     - drc open on TM2.c alone
     - r53
     - TM2.c the chip's
   * - project checks (``make check-own``)
     - every check
     - all but the idle target
     - every check passes
     - every check passes
     - r52
     - met
   * - no input stall, bench's onset frame
     - 0 refused cycles
     - header check fails; 4,132 refused with the feedback's inputs mended
     - 0
     - 0
     - r51, r52
     - met
   * - setup slack, functional mode
     - at least 0
     - +0.514 ns
     - +1.362 ns
     - +0.542 ns
     - r52
     - met
   * - setup slack, shift mode
     - at least 0
     - +2.040 ns
     - +3.301 ns
     - +2.481 ns
     - r52
     - met
   * - hold slack
     - at least 0
     - +0.122 ns
     - +0.122 ns
     - +0.122 ns
     - r52
     - met
   * - clock insertion delay (insertion check)
     - at most 2.7 ns
     - 2.125 ns
     - 2.109 ns
     - 2.109 ns
     - r52
     - met
   * - insertion, worst fill bound from sign-off's extraction
     - at most 2.5 ns
     - 2.275 ns
     - 2.249 ns
     - 2.249 ns
     - r52
     - met
   * - least hold bound, worst fill bound
     - at least 0.05 ns
     - 0.094 ns
     - 0.094 ns
     - 0.094 ns
     - r52
     - met
   * - least setup bound, worst fill bound
     - at least 0
     - +0.438 ns
     - +1.283 ns
     - +0.463 ns
     - r52
     - met
   * - ``clk`` port skew, slow corner
     - at most 0.5 ns
     - 0.154 ns
     - 0.141 ns
     - 0.141 ns
     - r52
     - met
   * - port budgets, worst setup
     - at least 0
     - +1.475 ns
     - +2.101 ns (``msk_valid``)
     - +1.281 ns (``msk_valid``)
     - r52
     - met
   * - scan chain ends
     - within 400 um
     - 40 to 409 um
     - 47 to 250 um
     - 47 to 250 um
     - r52
     - met
   * - full-load standard-cell power
     - at most 16.47 mW
     - 15.320 mW
     - 14.004 mW
     - 15.474 mW
     - r52
     - met
   * - idle standard-cell power
     - at most 0.822 mW
     - 0.823 mW
     - 0.678 mW
     - 0.728 mW
     - r52
     - met
   * - ``clk`` trunk above the gates at idle
     - 
     - 0.454 mW
     - 
     - 0.360 mW
     - r52
     - 
   * - 720p30 standard-cell power
     - at most 11.640 mW
     - 8.077 mW
     - 7.740 mW
     - 8.080 mW
     - r52
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.690 mW
     - 17.032 mW
     - 18.814 mW
     - r52
     - met
   * - static IR drop, VDD
     - at most 3%
     - 0.109%
     - 0.122%
     - 0.135%
     - r52
     - met
   * - cells synthesized
     - at most 66,000
     - 41,238
     - 41,376
     - 41,376
     - r52
     - met
   * - Metal2 to Metal4 density
     - 40% aim
     - 37.41, 38.29, 38.04%
     - 37.59, 38.51, 37.88%
     - the same
     - r52
     - missed
   * - mutants
     - 85% of all, 70% of control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - r52
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 9.4 ps, 6.2 ps
     - 8.8 ps, 4.8 ps
     - 8.8 ps, 4.8 ps
     - r52
     - met
   * - CI at the release commit, fresh clone, empty HOME
     - within 20 minutes
     - 26.3 minutes
     - 
     - 15.7 minutes on an idle machine; 35.9 minutes beside the sign-off runs (r52)
     - r53
     - met on an idle machine

Runs: ``runs/r51_rate_unseen_lines.rst``, ``runs/r52_release_2_4.rst``,
``runs/r53_release_2_4_records.rst``.

Release 2.3
-----------

Release commit 90622cd, with the RTL of 3913c5d. Release 2.3 mends the rate
controller, which in release 2.2.1 still stalled the input on content within
the operating limit whose cost the activity measure does not see. It is a
full-mask revision built by ``make final``, on release 2.2.1's outline, pin
plan, modes, grades and flow, with one change to the ECO. Release 2.2.1
stays buildable from its commit 7c9f854.

What changed, and why (runs r49 and r50):

- The activity measure sums lines 0 to 6 of a stripe along each line, so it
  sees neither line 7, nor what line 0 of the next stripe costs when it is
  predicted from line 7, nor detail that changes only from line to line. A
  picture with grain of amplitude 24 on line 7 alone coded to about 80,000
  bits a stripe at level 0 against an estimate of 60,160, and the bench's
  ``line7`` case refused 292 to 4,044 pixel cycles on release 2.2.1.
- The rate controller now scales each stripe's estimate by a factor that the
  RBUF levels at the frame's earlier decisions give: where the level rose
  between two decisions, the stripe before cost about 64 times the rise plus
  RATE_DRAIN, and the next estimate rises to that ratio. The factor falls by
  1/16 a stripe and each frame starts with the estimate doubled
  (specification, Entropy coding and output, Rate controller).
- The rule also bounds the climb of the running excess from its lowest
  point, because RBUF cannot go below empty.
- Term (b) of RATE_TARGET now counts the real level over the rule's bound,
  which the error run puts at 5,268 bits with the feedback, against the
  12,288 kept, so RATE_TARGET keeps its default.
- The ECO moves the cells that it places or resizes off pins under clock
  wires, after a resized buffer's pins made the router move a clock leaf's
  wire on the first layout.

The price is picture quality where the factor is above 16. Over the bench's
whole frames at 7.69 ns the headers' levels 0 to 4 count:

==========================  ================  ================
frame                       release 2.2.1     release 2.3
==========================  ================  ================
slow link (``link-frame``)  0 90 0 0 0        0 74 4 4 8
grain (``link-grain``)      0 45 40 5 0       0 17 24 33 16
line 7 (``link-line7``)     stalls            0 24 0 0 0
==========================  ================  ================

Release 2.3's layout misses two targets that release 2.2.1's met. Idle power
at 130 MHz is 0.823 mW against 0.822 mW, because trunk sizing took out 4 of
the buffers that delay the free-clock flops on this tree, against 10 on
release 2.2.1's. The last flop of scan chain 6 lies 409 um from its pin,
against 400 um. Both come from the new placement that the RTL change
brought, not from the rate logic itself.

The targets against release 2.2.1, at each grade:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 16 6 6

   * - target
     - limit
     - 2.2.1 (r48), 130 MHz
     - 2.3, 117.5 MHz
     - 2.3, 130 MHz
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r50
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - r50
     - met
   * - project checks (``make check-own``)
     - every check
     - every check passes
     - every check passes
     - all but the idle target
     - r50
     - missed at 130 MHz
   * - no input stall, bench's line-7 frame
     - 0 refused cycles
     - 292 to 4,044 refused
     - 0
     - 0
     - r49, r50
     - met
   * - setup slack, functional mode
     - at least 0
     - +0.281 ns
     - +1.334 ns
     - +0.514 ns
     - r50
     - met
   * - setup slack, shift mode
     - at least 0
     - +1.479 ns
     - +2.860 ns
     - +2.040 ns
     - r50
     - met
   * - hold slack
     - at least 0
     - +0.119 ns
     - +0.122 ns
     - +0.122 ns
     - r50
     - met
   * - clock insertion delay (insertion check)
     - at most 2.7 ns
     - 2.120 ns
     - 2.125 ns
     - 2.125 ns
     - r50
     - met
   * - insertion, worst fill bound from sign-off's extraction
     - at most 2.5 ns
     - 2.276 ns
     - 2.275 ns
     - 2.275 ns
     - r50
     - met
   * - least hold bound, worst fill bound
     - at least 0.05 ns
     - 0.090 ns
     - 0.094 ns
     - 0.094 ns
     - r50
     - met
   * - least setup bound, worst fill bound
     - at least 0
     - +0.100 ns
     - +1.258 ns
     - +0.438 ns
     - r50
     - met
   * - ``clk`` port skew, slow corner
     - at most 0.5 ns
     - 0.373 ns
     - 0.154 ns
     - 0.154 ns
     - r50
     - met
   * - port budgets, worst setup
     - at least 0
     - +1.638 ns
     - +2.164 ns (``tst_en``)
     - +1.475 ns (``msk_valid``)
     - r50
     - met
   * - scan chain ends
     - within 400 um
     - 23 to 370 um
     - 40 to 409 um
     - 40 to 409 um
     - r50
     - missed, ``scan_out[6]``
   * - full-load standard-cell power
     - at most 16.47 mW
     - 15.439 mW
     - 13.865 mW
     - 15.320 mW
     - r50
     - met
   * - idle standard-cell power
     - at most 0.822 mW
     - 0.802 mW
     - 0.765 mW
     - 0.823 mW
     - r50
     - missed at 130 MHz
   * - ``clk`` trunk above the gates at idle
     - 
     - 0.424 mW
     - 
     - 0.454 mW
     - r50
     - 
   * - 720p30 standard-cell power
     - at most 11.640 mW
     - 8.025 mW
     - 7.739 mW
     - 8.077 mW
     - r50
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.934 mW
     - 16.920 mW
     - 18.690 mW
     - r50
     - met
   * - static IR drop, VDD
     - at most 3%
     - 0.106%
     - 0.098%
     - 0.109%
     - r50
     - met
   * - cells synthesized
     - at most 66,000
     - 39,744
     - 41,238
     - 41,238
     - r50
     - met
   * - Metal2 to Metal4 density
     - 40% aim
     - 38.08, 38.91, 38.03%
     - 37.41, 38.29 and 38.04%
     - the same
     - r50
     - missed
   * - mutants
     - 85% of all, 70% of control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - r50
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 6.2 ps, 3.5 ps
     - 9.4 ps, 6.2 ps
     - 9.4 ps, 6.2 ps
     - r50
     - met
   * - CI at the release commit, fresh clone, empty HOME
     - within 20 minutes
     - 22.8 minutes
     - 
     - 26.3 minutes, beside the sign-off runs
     - r50
     - missed

Release 2.2.1
-------------

Release commit 7c9f854. Release 2.2.1 is release 2.2's RTL, outline, pin
plan, modes and grades on a new layout, a full-mask revision built by ``make
final``. Release 2.2 missed the project's idle target of 0.822 mW at both
grades. Its ``clk`` trunk, which switches in every cycle, delayed the 36
free-clock flops to the latest register through chains of single buffers,
and the ``apb_pclk`` trunk kept the tree builder's 16- and 8-drive buffers.
Release 2.2.1 meets the target at both grades, with 0.020 mW of room at
130 MHz. Release 2.2 stays buildable from its commit 80eeb70.

What changed, and why (runs r47 and r48):

- Trunk sizing first takes out the ``clk`` trunk's buffers that have
  free-clock flops alone below them, where those flops then take their
  clock no earlier than the earliest register behind the root gates
  (1.585 ns) and at most the tree's skew bound earlier than before. Ten
  buffers went. It then sizes the trunks of both ``clk`` and ``apb_pclk``
  within the same windows as before (specification, Clock gating and idle).
- The scan enables of the ``clk`` trunk's 65 sinks, which take their clock
  about a nanosecond ahead of the rest, get chains of buffers of their own
  from the ``scan_en`` port buffer. With the trunk change alone, repair left
  -0.97 ns from ``scan_en`` to a root gate, behind the placement's chain of
  about 30 slew buffers.
- The flow leaves ``test_mode`` free from the clock tree on, so repair sizes
  the reset trees for the test-mode bypass bound too. On the new tree the
  ECO had 197 buffers to upsize there, and its reroutes moved four leaf
  clock nets, which ``check-clock-wires`` refuses. Now the ECO upsizes none,
  the bound keeps 1.479 ns, and shift-mode setup rose from +0.460 to
  +1.479 ns at 130 MHz.
- The free-clock flops at the gate bank take their clock about 0.4 ns
  earlier than in release 2.2. The root gate enables among them take
  ``tst_en`` and count as port registers, so the block's port registers lie
  within 0.373 ns of the mean arrival that the port budgets count from
  (``rbuf_on``, against sign-off's bound of 0.5 ns), where release 2.2 had
  0.115 ns (integration notes, Clocks). Every port budget holds.
- Functional setup at 130 MHz is +0.281 ns, against +0.381 ns, on a path
  inside the predictor that repair left with weaker cells. The worst fill
  bound keeps +0.100 ns of setup there (+0.081 ns before).
- Nothing in ``rtl/``, the testbench, the constraints or the project's checks
  changed. The sign-off configuration's list of the ECO's cells follows the
  new ECO report.

The targets against release 2.2, at each grade:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 16 6 6

   * - target
     - limit
     - 2.2 (r46), 130 MHz
     - 2.2.1, 117.5 MHz
     - 2.2.1, 130 MHz
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r48
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - r48
     - met
   * - project checks (``make check-own``)
     - every check
     - all but the idle target
     - every check passes
     - every check passes
     - r48
     - met
   * - setup slack, functional mode
     - at least 0
     - +0.381 ns
     - +1.101 ns
     - +0.281 ns
     - r48
     - met
   * - setup slack, shift mode
     - at least 0
     - +0.460 ns
     - +2.299 ns
     - +1.479 ns
     - r48
     - met
   * - hold slack
     - at least 0
     - +0.119 ns
     - +0.119 ns
     - +0.119 ns
     - r48
     - met
   * - clock insertion delay (insertion check)
     - at most 2.7 ns
     - 2.138 ns
     - 2.120 ns
     - 2.120 ns
     - r48
     - met
   * - insertion, worst fill bound from sign-off's extraction
     - at most 2.5 ns
     - 2.286 ns
     - 2.276 ns
     - 2.276 ns
     - r48
     - met
   * - least hold bound, worst fill bound
     - at least 0.05 ns
     - 0.090 ns
     - 0.090 ns
     - 0.090 ns
     - r48
     - met
   * - least setup bound, worst fill bound
     - at least 0
     - 0.081 ns
     - 0.920 ns
     - 0.100 ns
     - r48
     - met
   * - ``clk`` pin in the slow timing view
     - at most 0.03 pF
     - 0.018 pF
     - 0.010 pF
     - 0.010 pF
     - r48
     - met
   * - clock nets marked CLOCK
     - every net
     - 5,228 of 5,228
     - 5,218 of 5,218
     - 5,218 of 5,218
     - r48
     - met
   * - port budgets, worst setup
     - at least 0
     - +1.647 ns
     - +2.458 ns
     - +1.638 ns
     - r48
     - met
   * - full-load standard-cell power
     - at most 16.47 mW
     - 15.533 mW
     - 13.972 mW
     - 15.439 mW
     - r48
     - met
   * - idle standard-cell power
     - at most 15% and 0.822 mW
     - 5.7% (0.886 mW)
     - 5.3% (0.746 mW)
     - 5.2% (0.802 mW)
     - r48
     - met
   * - ``clk`` and ``apb_pclk`` trunks at idle
     - 
     - 0.472, 0.090 mW
     - 0.383, 0.055 mW
     - 0.424, 0.055 mW
     - r48
     - 
   * - 720p30 standard-cell power
     - at most 70% and 11.640 mW
     - 52.2% (8.110 mW)
     - 55.1% (7.693 mW)
     - 52.0% (8.025 mW)
     - r48
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 19.022 mW
     - 17.141 mW
     - 18.934 mW
     - r48
     - met
   * - static IR drop, VDD
     - at most 3%
     - 0.113%
     - 0.096%
     - 0.106%
     - r48
     - met
   * - Metal2 to Metal4 density
     - 40% aim
     - 38.07, 38.79, 38.01%
     - 38.08, 38.91, 38.03%
     - the same
     - r48
     - missed, clock keep-outs
   * - mutants
     - 85% of all, 70% of control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - r48
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 5.7 ps, 3.2 ps
     - 6.2 ps slow, 3.5 ps fast
     - 6.2 ps, 3.5 ps
     - r48
     - met
   * - CI at the release commit, fresh clone, empty HOME
     - within 20 minutes
     - 20.5 and 22.5 minutes
     - 22.8 minutes, beside the release runs
     - 
     - r48
     - missed, idle machine not measured

Runs: ``runs/r47_trunk_and_scan_enable.rst``, ``runs/r48_release_2_2_1.rst``.

Release 2.2
-----------

Release commit 80eeb70. Release 2.2 mends three faults of release 2.1 on the
same outline, pin plan 2.0, modes and grades, and is a full-mask revision
built by ``make final`` from ``rtl/``. Release 2.1 stays buildable from its
commit: a clean checkout of 6d2a666 and its ``make final`` gave r44's three
DEFs byte for byte (r46).

What changed, and why:

- SRAM test read-back. The CTX macro has no capture register, and a read of
  the same port in the next cycle replaced its DOUT before ``tst_dout``
  loaded it. The test unit now captures the read CTX port's word at the end
  of cycle n+1 (specification, SRAM test unit, Read-back).
- Rate control. The cost tables were flat from class 2 to class 6, where
  the picture kinds had few MBs, and grain of those activities cost up to
  twice the estimate on the predictive path, so the rule chose level 0 or 1
  from an empty RBUF and the input stalled. The calibration now codes grain
  at 23 amplitudes too, and each entry is the largest of the kinds' average
  and any one picture's average in its class. The largest running excess of
  real over estimated bits on the test pictures fell from 21,280 to 10,170,
  within RATE_TARGET's allowance of 12,288, so RATE_TARGET keeps its reset
  value (specification, Rate controller).
- STALL_COUNT. The intake's root gate closed at the edge that set
  ``input_stall`` after a reset, which stretched the pulse to two cycles.
  A refused pixel now keeps the gate open. Assertions hold every event pulse
  between units to one cycle and the intake's pulses to their condition.
- ECO. The nets that the ECO routes anew stay on Metal2 to Metal4, since on
  the upper layers the router moved three clock nets to make way. The ECO
  now times the reset inputs in test mode, where the shift mode bounds them
  to one core period and the flow does not time them, and upsizes the
  buffers on paths under 0.3 ns (55 buffers, worst slack from -0.073 to
  +0.521 ns). An SRAM input near its own slew limit gets a buffer beside it.
- Tests. The testbench reads one CTX port in consecutive cycles, counts a
  refused pixel at the end of a core reset and after a test exit, and runs a
  grain link case of 10 stripes in its link run, with ``make link-grain``
  over a whole frame. ``make check-rate`` holds the model's tables to the
  calibration and the estimate's running excess to 12,288 bits, and fails
  on release 2.1's tables. Nothing was removed or loosened.
- Documents. The interface description and the specification were
  corrected in ten places where they were false of the design or left a
  reader to guess.

The idle power target of 0.822 mW is missed at both grades (0.825 mW at
117.5 MHz, 0.886 mW at 130 MHz), because the tree builder made the new
layout's ``clk`` trunk 73 buffers and 16 levels deep, against 54 and 13, and
the trunk switches in every cycle. ``make signoff`` therefore fails at both
grades on that target alone, while the sign-off command passes.

The targets against release 2.1, at each grade:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 16 6 6

   * - target
     - limit
     - 2.1 (r44), 130 MHz
     - 2.2, 117.5 MHz
     - 2.2, 130 MHz
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r46
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - r46
     - met
   * - density run
     - every rule the block can meet
     - drc open on TM2.c alone
     - drc open on TM2.c alone
     - not run in r46, stopped for memory (the same GDS and rules as at 117.5 MHz)
     - r46
     - TM2.c the chip's
   * - setup slack, functional mode
     - at least 0
     - +0.531 ns
     - +1.201 ns
     - +0.381 ns
     - r46
     - met
   * - hold slack
     - at least 0
     - +0.121 ns
     - +0.119 ns
     - +0.119 ns
     - r46
     - met
   * - clock insertion delay (insertion check)
     - at most 2.7 ns
     - 1.978 ns
     - 2.138 ns
     - 2.138 ns
     - r46
     - met
   * - insertion, worst fill bound from sign-off's extraction
     - at most 2.5 ns
     - 2.128 ns
     - 2.286 ns
     - 2.286 ns
     - r46
     - met
   * - least hold bound, worst fill bound
     - at least 0.05 ns
     - 0.089 ns
     - 0.090 ns
     - 0.090 ns
     - r46
     - met
   * - least setup bound, worst fill bound
     - at least 0
     - 0.439 ns
     - 0.901 ns
     - 0.081 ns
     - r46
     - met
   * - ``clk`` pin in the slow timing view
     - at most 0.03 pF
     - 0.010 pF
     - 0.018 pF
     - 0.018 pF
     - r46
     - met
   * - clock nets marked CLOCK
     - every net
     - 5,205 of 5,205
     - 5,228 of 5,228
     - 5,228 of 5,228
     - r46
     - met
   * - scan chain ends
     - within 400 um
     - 379 um
     - 370 um
     - 370 um
     - r46
     - met
   * - full-load standard-cell power
     - at most 16.47 mW
     - 15.436 mW
     - 14.061 mW
     - 15.533 mW
     - r46
     - met
   * - idle standard-cell power
     - at most 15% and 0.822 mW
     - 4.8% (0.737 mW)
     - 5.9% (0.825 mW)
     - 5.7% (0.886 mW)
     - r46
     - 15% met, 0.822 mW missed
   * - 720p30 standard-cell power
     - at most 70% and 11.640 mW
     - 52.1% (8.049 mW)
     - 55.3% (7.774 mW)
     - 52.2% (8.110 mW)
     - r46
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.777 mW
     - 17.224 mW
     - 19.022 mW
     - r46
     - met
   * - static IR drop, VDD
     - at most 3%
     - 0.188%
     - 0.102%
     - 0.113%
     - r46
     - met
   * - Metal2 to Metal4 density
     - 40% aim
     - 37.80, 38.69, 38.52%
     - 38.07, 38.79, 38.01%
     - the same
     - r46
     - missed, clock keep-outs
   * - mutants
     - 85% of all, 70% of control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - r46
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 9.2 ps, 6.3 ps
     - 5.7 ps, 3.2 ps
     - 5.7 ps, 3.2 ps
     - r46
     - met
   * - rate control at 250 Mb/s, grain frame
     - no input stall
     - 8,328 refused cycles (r45)
     - 0 (``make link-grain``)
     - 0 (``make link-grain``)
     - r45, r46
     - met
   * - CI at the release commit, fresh clone, empty HOME
     - within 20 minutes
     - 12.9 minutes
     - 20.5 and 22.5 minutes, beside the release runs
     -
     - r46
     - missed, idle machine not measured

Runs: ``runs/r45_three_faults.rst``, ``runs/r46_release_2_2.rst``.

Release 2.1
-----------

Release commit 6d2a666. Release 2.1 adds a 130 MHz speed grade (``clk`` at
7.69 ns) to the 117.5 MHz one. One layout, built by ``make final`` and closed
at 7.69 ns, signs off at both, with release 2.0's function, outline, pin plan
2.0 and modes. It is a full-mask revision. Release 2.0 stays buildable from
its commit: a clean checkout of f02fa6a and its ``make final`` gave r42's
three DEFs byte for byte (r44).

What changed, and why:

- Constraints. A file for each grade sets the core period
  (``constraints/venc_grade_117_5.sdc``, ``venc_grade_130.sdc``), and the mode
  files read it, with the port budgets in ns, the test ports at 40% of the
  period and the crossings bounded to one period (specification, Speed
  grades). The 130 MHz grade's limits are locked
  (``signoff/venc_130.limits.toml``), its release configuration is
  ``signoff/venc_130.toml`` with ``signoff/venc_130_density.toml``, and its
  design description ``designs/venc_130.json`` runs the bench at 7.69 ns.
  The delivered layout's files are shared (``signoff/venc_delivered.toml``).
- Timing. Release 2.0's layout already met 7.69 ns by 0.276 ns with
  sign-off's extraction, with the intake into the line store the worst
  class, so no RTL change, useful skew or placement rule was needed (r43).
  The flow closes at 7.69 ns with its 0.5 ns repair aim, and the ECO adds 13
  hold delay cells.
- Power. Split by part, release 2.0's largest share was the ``clk`` tree below
  the root gates (5.311 mW of 14.877 mW). The flow asked the tree builder for
  a 16-drive root cell, and the builder put one at the root of every tree,
  below each leaf gate too (357 cells, 1.683 mW of sign-off's power). The
  builder now sizes each root by its load: 4,541 tree cells against 5,413,
  and 5.043 mW below the root gates at full load at 130 MHz against about
  5.87 mW (r43).
- ``clk`` pin. A buffer on the row beside the pin drives the trunk
  (``flow/clock_pin_buffer.tcl``). It goes in as a ``sg13g2_buf_16``, and
  trunk sizing made it an ``sg13g2_buf_8``. The pin presents 0.010 pF in the
  slow view (0.126 pF in release 2.0), and the trunk's delay no longer
  depends on the chip's driver. ``make check-views`` holds it to 0.03 pF.
- Checks at both grades. ``make signoff`` runs both grades' configurations
  side by side, each with the project checks at its grade, which now include
  the power figures and targets (idle 0.822 mW, 720p30 11.640 mW, full load
  16.47 mW). ``GRADE`` picks the grade of a check target. CI runs the bench,
  coverage and mutants at 7.69 ns, the bench at 8.51 ns, and the early run
  at both grades.
- Build. Each make process writes its stage lists to a file of its own, and
  ``make final`` runs under a lock of the build folder, so targets that lead
  to it may start side by side. The release run r44 started them so.
- Tests. The control unit test runs at both periods, with a STATUS read
  across the SRAM test's restart swept over three ``apb_pclk`` periods
  (review T2). Nothing was removed or loosened.
- Design review. Rows T1 to T6, each with its test or run, or the reason why
  none was made.

The targets against release 2.0, at each grade:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 16 6 6

   * - target
     - limit
     - 2.0 (r42), 117.5 MHz
     - 2.1, 117.5 MHz
     - 2.1, 130 MHz
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r44
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - r44
     - met
   * - density run
     - every rule the block can meet
     - drc open on TM2.c alone
     - drc open on TM2.c alone
     - drc open on TM2.c alone
     - r44
     - TM2.c the chip's
   * - setup slack, functional mode
     - at least 0
     - +1.096 ns
     - +1.351 ns
     - +0.531 ns
     - r44
     - met
   * - hold slack
     - at least 0
     - +0.120 ns
     - +0.121 ns
     - +0.121 ns
     - r44
     - met
   * - clock insertion delay (insertion check)
     - at most 2.7 ns
     - 2.045 ns
     - 1.978 ns
     - 1.978 ns
     - r44
     - met
   * - insertion, worst fill bound from sign-off's extraction
     - at most 2.5 ns
     - 2.173 ns
     - 2.128 ns
     - 2.128 ns
     - r44
     - met
   * - least hold bound, worst fill bound
     - at least 0.05 ns
     - 0.084 ns
     - 0.089 ns
     - 0.089 ns
     - r44
     - met
   * - least setup bound, worst fill bound
     - at least 0
     - 0.937 ns
     - 1.259 ns
     - 0.439 ns
     - r44
     - met
   * - ``clk`` pin in the slow timing view
     - at most 0.03 pF
     - 0.126 pF
     - 0.010 pF
     - 0.010 pF
     - r44
     - met
   * - clock nets marked CLOCK
     - every net
     - 6,080 of 6,080
     - 5,205 of 5,205
     - 5,205 of 5,205
     - r44
     - met
   * - scan chain ends
     - within 400 um
     - 384 um
     - 379 um
     - 379 um
     - r44
     - met
   * - full-load standard-cell power
     - at most 16.47 mW
     - 14.877 mW
     - 13.971 mW
     - 15.436 mW
     - r44
     - met
   * - idle standard-cell power
     - at most 15% and 0.822 mW
     - 5.2% (0.778 mW)
     - 4.9% (0.688 mW)
     - 4.8% (0.737 mW)
     - r44
     - met
   * - 720p30 standard-cell power
     - at most 70% and 11.640 mW
     - 55.4% (8.241 mW)
     - 55.2% (7.712 mW)
     - 52.1% (8.049 mW)
     - r44
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 17.973 mW
     - 17.000 mW
     - 18.777 mW
     - r44
     - met
   * - Metal2 to Metal4 density
     - 40% aim
     - 37.68, 38.40, 38.26%
     - 37.80, 38.69, 38.52%
     - the same
     - r44
     - missed, clock keep-outs
   * - mutants
     - 85% of all, 70% of control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%
     - r44
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 5.7 ps, 3.3 ps
     - 9.2 ps, 6.3 ps
     - 9.2 ps, 6.3 ps
     - r44
     - met
   * - CI at the release commit, fresh clone, empty HOME
     - within 20 minutes
     - 9.2 minutes (at 07badb2)
     - 12.9 minutes
     -
     - r44
     - met

Runs: ``runs/r43_grade_130.rst``, ``runs/r44_release_2_1.rst``.

Release 2.0
-----------

Release commit f02fa6a. Release 2.0 is a full-mask revision, built by one
flow from ``rtl/`` to the filled GDS (``make final``). Release 1.5.1 stays
buildable from its commit: a clean checkout of ae3236a and its ``make final``
gave release 1.3's, 1.4's and 1.5's DEFs byte for byte (r42).

What changed, and why:

- RTL. ``u_apb.u_core``'s configuration copies are clocked through their own
  gates in ``rtl/``, as release 1.4's metal-only change made them, and their
  hold multiplexers are gone (the specification, Configuration copies). The
  reason is release 1.4's records (r34, r35) and release 1.5.1's open items:
  the metal-only layout left the old multiplexers switching with no load and
  seven clock nets marked signal. ``rtl/`` equals release 1.5.1's patched RTL
  file for file, its synthesis equals that release's byte for byte, and
  ``make equivalence-netlists`` against that synthesis gives EQUIVALENT.
  Equivalence with the RTL itself, glitches on the new gates and the
  crossings rest on sign-off's checks and the testbench.
- One flow. Decaps, spare cells, scan chains, the ECO on the routed layout
  and the metal fill are stages of ``make final``, each redone only when the
  content of its inputs changes. The metal-only change is no longer a stage,
  and its scripts stay for a later change (``make eco-rtl ECO_PATCH=...``,
  ``make metal-eco``, ``make check-masks``, ``make spare-map``).
- Pin plan 2.0. ``scan_in[7]`` and ``scan_out[7]`` move to the north edge
  beside the APB flops of chain 7 (integration notes, Pin plan 2.0). The
  floorplan check holds the 2.0 table and still fails on a pin one track
  off, in the frozen plan and in the new north group. Each domain's chains
  fold around their own pins, so chain 7's ends lie 37 and 23 um from its
  pins, against 1,609 and 1,673 um.
- Clock tree. ``make insertion-parts`` split release 1.5.1's 2.611 ns at its
  gates. The tree builder balanced every branch against the deepest, and
  the 410 um wire bound gave every long branch extra levels. A bound of
  1,200 um takes the latest ``clk`` register from 2.57 to 2.05 ns with 2%
  less clock capacitance (r41). No other position of ``clk`` was needed.
- Hold. The ECO gives every fast-corner hold endpoint inside the block under
  0.12 ns a delay cell (18, on SRAM inputs), so that hold keeps 0.084 ns
  under grounded fill and a grounded TopMetal2 sheet. Repair aims at 0.15 ns
  of hold.
- Trunk sizing lets a trunk sink arrive up to 80 ps later than in the tree
  as built, up from 30 ps, which keeps idle power at 0.778 mW (0.821 mW with
  30 ps, r41).
- Checks. ``make check-clock-nets`` (in ``make check-own``) fails on a clock
  net not marked CLOCK, and failed on release 1.5.1's layout naming its
  seven nets and on a copy of 2.0's DEF with one net marked signal.
  ``make fill-bound`` holds release 2.0's aims (insertion 2.5 ns from
  sign-off's own extraction, hold 0.05 ns, setup 0) at three corners, and
  fails on release 1.5.1's layout. ``make check-power-targets`` holds 2.0's
  targets.
- Spares. Groups 225 um apart put every register within 198.5 um of a group
  (204.7 um in release 1.5.1), at 2.0% of the cells.
- Testbench. Every SRAM test exit is timed at the top level, which catches
  mutant 95 of the new draw, and the control unit test connects the new
  ``scan_en`` input (``runs/mutants_2_0_survivors.rst``). Nothing was removed
  or loosened.
- Sign-off. ``signoff/venc_release.toml`` is the release configuration and
  ``signoff/venc_release_density.toml`` its density configuration. The 1.x
  fill and metal-only configurations left main, since only 1.x layouts used
  them.

The targets against release 1.5.1:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 22 8 10

   * - target
     - limit
     - 1.5.1 (r40)
     - 2.0 (r42)
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - r42
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - not run
     - SIGNOFF PASS, 31 checks
     - r42
     - met
   * - density run
     - every rule the block can meet
     - drc open on TM2.c alone
     - drc open on TM2.c alone
     - r42
     - TM2.c the chip's
   * - setup slack
     - at least 0
     - +1.043 ns
     - +1.096 ns
     - r42
     - met
   * - hold slack
     - at least 0
     - +0.065 ns
     - +0.120 ns
     - r42
     - met
   * - clock insertion delay (insertion check)
     - at most 2.7 ns
     - 2.611 ns
     - 2.045 ns
     - r42
     - met
   * - insertion, worst fill bound from sign-off's extraction
     - at most 2.5 ns (2.0's aim)
     - 2.778 ns (r41)
     - 2.173 ns
     - r42
     - met
   * - least hold bound, worst fill bound
     - at least 0.05 ns
     - 0.037 ns
     - 0.084 ns
     - r42
     - met
   * - least setup bound, worst fill bound
     - at least 0
     - 0.804 ns
     - 0.937 ns
     - r42
     - met
   * - clock nets marked CLOCK
     - every net
     - 7 of 6,095 marked signal
     - 6,080 of 6,080
     - r42
     - met
   * - scan chain ends
     - within 400 um
     - 1,673 um (chain 7)
     - 384 um
     - r42
     - met
   * - spare reach
     - within 200 um
     - 204.7 um
     - 198.5 um
     - r42
     - met
   * - full-load standard-cell power
     - at most 16.47 mW
     - 15.072 mW
     - 14.877 mW
     - r42
     - met
   * - idle standard-cell power
     - at most 15% and 0.822 mW
     - 5.1% (0.773 mW)
     - 5.2% (0.778 mW)
     - r42
     - met
   * - 720p30 standard-cell power
     - at most 70%
     - 55.5% (8.368 mW)
     - 55.4% (8.241 mW)
     - r42
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.199 mW
     - 17.973 mW
     - r42
     - met
   * - Metal2 to Metal4 density
     - 40% aim
     - 37.53, 38.37, 38.09%
     - 37.68, 38.40, 38.26%
     - r42
     - missed, clock keep-outs
   * - mutants
     - 85% of all, 70% of control
     - 86.7%, 80.0%
     - 86.7%, 85.0%
     - r42
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 4.9 ps, 2.6 ps
     - 5.7 ps, 3.3 ps
     - r42
     - met
   * - CI, fresh clone, empty HOME
     - within 20 minutes
     - 12.5 minutes
     - 9.2 minutes (07badb2)
     - r42
     - met

Runs: ``runs/r41_clock_tree_and_hold.rst``, ``runs/r42_release_2_0.rst``.

Release 1.5.1
-------------

Release commit ae3236a. The delivered layout is release 1.5's, shape for
shape, and a clean checkout's ``make final`` gives release 1.3's, 1.4's and
1.5's DEFs byte for byte (MD5 0aa9a7ee, eb438de2 and f85c6298, r40).

What changed, and why:

- Release 1.5's configuration held the kit's density deck, whose TopMetal2
  global minimum (TM2.c) a block without TopMetal2 can't meet, so
  ``make signoff`` ended in SIGNOFF OPEN. The release configuration
  (``signoff/venc_fill.toml``) now judges the filled layout as a block:
  the kit's main and extra rules with the fill, the own fill rules, LVS,
  frozen and the cell power goal.
- The kit's density rules run in ``signoff/venc_fill_density.toml``, which
  includes the release configuration and adds them (``make signoff-density``,
  drc alone, in its own folder). It also writes each layer's density. TM2.c
  stays open there under a 'tool:' row of ``signoff/pending``.
- ``make check-chip-layers`` (part of ``make check-own``) shows that no cell
  of the GDS holds a shape on TopVia2 or TopMetal2, and stands in for TM2.c.
  It fails on the delivered GDS with one TopMetal2 square added.
- ``make lanes`` and ``make link-frame`` now simulate the patched RTL, which
  the delivered layout implements.
- The README is cut to the delivered layout's targets, and the release
  history, the make targets, the power history and the open items' detail
  moved here.

Runs: ``runs/r40_release_1_5_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 22 8 10

   * - target
     - limit
     - 1.5 (r38, r39)
     - 1.5.1 (r40)
     - run
     - status
   * - sign-off verdict, release configuration
     - SIGNOFF PASS
     - SIGNOFF OPEN (drc, TM2.c)
     - SIGNOFF PASS, 30 checks
     - r40
     - met
   * - density run
     - every rule the block can meet
     - inside the release configuration, TM2.c open
     - drc open on TM2.c alone
     - r40
     - TM2.c the chip's
   * - setup and hold slack
     - at least 0
     - +1.043 ns, +0.065 ns
     - +1.043 ns, +0.065 ns
     - r40
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.611 ns
     - 2.611 ns
     - r40
     - met
   * - full-load standard-cell power
     - at most 16.47 mW
     - 15.072 mW
     - 15.072 mW
     - r40
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.199 mW
     - 18.199 mW
     - r40
     - met
   * - Metal2 to Metal5, TopMetal1 density
     - kit's minima
     - 37.53 to 46.97%, 33.69%
     - 37.53 to 46.97%, 33.69%
     - r40
     - met
   * - chip layers
     - no TopVia2 or TopMetal2
     - not checked
     - none
     - r40
     - met
   * - lanes, patched RTL
     - 7 to 12 accepted
     - run on 1.0.1's RTL (r22)
     - 7, 8 and 12 pass
     - r40
     - met
   * - whole-frame slow link, patched RTL
     - no input stall
     - run on 1.0.1's RTL (r22)
     - 0 stalls, 74 s
     - r40
     - met
   * - hand-off views against sign-off
     - within 50 ps
     - 4.9 ps, 2.6 ps
     - 4.9 ps, 2.6 ps
     - r40
     - met
   * - CI, fresh clone, empty HOME
     - within 20 minutes
     - 13.2 minutes
     - 12.5 minutes
     - r40
     - met

Release 1.5
-----------

Release commit 8a4060d. The README's figures of this release were completed
in a856ee9 (views check), f4c87a0 (check cases) and a71bc9b (run r39). A
clean checkout of 04bccab rebuilds the delivered layout byte for byte, which
is release 1.4's layout with metal fill.

What changed, and why:

- The block fills its own metal. The LEF obstructs Metal1 to TopMetal1 over
  the die, so the chip cannot fill there, and release 1.4's layout failed the
  kit's minimum densities on Metal2 to Metal5 and TopMetal1 (r36).
- ``make fill`` puts unconnected fill on Metal2 to Metal5 (5 x 2, 2 x 2 and
  1 x 1 um) and TopMetal1 (10 x 5 um), with the kit's figures in
  ``flow/fill_rules.json``. It keeps out of every signal pin's opening in the
  LEF, the SRAMs' Metal1 to Metal4, the die edge, and 2.1 um around the
  traced clock network, whose layers above and below stay clear over it
  (the specification, Metal fill).
- Activ, GatPoly and Metal1 pass without fill, so the base layers stay as
  release 1.3 froze them.
- No cell, pin, wire or via moves. The filled DEF equals release 1.4's
  outside its FILLS section line for line (``make check-fill-masks``), and
  sign-off's frozen check keeps every routing and via layer with the fill
  alone excepted.
- Sign-off's extraction leaves the fill out. ``make fill-bound`` bounds its
  effect with every fill shape grounded.
- The views check fails on fill in a pin opening, and the bad views grow to
  eight.
- The review of the fill plan is F1 to F8 (the design review, Review of the
  metal fill).

Sign-off of the filled layout (``signoff/venc_fill.toml``) in the working
tree passed 29 checks in r38, with ``drc`` open on TM2.c alone and
``record`` failing for want of the configuration's rows. Run r39 repeated it
with ``--record`` and gave SIGNOFF OPEN, with ``drc`` open on TM2.c alone.
Every project check passed on the same layout, while
``make check-power-targets`` still failed on release 1.4's idle target. The
clean checkout's
``make final`` gave release 1.3's and 1.4's DEFs (MD5 0aa9a7ee and eb438de2)
and the filled DEF (MD5 f85c6298) byte for byte.

Runs: ``runs/r36_density_before_fill.rst``, ``runs/r37_first_fill.rst`` and
``runs/r38_fill_signoff.rst``, which also records r39.

The 1.4 column is run r35 and the 1.5 column run r38, unless a row names
another run. Sign-off's slacks are taken without fill. The lane counts and
the whole-frame link were run on release 1.0.1's RTL (r22) and not again.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - 1.4 (r35)
     - 1.5 (r38)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - +1.043 ns
     - +1.043 ns (+1.106 ns functional)
     - r38
     - met
   * - hold slack
     - at least 0
     - +0.065 ns
     - +0.065 ns
     - r38
     - met
   * - slack with fill grounded
     - at least 0
     - no fill
     - setup +0.876 ns, hold +0.059 ns
     - r38
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.610 ns
     - 2.611 ns, 2.617 ns grounded
     - r38
     - met
   * - port budgets
     - slack at least 0
     - +2.134 ns, +0.093 ns
     - +2.134 ns, +0.093 ns
     - r38
     - met
   * - port skew
     - none
     - 0.148 ns
     - 0.148 ns
     - r38
     - recorded
   * - pin plan
     - frozen table
     - unchanged
     - unchanged, 401 pins at plan
     - r38
     - met
   * - masks changed
     - fill added only
     - 9 (Metal1 to Metal5, Via1 to Via4)
     - 0
     - r38
     - met
   * - copies' clock arrival
     - within hold windows
     - least margin 0.072 ns
     - not run, at most +17 ps grounded
     - r38
     - bounded
   * - spares of the change
     - listed, nearest free
     - 10 of two groups
     - 10 of two groups
     - r38
     - met
   * - full-load cell power
     - at most 16.47 mW
     - 15.011 mW
     - 15.072 mW
     - r38
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.199 mW
     - 18.199 mW
     - r38
     - met
   * - idle cell power
     - at most 15%
     - 5.1% (0.773 mW)
     - 5.1% (0.773 mW)
     - r38
     - met
   * - 720p30 cell power
     - at most 70%
     - 55.5% (8.336 mW)
     - 55.5% (8.368 mW)
     - r38
     - met
   * - static IR drop
     - at most 3% per rail
     - 0.090% (1.07 mV)
     - 0.090% (1.07 mV)
     - r38
     - met
   * - utilization, routed
     - outline frozen
     - 59.12%
     - 59.12%
     - r38
     - met
   * - DRC and LVS
     - clean
     - clean
     - clean but TM2.c (the chip's)
     - r38, r39
     - open on TM2.c
   * - Metal2 to Metal5 density
     - 35 to 60%
     - 9.38 to 20.41% (r36)
     - 37.53 to 46.97%
     - r37, r38
     - met
   * - TopMetal1 density
     - 25 to 70%
     - 16.73% (r36)
     - 33.69%
     - r37, r38
     - met
   * - coverage, patched RTL
     - 90% lines and branches
     - 98.6%, 97.7%
     - 98.6%, 97.7%
     - r38
     - met
   * - mutants, patched RTL
     - 85% all, 70% control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - r38
     - met
   * - transform lanes, link
     - 7 to 12 lanes, no stall
     - pass
     - pass, not run again
     - r22
     - met
   * - hand-off views
     - within 50 ps
     - 4.9 ps, 2.6 ps
     - 4.9 ps, 2.6 ps, no fill in pins
     - r38
     - met
   * - CI
     - within 20 minutes
     - 11.0 minutes
     - 13.2 minutes
     - r38
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - SIGNOFF OPEN on TM2.c
     - r39
     - open

Synthesis of the patched RTL gives 39,560 cells (37,431 logic cells) with
9,718 flops, and the routed layout holds 57,546 with the spares. The filled
GDS holds 711,511 fill shapes, none in a pin opening (r38).

Release 1.4
-----------

Release commit d94b3be, layout of c3e642b. The delivered layout is release
1.3's after a change of the metal and via layers alone, made with the spares
that release 1.3 placed for it.

What changed, and why:

- ``u_apb``'s ``config_staged`` and ``config_current`` (134 registers) are
  clocked through gates that open only when they load, and stay open in
  reset and scan shift. Until then they saw every edge of their open root
  gate, because synthesis kept their load enables as multiplexers.
- The RTL change is ``eco/apb_config_gates.patch``, applied by make to a
  copy of ``rtl/``, so ``rtl/`` and the flow still give release 1.3's layout
  byte for byte (the section below on the metal-only change as the specification described it).
- ``make metal-eco`` moves pins between nets only. Each copy gets a spare
  gate, two spare inverters and a spare enable NAND, the registers' data skip
  their hold multiplexers, and the old subtree's upper levels stand still on
  a freed spare tie. No cell is added, removed, moved or resized, and only
  the 319 changed nets are routed.
- Metal1 to Metal5 and Via1 to Via4 change, and TopVia1 and TopMetal1 do not
  (``make check-masks``).
- The views add ``venc.cdl``, an LVS netlist with every cell that holds
  devices, which ``make check-views`` holds to the DEF.
- The change has its own sign-off configuration
  (``signoff/venc_metal_eco.toml``), with the patched RTL, its synthesis and
  release 1.3's base layers, TopVia1 and TopMetal1 frozen. Its review is M1
  to M9 (the design review, Review of the metal-only change).

A clean checkout of c3e642b gave SIGNOFF PASS with 30 checks and every
project check passing, and ``make check-power-targets`` failed on the
release's own idle target (r35). ``make final`` in
that checkout gave release 1.3's DEF (MD5 0aa9a7ee) and the change's DEF
(MD5 eb438de2) byte for byte, in 5 minutes 26 seconds.

Runs: ``runs/r34_metal_only_change.rst`` and ``runs/r35_release_1_4.rst``.

The 1.3 column is run r33 and the 1.4 column run r35. The lane counts and the
whole-frame link were not run again on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - 1.3 (r33)
     - 1.4 (r35)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - +1.043 ns
     - +1.043 ns
     - r35
     - met
   * - hold slack
     - at least 0
     - +0.065 ns
     - +0.065 ns
     - r35
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.610 ns
     - 2.610 ns
     - r35
     - met
   * - mean port register arrival
     - none
     - 2.387 ns
     - 2.388 ns
     - r35
     - recorded
   * - port budgets
     - slack at least 0
     - +2.135 ns, +0.093 ns
     - +2.134 ns, +0.093 ns
     - r35
     - met
   * - port skew
     - none
     - 0.147 ns
     - 0.148 ns
     - r35
     - recorded
   * - cells added, moved, resized
     - none by the change
     - 1, 0, 0 (the ECO)
     - 0, 0, 0
     - r34, r35
     - met
   * - nets rerouted
     - change's nets only
     - 2 (the ECO)
     - 319
     - r34, r35
     - met
   * - copies' clock arrival
     - within hold windows
     - not applicable
     - least margin 0.072 ns
     - r35
     - met
   * - spares used
     - listed, nearest free
     - none
     - 10 of two groups
     - r35
     - met
   * - flops on a root gate only
     - none
     - 410
     - 276
     - r35
     - recorded
   * - full-load cell power
     - at most 16.47 mW, below 1.3
     - 15.576 mW
     - 15.011 mW
     - r35
     - met
   * - sign-off cell power
     - at most 19.584 mW, below 1.3
     - 19.098 mW
     - 18.199 mW
     - r35
     - met
   * - idle cell power
     - 15%, and 0.67 mW own
     - 5.0% (0.773 mW)
     - 5.1% (0.773 mW)
     - r35
     - 15% met, 0.67 mW missed
   * - 720p30 cell power
     - at most 70%, below 1.3
     - 57.1% (8.900 mW)
     - 55.5% (8.336 mW)
     - r35
     - met
   * - static IR drop
     - at most 3% per rail
     - 0.090%
     - 0.090% (1.07 mV)
     - r35
     - met
   * - utilization, routed
     - outline frozen
     - 59.12%
     - 59.12%
     - r35
     - met
   * - DRC and LVS
     - clean
     - clean
     - clean, density not checked
     - r35
     - met
   * - coverage
     - 90% lines and branches
     - 98.6%, 97.7%
     - 98.6%, 97.7% (patched RTL)
     - r35
     - met
   * - mutants
     - 85% all, 70% control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - r35
     - met
   * - equivalence
     - against the patched RTL
     - against ``rtl/``
     - pass, no entry
     - r35
     - met
   * - hand-off views
     - within 50 ps
     - 4.9 ps, 2.6 ps
     - 4.9 ps, 2.6 ps, with LVS netlist
     - r35
     - met
   * - CI
     - within 20 minutes
     - 8.3 minutes
     - 11.0 minutes
     - r35
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - r35
     - met

Full load and 720p30 fell by 0.565 and 0.564 mW, as derived before the run
from release 1.3's reports (r34). The LVS netlist holds the DEF's 171,004
cells with devices (r35).

The metal-only change as the specification described it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.5.1 the specification held this description of the change.
Release 2.0 has the change in ``rtl/`` (the specification, Configuration
copies), and the text is kept here as it stood, with its run names.


Release 1.4 gates the clocks of ``u_apb``'s ``config_staged`` and
``config_current`` (134 registers on ``clk``), which synthesis had kept on
hold multiplexers behind the open APB root gate. The change is made in the
metal and via layers of release 1.3's layout alone. Every cell stays where
it is, of the same kind, and the spare cells provide the gates.

*RTL.* The change is the patch ``eco/apb_config_gates.patch``, which make
applies to a copy of ``rtl/``, so that ``rtl/`` and the flow of the base
layers still give release 1.3's layout. The patch clocks each copy through
a ``venc_clock_gate`` on ``unit_clk``, enabled by ``capture`` and ``commit``
and held open while ``joint_rst_n`` is low, like every other gate. Its test
enable is ``scan_en``, which the patch passes down from the top. Ports,
registers and what is seen at them do not change.

*Netlist edits.* ``flow/metal_eco_edits.tcl`` makes these changes on the
delivered database of release 1.3, and moves pins between nets only.

==========================================  =====  =========================================
edit                                        count  cells
==========================================  =====  =========================================
register D from its hold multiplexer to     134    the AND-OR and inverter of each
the data (the APB register, or the                 multiplexer stay, with no load
staged copy)
register clock to a leaf of its own copy    50     21 leaf buffers that drove copy
                                                   registers alone
leaf to a distribution buffer of its copy   10     three ``sg13g2_buf_8`` of the subtree
                                                   and one spare ``sg13g2_buf_4``
gate, two inverters and enable NAND         2 x 4  spare cells of groups ``spare_1244_1431``
for each copy                                      and ``spare_1358_1612``
upper buffers of the subtree stopped        3      ``clkbuf_4_0_0__1793_`` and the two
                                                   below it, on a freed spare tie cell
==========================================  =====  =========================================

The data nets are found by name. A register that resets to 1 is a reset
flop that holds its complement, and each copy register takes its data from a
register of the same reset value, so no inverter is needed. The load
enables are not rebuilt. The gate's enable is ``nand(hold, joint reset)``,
where the hold net is the one that the old multiplexer paired with Q, so it
is open while loading or in reset. Every pin that joins an existing net
takes the nearest copy of that net (a net behind plain buffers from it) with
fewer than eight loads. The tie cell that stops the upper buffers is freed in
its group by moving its four loads to the group's other ties.

*Clock branches.* Each copy's branch is gate, ``sg13g2_inv_1`` and
``sg13g2_inv_4``, all in one spare group, then two distribution buffers and
the leaves. The gates take their clock from ``clknet_0__1793_``, ahead of the
subtree's two inverters, so that the branch has five stages where the
subtree had six. Registers join leaves, and leaves join distribution
buffers, by nearest pairs within the fanout limit of eight, each leaf and
buffer serving one copy, with swaps that shorten the longer of two wires.
The four distribution buffers are split two to a copy in the way that needs
the least wire. A register more than 100 um from its leaf stops the edits.
The farthest lies 89 um from its leaf, against 32 um in the subtree of
release 1.3, which adds about 20 fF to that leaf.

The arrival that each register may take follows from release 1.3's timing
(``make metal-eco-windows``, ``doc/metal_eco_windows.rst``). For every
register the table gives its clock arrival, how much later its clock may
come before a hold or removal check into it from outside the copies fails,
how much earlier before a hold check out of it fails, and its neighbours on
its scan chain. Paths between the two copies (staged to current, and scan
paths between copy registers) depend on the difference between the
branches. Across the 134 registers:

======  ===================  =============  ===============  ================
corner  arrival (ns)         later at most  earlier at most  between copies
======  ===================  =============  ===============  ================
slow    2.430 to 2.473       0.339          0.378            0.408
typ     1.539 to 1.566       0.195          0.215            0.238
fast    1.039 to 1.055       0.102          0.123            0.138
======  ===================  =============  ===============  ================

The tightest windows are scan paths into SCD and the reset removal, so the
branches must bring every register within about 0.1 ns of its arrival at
the fast corner. The insertion delay must stay within 2.7 ns. The copies'
registers sat at 2.47 ns, 0.14 ns below the latest register of the block.

Before the first run, the branches were estimated with placement parasitics
against the same estimate of release 1.3. Leaves built from spare inverters
alone came first. The two APB groups lie 60 to 250 um north of the
registers, so each leaf drove 200 to 450 um of wire. Clock-pin slews reached
0.25 ns at typical (limit 0.150 ns) and the arrivals spread over 0.5 ns, so
the subtree's own leaves and distribution buffers stay as the last stages.
With them, the register arrivals moved by -0.027 to +0.070 ns at the slow
corner, -0.003 to +0.061 at typical and +0.006 to +0.052 at fast, with a
worst clock-pin slew of 0.095 ns at typical.

``make metal-eco-compare`` times both layouts with sign-off's extraction in
both modes. On the routed change (run r34) the copies' clocks moved as
follows, against each register's own window:

======  ==================  ==========================  ===========================
corner  arrival change      least margin to the window  other sinks of the tree,
                                                        worst hold change
======  ==================  ==========================  ===========================
slow    -0.032 to +0.085    0.286                       -0.043 (least slack 0.270)
typ     -0.013 to +0.059    0.152                       -0.031 (least slack 0.141)
fast    -0.008 to +0.039    0.072                       -0.024 (least slack 0.066)
======  ==================  ==========================  ===========================

The other sinks of the tree are the 110 registers and gates behind the APB
root gate outside the copies (``confirm``, ``config_ack`` and the status
counters), whose clock moves because the tap net gains the two gates.

*Power.* In run r33 the 134 registers' clock pins drew 0.319 mW at full load
and at 720p30, and the 27 buffers that drove them alone (the subtree and
three leaves beside it) 0.240 mW. After the change none of them switches
but for a load, and the two gates' clock pins and the tap wire add about
0.01 mW, so full load and 720p30 should each fall by about 0.55 mW. In the
idle run of r33 the APB root gate is closed, and the 134 registers drew
0.0001 mW, so the idle figure stays at about 0.77 mW and this change cannot
bring it to the 0.67 mW target. Run r34 measured 15.011 mW at full load and
8.336 mW at 720p30, 0.565 and 0.564 mW below r33, and 0.773 mW at idle.

*Masks.* The change's nets that ran on Metal3 and below, and its new nets,
are held to Metal2 and Metal3. A net that lost a pin keeps its wire, which
the router cuts back. Every other routed net is fixed for the route, so no
wire outside the change moves. The distribution nets that lose or gain
leaves, the tap and the upper levels' nets were routed by the tree builder
on Metal4 and Metal5, so those layers and Via3 and Via4 change too.
``make check-masks`` compares the two DEFs shape by shape and fails a
change on TopVia1 or TopMetal1, which the sign-off configuration holds with
the cells, or on a net outside the change.

The router mends antenna violations on the changed nets with metal bridges
alone, since a diode may not be added. A violation that it leaves stops the
stage, and a spare ``sg13g2_antennanp`` of the net's group would then take
it. Run r34 left none, so no diode was used.


Release 1.3
-----------

Release commit 3f82fb3, layout of ae20a37. It settles the base layers for
tape-out with release 1.2's pins unchanged.

What changed, and why:

- Every gap in the rows that a decap fits holds one (113,450 decaps,
  1.399 mm2, 3.89 nF typical), placed before detailed routing so that the
  router sees them. Fill cells take only the gaps of one to three sites (the
  specification, Fill and decoupling). The deck found no Metal1 violation
  with decaps placed before routing (r31) or after it (r32).
- 56 groups of spare cells (712 logic cells, 112 diodes, 232 ties) stand at
  fixed points from the floorplan, for a later change of the metal layers
  alone (the specification, Spare cells).
- The scan chains fan out from their pins and fold back, so both ends of
  every chain but the ``apb_pclk`` one lie within 377 um of their pins,
  against up to 2,891 um before. The ECO no longer buffers a scan port (the
  specification, Scan chain order).
- The review of the tape-out base layers is S1 to S11 (the design review,
  Review of the tape-out base layers).

A clean checkout of ae20a37 gave SIGNOFF PASS with the cell power goal and
every project check, on r31's layout byte for byte (MD5 0aa9a7ee, r33).
Release 1.2's commit, from an empty ``build/``, gave r30's DEF byte for byte
(MD5 2cdf45ab) in 2 minutes 52 seconds.

Runs: ``runs/r31_spares_decaps_scan_fold.rst``,
``runs/r32_decaps_after_routing.rst`` and ``runs/r33_release_1_3.rst``.

The 1.2 column is run r30 and the 1.3 column run r33. The lane counts and the
whole-frame link come from release 1.0.1's RTL (r22), which this release
keeps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - 1.2 (r30)
     - 1.3 (r33)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - +0.673 ns
     - +1.043 ns (+1.106 ns functional)
     - r33
     - met
   * - hold slack
     - at least 0
     - +0.032 ns
     - +0.065 ns
     - r33
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.481 ns
     - 2.610 ns
     - r33
     - met
   * - port budgets
     - slack at least 0
     - +1.856 ns, +0.098 ns
     - +2.135 ns, +0.093 ns
     - r33
     - met
   * - port skew
     - none
     - 0.110 ns
     - 0.147 ns
     - r33
     - recorded
   * - pin plan
     - frozen table
     - 401 of 401 at plan
     - unchanged byte for byte
     - r33
     - met
   * - decoupling
     - decaps wherever allowed
     - fill cells only
     - 113,450 decaps
     - r33
     - met
   * - spare cells
     - about 1.5%, 200 um reach
     - none
     - 712 (1.9% of 37,445), 204.7 um
     - r33
     - met
   * - scan chain ends
     - near their pins
     - up to 2,891 um, 9 ECO buffers
     - 377 um, chain 7 1,673 um
     - r33
     - met, chain 7 open
   * - full-load cell power
     - at most 16.47 mW
     - 15.459 mW
     - 15.576 mW
     - r33
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 18.993 mW
     - 19.098 mW
     - r33
     - met
   * - idle cell power
     - 15%, and 0.822 mW
     - 4.3% (0.662 mW)
     - 5.0% (0.773 mW)
     - r33
     - met
   * - 720p30 cell power
     - 70%, and 11.640 mW
     - 56.6% (8.750 mW)
     - 57.1% (8.900 mW)
     - r33
     - met
   * - static IR drop
     - at most 3% per rail
     - 0.058%
     - 0.090% (1.07 mV)
     - r33
     - met
   * - utilization
     - outline frozen
     - 58.57% routed
     - 54.33% floorplan, 59.12% routed
     - r33
     - met
   * - DRC and LVS
     - clean
     - clean
     - clean with decaps and spares
     - r33
     - met
   * - coverage
     - 90% lines and branches
     - 98.6%, 97.7%
     - 98.6%, 97.7%
     - r33
     - met
   * - mutants
     - 85% all, 70% control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - r33
     - met
   * - equivalence with spares
     - structure, equiv, rtl
     - no spares
     - pass, no entry
     - r33
     - met
   * - hand-off views
     - within 50 ps
     - 9.1 ps, 5.0 ps
     - 4.9 ps, 2.6 ps
     - r33
     - met
   * - ECO moved, added, resized
     - frozen check
     - 15, 10, 3
     - 0, 1, 0
     - r33
     - met
   * - CI
     - within 20 minutes
     - 9.2 minutes
     - 8.3 minutes
     - r33
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - r33
     - met

Synthesis gives 39,756 cells (37,445 logic cells) with 9,718 flops, and the
routed layout holds 57,546 with the spares (r33).

Release 1.2
-----------

Release commit eeba7b5, layout of 5597ee5. It gives the block a designed pin
plan and freezes it for chip integration.

What changed, and why:

- In release 1.1 the pin placer followed the placed logic, so the pins moved
  between releases. The flow's pin script now computes each pin from the
  outline, the macros, the tracks and the port list. Buses stand in bit
  order, four tracks apart on Metal3 (west and east) and Metal4 (north and
  south), each group facing the logic that its data enters or leaves, with
  ``clk`` at the x of the root gate bank (the specification, Pin plan).
- ``flow/pin_plan.csv`` is frozen from this release on. The floorplan check
  holds every placed layout to it, and the views check holds the LEF to it,
  whose obstructions are now opened around every signal pin.
- The tree's wire bound is 410 um (r25), since the builder's own bound gave
  3.336 ns of insertion with the read data west of ``clk`` (r24).
- The trunk is sized after the tree (r26), the scan pins stand at the east
  end of the south edge (r27), and the ECO moves the scan port buffers with
  their diodes (r29, r30).
- The RTL, bench and constraints did not change. The pin plan's review is in
  the design review, Review of the pin plan.

A clean checkout of 5597ee5 gave SIGNOFF PASS with the cell power goal and
every project check, the views check and the pin checks (r30). Run r28 had
failed sign-off's frozen check on a cell resized in place, and r29 passed
with 1,244 um of wire left from ``scan_in[0]`` to a diode.

Runs: ``runs/r23_pin_plan_first.rst``, ``runs/r24_read_data_west.rst``,
``runs/r25_tree_wire_bound.rst``, ``runs/r26_trunk_sizing.rst``,
``runs/r27_scan_pins_east.rst``, ``runs/r28_release_frozen_fail.rst``,
``runs/r29_release_candidate.rst`` and ``runs/r30_release_1_2.rst``.

The 1.1 column is run r21 and the 1.2 column run r30.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - 1.1 (r21)
     - 1.2 (r30)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - +1.102 ns
     - +0.673 ns
     - r30
     - met
   * - hold slack
     - at least 0
     - +0.070 ns
     - +0.032 ns
     - r30
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.398 ns
     - 2.481 ns
     - r30
     - met
   * - mean port register arrival
     - none
     - 2.217 ns
     - 2.302 ns
     - r30
     - recorded
   * - port budgets
     - slack at least 0
     - +1.766 ns, +0.083 ns
     - +1.856 ns, +0.098 ns
     - r30
     - met
   * - port skew
     - none
     - 0.147 ns
     - 0.110 ns
     - r30
     - recorded
   * - pin plan
     - frozen table
     - pin placer
     - 401 of 401 at plan
     - r30
     - met
   * - full-load cell power
     - at most 16.47 mW
     - 15.731 mW
     - 15.459 mW
     - r30
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 19.218 mW
     - 18.993 mW
     - r30
     - met
   * - idle cell power
     - 15%, and 0.822 mW
     - 4.4% (0.684 mW)
     - 4.3% (0.662 mW)
     - r30
     - met
   * - 720p30 cell power
     - 70%, and 11.640 mW
     - 57.9% (9.113 mW)
     - 56.6% (8.750 mW)
     - r30
     - met
   * - static IR drop
     - at most 3% per rail
     - 0.061%
     - 0.058% (0.69 mV)
     - r30
     - met
   * - utilization
     - outline frozen
     - 58.41% routed
     - 53.96% floorplan, 58.57% routed
     - r30
     - met
   * - signal pin layers
     - Metal1 to TopMetal1
     - Metal2 to Metal5
     - Metal3 and Metal4
     - r30
     - met
   * - DRC and LVS
     - clean
     - clean
     - clean, density not checked
     - r30
     - met
   * - coverage
     - 90% lines and branches
     - 98.6%, 97.7%
     - 98.6%, 97.7%
     - r30
     - met
   * - mutants
     - 85% all, 70% control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - r30
     - met
   * - transform lanes, link
     - 7 to 12 lanes, no stall
     - pass
     - pass, RTL of 1.1
     - r22
     - met
   * - hand-off views
     - within 50 ps
     - 11.1 ps, 6.0 ps
     - 9.1 ps, 5.0 ps
     - r30
     - met
   * - ECO moved, added, resized
     - frozen check
     - 16, 10, 0
     - 15, 10, 3
     - r30
     - met
   * - CI
     - within 20 minutes
     - 5.9 minutes
     - 9.2 minutes
     - r30
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - r30
     - met

The routed layout holds 55,882 cells against 55,211 in release 1.1 (r30).

Release 1.1
-----------

Release commit 8de539f, layout of 0715a30 and 9bdb1f6. It lowers full-load
power by 19% against release 1.0.1 with every target of 1.0.1 kept.

What changed, and why:

- The power baseline of release 1.0.1 (r19) put the leaf gates and the
  buffers above them at 7.9 mW, 41% of full load. Synthesis had split each
  enable's registers over gates of four or five flops, so 331 enables had
  1,941 gates, each switching in every cycle of its open root gate.
- Synthesis now weighs power, which puts all registers of one enable behind
  one clock gate. The layout groups each enable's flops by location after
  global placement, one leaf gate for at most 64 clock pins within 400 um
  (``flow/gate_cluster.tcl``), so the free-running clock reaches 604 leaf
  gates instead of 1,941 (r20).
- The ECO is that of release 1.0.1. Its exceptions to sign-off's frozen
  check are now written from its report (``make eco-frozen``), and a DEF
  comparison of every clock net shows that it moves no clock wire.
- The release adds its own targets: full load at most 16.47 mW and sign-off
  cell power at most 19.584 mW (85% of release 1.0.1), with idle and 720p30
  no higher than release 1.0.1's.
- The RTL, bench and constraints did not change.

A clean checkout of 0715a30 gave SIGNOFF PASS with the cell power goal and
every project check and the views check (r21). A clean checkout of 9bdb1f6
gave the same DEF byte for byte, SIGNOFF PASS with the record check against
r21, and ``make lanes`` and ``make link-frame`` passing (r22). The flow's
layout before the ECO was then signed off on its own (r22).

Runs: ``runs/r19_power_baseline.rst``, ``runs/r20_leaf_gate_grouping.rst``,
``runs/r21_release_1_1.rst`` and ``runs/r22_release_repeat.rst``.

The 1.0.1 column is runs r17 and r19 and the 1.1 column run r21, unless a row
names another run.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - 1.0.1 (r17, r19)
     - 1.1 (r21)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - +0.938 ns
     - +1.102 ns
     - r21
     - met
   * - hold slack
     - at least 0
     - +0.072 ns
     - +0.070 ns
     - r21
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.333 ns
     - 2.398 ns
     - r21
     - met
   * - sign-off clock latency
     - none
     - 2.119 ns
     - 2.217 ns
     - r21
     - recorded
   * - port budgets
     - slack at least 0
     - not recorded
     - +1.766 ns, +0.083 ns
     - r21
     - met
   * - port skew
     - none
     - 0.214 ns
     - 0.147 ns
     - r21
     - recorded
   * - full-load cell power
     - at most 16.47 mW
     - 19.380 mW
     - 15.731 mW
     - r21
     - met
   * - sign-off cell power
     - at most 19.584 mW
     - 23.040 mW
     - 19.218 mW
     - r21
     - met
   * - idle cell power
     - 15%, and 0.822 mW
     - 4.2% (0.822 mW)
     - 4.4% (0.684 mW)
     - r21
     - met
   * - 720p30 cell power
     - 70%, and 11.640 mW
     - 60.1% (11.640 mW)
     - 57.9% (9.113 mW)
     - r21
     - met
   * - leaf gates
     - none
     - 1,941
     - 604
     - r21
     - recorded
   * - static IR drop
     - at most 3% per rail
     - 0.082%
     - 0.061% (0.73 mV)
     - r21
     - met
   * - utilization
     - outline frozen
     - 55.27% floorplan, 59.43% routed
     - 53.96% floorplan, 58.41% routed
     - r21
     - met
   * - DRC and LVS
     - clean
     - clean
     - clean, density not checked
     - r21
     - met
   * - coverage
     - 90% lines and branches
     - 98.6%, 97.7%
     - 98.6%, 97.7%
     - r21
     - met
   * - mutants
     - 85% all, 70% control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - r21
     - met
   * - transform lanes, link
     - 7 to 12 lanes, no stall
     - pass, whole frame 37 s (r18)
     - pass, whole frame 41 s
     - r22
     - met
   * - hand-off views
     - within 50 ps
     - 22.7 ps, 11.7 ps
     - 11.1 ps, 6.0 ps
     - r21
     - met
   * - ECO moved, added, resized
     - frozen check
     - 17, 11, 1
     - 16, 10, 0
     - r21
     - met
   * - clock wires moved by ECO
     - none
     - two
     - 0 of 6,115 nets
     - r21
     - met
   * - CI
     - within 20 minutes
     - 6.8 minutes
     - 5.9 minutes
     - not numbered
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - r21
     - met

Synthesis gives 39,756 cells (37,445 logic cells) with 9,718 flops, and the
routed layout holds 55,211 against 57,324 (r21). The CI times of releases
1.0 to 1.1 were taken from fresh clones of 75db68d, 7fe9ea8 and 5fb0bf9
outside a numbered run.

Release 1.0.1
-------------

Release commit 82753d7, with the build inputs of 8c677b7. It delivers the
layout of release 1.0 after a scripted ECO on its routed database.

What changed, and why:

- The slow timing view of release 1.0 missed the views check by 5 ps at
  ``scan_in[7]``, whose buffer from scan stitching stood 1,467 um from its
  pin. Moving the buffers in the flow (r15) moved the whole layout and broke
  a capacitance limit at the CTX SRAM, so the fix was made as an ECO.
- The ECO (``flow/eco.tcl``) moves the 16 scan port buffers beside their
  pins, gives ``test_mode`` a buffer, and resizes or buffers every driver
  above 80% of its capacitance or slew limit at sign-off's extraction. Every
  other cell and wire stays where release 1.0 put it.
- ``make signoff`` runs the ECO's configuration (``signoff/venc_eco.toml``),
  whose frozen check keeps the logic, ports, pins, outline, clock tree and
  placement. ``make signoff-base`` signs off the flow's layout before the
  ECO, and ``make link-frame`` runs the slow link over a whole frame.

A clean checkout of 8c677b7 rebuilt the flow's layout of r14 byte for byte,
applied the ECO and gave SIGNOFF PASS with every project check and the views
check (r17). A clean checkout of 862d299 gave the same delivered DEF byte for
byte (MD5 794a600c), SIGNOFF PASS with the record check against r17 and the
views check passing (r18).

Runs: ``runs/r17_eco_views.rst`` and ``runs/r18_release_repeat_eco.rst``.

The 1.0 column is run r14 and the 1.0.1 column run r17, unless a row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - 1.0 (r14)
     - 1.0.1 (r17)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - +0.965 ns
     - +0.938 ns
     - r17
     - met
   * - hold slack
     - at least 0
     - +0.073 ns
     - +0.072 ns
     - r17
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - 2.310 ns
     - 2.333 ns
     - r17
     - met
   * - sign-off clock latency
     - none
     - 2.108 ns
     - 2.119 ns
     - r17
     - recorded
   * - full-load cell power
     - none
     - 19.379 mW
     - 19.380 mW
     - r17
     - recorded
   * - sign-off cell power
     - none
     - not recorded
     - 23.040 mW (r19)
     - r19
     - recorded
   * - idle cell power
     - at most 15%
     - 4.2% (0.822 mW)
     - 4.2% (0.822 mW)
     - r17
     - met
   * - 720p30 cell power
     - at most 70%
     - 60.1% (11.640 mW)
     - 60.1% (11.640 mW)
     - r17
     - met
   * - static IR drop
     - at most 3% per rail
     - 0.082% (0.99 mV)
     - 0.082% (0.99 mV)
     - r17
     - met
   * - utilization, routed
     - outline frozen
     - 59.42%
     - 59.43%
     - r17
     - met
   * - DRC and LVS
     - clean
     - clean
     - clean, density not checked
     - r17
     - met
   * - coverage
     - 90% lines and branches
     - 98.6%, 97.7%
     - 98.6%, 97.7%
     - r17
     - met
   * - mutants
     - 85% all, 70% control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - r17
     - met
   * - transform lanes
     - 7 to 12 accepted
     - 7, 8 and 12 pass (no run)
     - 7, 8 and 12 pass
     - r18
     - met
   * - whole-frame slow link
     - no stall
     - not run
     - 0 stalls, bit-exact, 37 s
     - r18
     - met
   * - hand-off views
     - within 50 ps
     - 55 ps at ``scan_in[7]``
     - 22.7 ps, 11.7 ps
     - r17
     - met
   * - ECO frozen check
     - all else kept
     - not applicable
     - 17 moved, 11 added, 1 resized
     - r17
     - met
   * - nets rerouted by ECO
     - none
     - not applicable
     - 92
     - r17
     - recorded
   * - CI
     - within 20 minutes
     - 10.4 minutes
     - 6.8 minutes
     - not numbered
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - r17
     - met

Synthesis gives 41,678 cells (39,105 logic cells) with 9,718 flops, and the
routed layout holds 57,324 (r17).

Release 1.0
-----------

Release commit 235b989. Its README names the tag ``v1.0``, which this
repository does not hold. Its design,
constraints, flow and tool settings are those of 71363e0 and 75db68d, and the
delivered layout is the flow's.

What it holds:

- The merged design with root clock gating and the idle stop, the rate
  control look-ahead, the port buffers at their pins and a 0.5 ns setup
  margin in timing repair.
- A clean checkout of 71363e0 gave SIGNOFF PASS (29 checks) with every
  project check under ``make signoff`` (r14). An earlier start on 26ad8f6
  was stopped after the crossings check failed on an unlisted register.
- A clean checkout of 75db68d rebuilt r14's routed DEF byte for byte and
  gave SIGNOFF PASS with the record check against r14 (r16).
- One hand-off check stayed open. The slow timing view differed from
  sign-off at ``scan_in[7]`` by 55 ps for setup and 51 ps for hold, against
  the 50 ps allowed. The fix tried in r15 failed sign-off's capacitance limit
  at ``u_ctx`` ``B_DOUT[19]`` (68.84 fF against 64 fF), so the release kept
  r14's layout.

Runs: ``runs/r14_release_signoff.rst``, ``runs/r15_scan_buffers.rst`` (set
aside) and ``runs/r16_release_repeat.rst``.

This is the first release, so no earlier figures stand beside it. The run
before it, r10, is in r14's record.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 22 8 16

   * - target
     - limit
     - previous release
     - 1.0 (r14)
     - run
     - status
   * - setup slack, slow corner
     - at least 0 (8.51 ns)
     - none
     - +0.965 ns
     - r14
     - met
   * - hold slack
     - at least 0
     - none
     - +0.073 ns
     - r14
     - met
   * - clock insertion delay
     - at most 2.7 ns
     - none
     - 2.310 ns
     - r14
     - met
   * - throughput
     - at least 1.0 sample per cycle
     - none
     - 1.00003
     - r14
     - met
   * - flops behind a clock gate
     - at least 90%
     - none
     - 98.4% of 9,718
     - r14
     - met
   * - multipliers without data
     - no toggles
     - none
     - 0 toggles
     - r14
     - met
   * - idle cell power
     - at most 15%
     - none
     - 4.2% (0.822 of 19.379 mW)
     - r14
     - met
   * - 720p30 cell power
     - at most 70%
     - none
     - 60.1% (11.640 mW)
     - r14
     - met
   * - sign-off cell power
     - none
     - none
     - not recorded
     - r14
     - not recorded
   * - static IR drop
     - at most 3% per rail
     - none
     - 0.082% (0.99 mV)
     - r14
     - met
   * - utilization
     - outline frozen
     - none
     - 55.27% floorplan, 59.42% routed
     - r14
     - met
   * - DRC and LVS
     - clean
     - none
     - clean, density not checked
     - r14
     - met
   * - coverage
     - 90% lines and branches
     - none
     - 98.6%, 97.7%
     - r14
     - met
   * - mutants
     - 85% all, 70% control
     - none
     - 26 of 30, 16 of 20
     - r14
     - met
   * - hand-off views
     - within 50 ps
     - none
     - 55 ps at ``scan_in[7]``
     - r14
     - open
   * - CI
     - within 20 minutes
     - none
     - 10.4 minutes
     - not numbered
     - met
   * - sign-off verdict
     - SIGNOFF PASS
     - none
     - SIGNOFF PASS (29 checks)
     - r14
     - met

Synthesis gives 41,678 cells (39,105 logic cells) with 9,718 flops (r14).
The lane counts (7, 8 and 12 lanes bit-exact) and the bench's link cases
were given in release 1.0 without a run.

Make targets
------------

The project needs the ``signoff`` command and the tools named in
``tools/README.rst``, with OpenROAD-flow-scripts and the IHP SG13G2 PDK.
From release 2.0 on, ``make final`` builds the delivered layout from
``rtl/`` in one flow, and the metal-only change's targets stay for a later
change. From release 2.1 on, ``GRADE=117_5`` or ``GRADE=130`` (the default)
picks the speed grade that a check target judges, and the sign-off targets
run both grades side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - the test command: testbench, coverage and mutants under sign-off at
       7.69 ns and the testbench at 8.51 ns, the grade's design description,
       the flow through placement with its gates, equivalence on the placed
       netlist, early sign-off at both grades, and the check cases (a pin
       moved by one track in the frozen plan and in pin plan 2.0's north
       group, a floating spare input, a missing spare group, spares used as
       listed and three faults of their use, a patch that does not apply, a
       grade description at the other grade's period)
   * - ``make unit``
     - unit testbenches of every unit against the reference model, the
       control unit at both grades with ``make unit-control-bad`` (the SRAM
       test's restart cut to 12 cycles must serve a stale request)
   * - ``make lanes``
     - the top-level testbench at 7, 8 and 12 transform lanes, with each
       run's throughput, at the grade's period
   * - ``make link-frame``
     - the slow-link case of the testbench over a whole 720p frame (90
       stripes), outside the sign-off bench's time limit, at the grade's
       period
   * - ``make link-grain``
     - the grain case of the testbench over a whole 720p frame, each stripe
       with its own phase and a grain amplitude from 16 to 49, at the
       grade's period
   * - ``make link-line7``
     - the line-7 case of the testbench over 24 stripes, every MB masked,
       with strong grain on line 7 alone, at 720p50 timing into 250 Mb/s and
       the grade's period
   * - ``make link-onset``
     - the onset case of the testbench over 24 stripes, every MB masked,
       flat stripes and then strong grain on line 7 from stripe 16, at
       720p50 timing into 250 Mb/s and the grade's period, with the probe
       that counts decisions whose RBUF level moved in the decision cycle
   * - ``make bench-decisions``
     - the testbench's ``stripe_ends`` run with that probe, which must see
       such decisions, at the grade's period
   * - ``make rate-tables``, ``make rate-error``, ``make rate-probe``
     - the cost tables from the model's bits on the test pictures, the
       estimate's error on the test pictures with the feedback from
       ``q = 16``, and the estimate of flat lines at random levels
   * - ``make check-rate``, ``make check-rate-bad``
     - the model's tables against the calibration run and the real level's
       excess over the rule's bound within 12,288 bits, and the same on
       release 2.1's tables, which must fail
   * - ``make bench``
     - the top-level testbench under the grade's sign-off configuration
   * - ``make constraints``
     - each grade's constraints joined to each mode's file in the build
       folder, for tools that read one file
   * - ``make grade-designs``, ``make check-grade-designs``
     - writes ``designs/venc_130.json`` from ``design.json`` at the grade's
       period, and checks the committed file against it
   * - ``make equivalence-netlists GOLDEN_NETLIST=FILE``
     - the synthesized netlist against another synthesis of the design,
       register by register
   * - ``make final``
     - synthesis, floorplan with spare cells and the root gate bank,
       placement with scan chains and leaf gate grouping, clock tree,
       routing with decaps, the ECO on the routed layout (port buffers,
       drivers near their limits, hold delay cells), the metal fill and the
       picture, with the checks of the ECO and the fill on every call (no
       clock wire moved, frozen exceptions equal to the ECO's report, the
       spares as planned, the fill masks)
   * - ``make base``, ``make eco``, ``make fill``
     - the flow's layout alone, the ECO on it, and the fill on the ECO's
       layout (``flow/fill.tcl``, ``flow/fill_rules.json``)
   * - ``make check-fill-masks``
     - the filled DEF outside its FILLS section against the ECO's, line for
       line, and the fill shapes by layer
   * - ``make fill-bound``
     - the filled layout extracted without fill, with floating fill, with
       grounded fill and with a grounded TopMetal2 sheet, at the slow,
       typical and fast corners in both modes, with the grade's sign-off
       slack and the insertion delay bounded for each, against release 2.0's
       aims (insertion 2.5 ns, hold 0.05 ns, setup 0)
   * - ``make insertion-parts``
     - every ``clk`` sink's latest arrival at the slow corner split into
       trunk, root gate, root tree, leaf gate and leaf tree, with the latest
       sink of each root gate
   * - ``make pin-plan``
     - writes the pin plan (``flow/pin_plan.csv``) from the floorplan, only
       for an announced pin change (the integration notes, Changing a pin)
   * - ``make flow-check``
     - the floorplan check on the floorplan and the placed design: outline,
       macros, halos, capture registers, root gate bank, every pin at the
       plan with its edge, layer, order and pitch, scan chains, spare cells
       and routing layers
   * - ``make check-spares-base``
     - the floorplan check's spare sections on the layout after the ECO
   * - ``make scan-ends``, ``make check-scan-ends``
     - each scan port's distance from its pin to its chain's end flop, and
       the buffers between, on the delivered layout, failing above 400 um
       (``make check-scan-ends`` is part of ``make check-own``)
   * - ``make spare-map``
     - writes the spare cell map of the integration notes
       (``doc/spare_map.rst``) from the delivered layout
   * - ``make decap-capacitance``
     - each decap cell's supply capacitance and leakage from an AC analysis
       of the kit's cell netlist (needs a SPICE simulator), and the total
       over the delivered layout
   * - ``make port-paths``
     - worst setup and hold and the farthest port register of each pin plan
       group, on the delivered layout with sign-off's slow extraction
   * - ``make eco-frozen``
     - writes the frozen exceptions (``signoff/venc_eco_frozen.toml``) from
       the ECO's report, after a change to the design or the flow
   * - ``make eco-rtl ECO_PATCH=FILE``, ``make eco-synth``
     - a metal-only change's patch applied to a copy of ``rtl/``, and its
       synthesis
   * - ``make metal-eco``
     - a metal-only change on the layout after the ECO, then
       ``make check-spares`` and ``make check-masks``; its edits script
       (``flow/metal_eco_edits.tcl``) is release 1.4's, and a later change
       brings its own
   * - ``make check-masks``
     - the masks that a change touched, by a DEF comparison, failing on a
       layer that the change's configuration holds or on a net outside the
       change
   * - ``make views``
     - hand-off views from the delivered layout: GDS, LEF, netlist, LVS
       netlist (``venc.cdl``), Liberty and SPEF at the slow and fast
       corners, and an SDC file for each grade and mode
   * - ``make check-views``
     - the views as chip integration uses them: the LEF against the routed
       DEF, the outline and the pin plan, with no obstruction over a signal
       pin and no fill in a pin opening, the LVS netlist against the DEF,
       and each Liberty file in a wrapper against the grade's sign-off port
       slacks, with ``clk`` at most 0.03 pF
   * - ``make check-views-bad``
     - the views check on nine bad views (fill in a pin opening, a LEF pin
       moved, a pin one track off the plan, the obstructions over the pins,
       a decap left out of the LVS netlist, a VSS pin on VDD, a Liberty port
       removed, a Liberty arc late, ``clk`` at 0.126 pF), each of which it
       must name
   * - ``make signoff``
     - the delivered layout, then the whole sign-off run of each grade
       (``signoff/venc_release.toml`` and ``signoff/venc_130.toml``, without
       the kit's density rules) side by side, each with the project checks at
       its grade, keeping the figures with ``SIGNOFF_FLAGS=--record``
       (``SIGNOFF_GRADES`` picks the grades)
   * - ``make signoff-release``
     - each grade's release configuration with ``--release``, in its own
       folder
   * - ``make signoff-density``
     - the kit's density rules on the delivered layout, ``drc`` alone with
       each grade's density configuration in its own folder, with each
       layer's density
   * - ``make signoff-base``
     - the whole sign-off run on the flow's layout before the ECO
       (``signoff/venc.toml``)
   * - ``make check-own``
     - the project's own checks at the grade: scan shift, four-state reset,
       gating with the flops behind a leaf gate, insertion delay,
       utilization, power by clock class and unit with the power figures and
       targets, multipliers, the fill masks, the chip's layers, the clock
       nets' marks and the scan chain ends
   * - ``make check-clock-nets``
     - every net of the clock network from ``clk`` and ``apb_pclk`` to a
       register or SRAM clock pin is marked CLOCK in the delivered DEF (part
       of ``make check-own``)
   * - ``make check-chip-layers``
     - the delivered GDS holds no shape on TopVia2 or TopMetal2 in any cell
       (part of ``make check-own``)
   * - ``make check-own-cases``
     - every project check on a bad input, each of which must fail
   * - ``make power-figures``
     - standard-cell and SRAM power at idle, 720p30 and full load for
       hand-off
   * - ``make check-power-targets``
     - those standard-cell figures against the targets of each grade (full
       load at most 16.47 mW, idle at most 0.822 mW, 720p30 at most
       11.640 mW), part of ``make check-own``
   * - ``python3 scripts/clock_network.py``
     - the clock network of a routed netlist and DEF by class, driver and
       place, with each class's power from the power check's reports

``.ci/run`` calls ``make ci``. Each stage of the layout is redone only when
the content of its inputs changes. ``make final`` runs its stages under a
lock of the build folder, so targets that lead to it may start side by side.
The stage targets themselves (``make place``, ``make eco``, ``make fill``
and the like) take no lock and are for work on one build at a time. Keep
``build/`` as a link to a folder outside the checkout.

Power history
-------------

Standard-cell and SRAM power come from the bench's activity on the routed
netlist of each delivered layout, with the routed parasitics, at the typical
corner (1.20 V, 25 C) (``make power-figures``). From release 1.3 on, the
standard cells include the decaps' leakage (0.087 mW). Release 1.5's figures
count the fill in the flow's extraction. The SRAM figures are estimates,
because the kit's SRAM Liberty gives one energy per clock edge for each state
of the enables and the layout holds the SRAMs as abstracts. Every release
gave the same SRAM figures.

The columns are release 1.5 (r38), 1.4 (r35), 1.3 (r33), 1.2 (r30), 1.1
(r21), 1.0.1 (r17 and r19) and 1.0 (r14). Release 2.0 gave 0.778, 8.241 and
14.877 mW (r42). Release 2.1 gives 0.688, 7.712 and 13.971 mW at 117.5 MHz
and 0.737, 8.049 and 15.436 mW at 130 MHz, whose windows are shorter in time
(r44).

.. list-table::
   :header-rows: 1

   * - run
     - window
     - 1.5
     - 1.4
     - 1.3
     - 1.2
     - 1.1
     - 1.0.1
     - 1.0
     - SRAMs, 1.5 (estimate)
   * - idle
     - 331.5 to 501.7 us
     - 0.773 mW
     - 0.773 mW
     - 0.773 mW
     - 0.662 mW
     - 0.684 mW
     - 0.822 mW
     - 0.822 mW
     - 0.003 mW
   * - 720p30
     - 1.9 to 742.6 us
     - 8.368 mW
     - 8.336 mW
     - 8.900 mW
     - 8.750 mW
     - 9.113 mW
     - 11.640 mW
     - 11.640 mW
     - 1.854 mW
   * - full load
     - 1.9 to 524.7 us
     - 15.072 mW
     - 15.011 mW
     - 15.576 mW
     - 15.459 mW
     - 15.731 mW
     - 19.380 mW
     - 19.379 mW
     - 4.859 mW

Sign-off's own power check runs its workload over 679 us. Its cell power
(``power_mw - macro_power_mw``) has had a goal of 19.584 mW, 85% of release
1.0.1's figure, since release 1.1. Release 1.5's figures are those of sign-off
without fill, and r39 recorded them for the fill configuration.

.. list-table::
   :header-rows: 1

   * - release
     - ``power_mw``
     - SRAMs
     - cell power
     - run
   * - 2.1, 130 MHz
     - 19.309 mW
     - 0.532 mW
     - 18.777 mW
     - r44
   * - 2.1, 117.5 MHz
     - 17.482 mW
     - 0.481 mW
     - 17.000 mW
     - r44
   * - 2.0
     - 18.455 mW
     - 0.482 mW
     - 17.973 mW
     - r42
   * - 1.5
     - 18.681 mW
     - 0.481 mW
     - 18.199 mW
     - r38, r39
   * - 1.4
     - 18.681 mW
     - 0.481 mW
     - 18.199 mW
     - r35
   * - 1.3
     - 19.579 mW
     - 0.481 mW
     - 19.098 mW
     - r33
   * - 1.2
     - 19.476 mW
     - 0.483 mW
     - 18.993 mW
     - r30
   * - 1.1
     - 19.702 mW
     - 0.484 mW
     - 19.218 mW
     - r21
   * - 1.0.1
     - 23.523 mW
     - 0.482 mW
     - 23.040 mW
     - r19
   * - 1.0
     - not recorded
     - not recorded
     - not recorded
     - r14

Open items in detail
--------------------

Closed in release 2.4: rate control on content whose unseen cost starts
within a frame, the feedback's inputs, idle power at 0.822 mW at 130 MHz, and
the scan chain ends within 400 um. Closed in release 2.3: rate control on
content within the operating limit whose cost the activity measure does not
see, for content that a frame starts with. Reopened in release 2.3: idle
power at 0.822 mW at 130 MHz, and the scan chain ends within 400 um. Closed
in release 2.2.1: idle power at
0.822 mW at both grades. Closed in
release 2.2: two reads of one CTX port in consecutive cycles of
the SRAM test, rate control on grain within the operating limit, and
STALL_COUNT after a core reset. Closed in release 2.1: the ``clk`` pin presents 0.010 pF, since a buffer
beside it drives the trunk, make targets that lead to ``make final`` may
start side by side, and CI passes at the release commit itself. Closed in
release 2.0: chain 7's scan pins stand beside its flops (pin plan
2.0), every clock net is marked CLOCK, the configuration copies' old hold
multiplexers are gone with the metal-only layout, the insertion delay has
0.33 ns left to the 2.5 ns aim in the worst fill bound and hold 0.034 ns
over its 0.05 ns aim there, and every register lies within 200 um of a spare
group. Closed in release 1.5.1: release 1.5 was signed off as a block.
Closed in release 1.5: the kit's density rules are judged by sign-off, in the
density configuration, and every one that the block can meet passes with
its own metal fill.

Density and fill
~~~~~~~~~~~~~~~~

- TopMetal2's global density (TM2.c) is 0% against a minimum of 25%. The
  block never draws TopMetal2, which the specification leaves to the chip, and
  the integration notes (Density and fill) tell the chip to meet the rule
  over the block. The release configuration leaves the kit's density rules
  out. The density configuration (``make signoff-density``) keeps TM2.c open
  under a row of ``signoff/pending`` whose reason starts with ``tool:``,
  because sign-off's density check has no way on this kit to leave out a
  layer that the block does not own. The row was last tried in release
  2.3's density runs at both grades, and TM2.c still failed there alone
  (r50); the density configuration was not run on the GDS of release 2.2.1
  or 2.4. ``make
  check-chip-layers`` stands in for it and shows no shape on TopVia2 or
  TopMetal2.
- Sign-off's extraction and the views' SPEF leave the fill out, so the
  sign-off slacks are taken without fill. The flow's extraction counts it,
  and the project's insertion and power checks read that one. ``make
  fill-bound`` bounds the rest with every fill shape tied to VSS and under a
  grounded TopMetal2 sheet (the specification, Metal fill).
- The extraction rules have no coupling to shapes beside and above a wire.
  The 1 um that the fill keeps clear over each clock wire on the layers above
  and below is therefore an assumption, not a derived figure (the design
  review, Review of the metal fill, F3).
- The fill reaches 37.59, 38.51 and 37.88% on Metal2 to Metal4, against the
  specification's aim of 40% (r52). The kit's 35% minimum holds by 2.5
  points or more. The clock keep-outs take the rest: without them a fill of the same
  layout reaches about 40.3 to 40.7% (r41). With release 2.0's insertion
  margin the clock spacing could be narrowed, which was not tried.
- A chip TopMetal2 over the block would raise insertion delay to at most
  2.249 ns with sign-off's extraction and leave at least 0.094 ns of hold
  and 0.463 ns of setup at 130 MHz, by the bound with a grounded sheet
  (r52). The block's views assume nothing above TopMetal1.
- DRC takes the SRAMs as the kit's black boxes. Their shapes count in the
  density figures as the merged GDS holds them.

Power
~~~~~

- Idle standard-cell power is 0.678 mW at 117.5 MHz and 0.728 mW at 130 MHz
  (r52), under the cap of 0.822 mW, which release 2.3 missed at 130 MHz with
  0.823 mW. The ``clk`` trunk above the root gates takes 0.360 mW of it at
  130 MHz (0.454 mW in release 2.3) and the ``apb_pclk`` trunk 0.051 mW. On
  release 2.4's tree trunk sizing took out 9 of the buffers that delay the
  free-clock flops, against 4 on release 2.3's. It takes a buffer out only
  while the flops below stay within 0.5 ns of their arrival and no earlier
  than the earliest gated register (1.509 ns here), so how many go depends
  on the tree that each placement gives, and the idle figure moves with it.
  One delay cell in place of each chain might switch less for the same
  delay; that was not tried. The ``clk`` trunk keeps the tree builder's 16 levels and
  the chains that reach the intake's clock gates and free-clock flops, which
  trunk sizing leaves because taking them out raises the slew at the
  intake's gates over its aim (r47). The requirements' limit, 15% of full
  load, holds.
- The free-clock flops at the gate bank take their clock up to the tree's
  skew bound earlier than the tree builder made them, down to the earliest
  register behind the root gates. Repair and sign-off time every path at
  those arrivals. The ``clk`` port skew is 0.141 ns against sign-off's bound
  of 0.5 ns (r52; 0.154 ns in release 2.3).
- Release 1.4's own idle target, at most 0.67 mW, is not met, and releases
  2.0 to 2.2.1 do not carry it over. Most of the idle power is the ``clk``
  trunk above the root gates and leakage (0.101 mW, most of it in the
  decaps).
- Below the leaf gates the tree builder still drives most flops through
  small inverters with one to four flops each, now without the 16-drive root
  cell that release 2.0 asked for. Clusters wider or smaller than 60 um, of
  six sinks, or without inverters, all cost more clock power (r43).
- The 276 flops behind root gates alone switch whenever their unit is
  awake. Moving them behind leaf gates was not tried, since the limits hold
  with room (about 0.4% of clock power). A slower slew aim and a looser
  skew bound were tried in release 1.1 and made both power and insertion
  worse (r20).
- Synthesis chooses its clock gates with the inputs toggling at random,
  since it reads no activity file.

Metal-only change
~~~~~~~~~~~~~~~~~

- The metal-only change's scripts stay for a later change, but its edits
  script (``flow/metal_eco_edits.tcl``) holds release 1.4's edits, which
  release 2.0's RTL already has. A later change writes its own edits. The
  spare map, the patch applied to a copy (``make eco-rtl``, with its check
  case) and the mask comparison (``make check-masks-bad`` on release 2.0's
  layout) were run on release 2.0.
- No antenna round after detailed routing was needed, so the step that
  takes the decaps out for such a round and puts them back has not run on a
  layout (the design review, Review of the tape-out base layers, S5). No
  spare diode has been used.

Integration and views
~~~~~~~~~~~~~~~~~~~~~

- The LVS netlist is held to the DEF, not compared with the GDS by an LVS
  run, and no chip-level LVS or route was run.
- The netlist ``venc.v`` leaves out the decaps, which hold transistors, so a
  chip LVS must read the LVS netlist ``venc.cdl`` instead (the integration
  notes, LVS netlist).
- Release 2.0 moves two pins. A chip built for an earlier release must route
  chain 7's two wires to the north edge and remake its scan patterns (the
  integration notes, Pin plan 2.0).
- No 720p60 case has run. The testbench's link cases run at 720p50 and
  720p30 timing, and the testbench is locked. The integration notes (Frame
  rates) give RATE_DRAIN for 720p60 from the rate controller's own
  derivation (review T3).
- The pin plan puts the pixel pins on the west edge facing band 1, but the
  intake sits in the middle of the band, so the pixel wires run 1.4 mm to
  their registers. Every port budget holds.
- The pins lie on the block's own tracks, whose Metal3 and Metal4 pitches
  the platform's stock tracks swap. A chip on the stock tracks needs
  off-track access to most pins (the integration notes, Pins). No chip-level
  route of the LEF was run.

Layout margins
~~~~~~~~~~~~~~

- The tree builder's insertion delay moves by a few tenths of a nanosecond
  between placements. Release 2.4's latest sink is at 2.109 ns with the
  flow's extraction and 2.249 ns in the worst fill bound at 130 MHz, 0.25 ns
  under the 2.5 ns aim and 0.45 ns under the 2.7 ns limit (r52).
- Functional setup at 130 MHz is +0.542 ns (+0.514 ns in release 2.3), on
  an SRAM read (``u_ls2.u_macro/A_DOUT[9]`` to ``u_ls2.dout[9]``, r52).
- Scan chains are stitched by location, and each chain's ends are the flops
  of its domain nearest the pins, so they stay near the pins whatever the
  placement. ``make check-scan-ends`` holds them within 400 um.
- Spare cells are 1.9% of the cells, since the 200 um reach needs 60 groups
  of this size (the design review, V5).
- ``make final`` and the targets that lead to it take the build folder's
  lock, but the stage targets themselves (``make place``, ``make eco``,
  ``make fill`` and the like) do not, so two of them started side by side on
  one build can run a stage twice into one folder (review T6).
- The band straps of Metal5 that the plan asks for were taken out after they
  broke the TopVia1 spacing rule. The bands are fed from the TopMetal1
  straps.
- The locked limits give ``cells = 66000``, about twice the specification's
  estimate of about 31,000 cells. The size check passes either way.

Design and verification
~~~~~~~~~~~~~~~~~~~~~~~

- The 7-lane build passes the bench at exactly 0.875 samples per cycle with
  every MB on the transform path, but it is larger than the 8-lane one and
  has not been laid out. Its queue sizes and release delay rest on
  simulation, not on a bound.
- The rate controller's estimate of a stripe's bits comes from cost tables
  measured on the project's synthetic test pictures, grain at 23 amplitudes
  among them, with the predictive path's unseen lines at the costliest
  class, scaled by the feedback from the RBUF levels. On the test pictures,
  each started from ``q = 16``, the real level exceeds the rule's bound by up
  to 10,166 bits, and RATE_TARGET leaves 12,288 for that (the specification,
  Rate controller).
- Line-7 grain stronger than the error run's amplitude 48 exceeds the bound
  by more than term (b) in the error run: 13,803, 16,894 and 20,915 bits at
  amplitudes 56, 64 and 72, the last near the operating limit. The bench's
  onset case at those amplitudes refuses no cycle and keeps RBUF at 304 words
  or below (r51), so there the absence of a stall rests on the bench alone,
  not on the target's derivation.
- Detail that changes only from line to line on lines 0 to 6 is still seen by
  the feedback alone. Flat lines at random levels, which code to 23,688 bits
  a stripe at level 0 against an estimate of 3,840 (``make rate-probe``),
  stay within 1,992 bits of the bound. Stronger content of that kind has not
  been run.
- The unseen lines' allowance costs picture quality. Over the bench's whole
  frames at both grades, levels 0 to 4 count 0 0 68 22 0 on the slow-link
  frame and 0 0 25 39 26 on the grain frame, against 0 74 4 4 8 and
  0 17 24 33 16 in release 2.3 and 0 90 0 0 0 and 0 45 40 5 0 in release
  2.2.1 (r51, r52).
- The sign-off bench may not reach inside the design, so its ``stripe_ends``
  run reports the decisions whose RBUF level moved in the decision cycle as
  not counted. ``make bench-decisions`` runs it with the probe and requires
  them. The rate controller's unit test takes about one tag in four in the
  first cycle in which the decision is ready, the rest after a sweep of RBUF
  levels, with a write or a read in the decision cycle (r53).
- CI at release 2.4's commit takes 15.7 minutes (941 s) on an idle machine
  (r53) and took 35.9 minutes (2,151 s) beside the sign-off runs (r52). The
  bench's runs take about 62 s together at sign-off (34.5 s in release 2.1,
  before the SRAM test, reset, grain and decision-cycle cases), and the
  mutants check repeats them for each mutant, so CI beside other heavy runs
  exceeds its 20-minute target.
- The sign-off bench runs the 1% slow link over 20 stripes. ``make
  link-frame`` runs it over a whole frame, outside sign-off.
- The sign-off mutants check leaves seven survivors at both grades, since it
  runs only the top-level testbench. Unit tests kill three of them: 9, bit 8
  of the rate controller's divider remainder stuck at 0, which fails 98 of
  its unit test's 8,099 checks on a copy of the RTL (r53), 20 and 101 (a root gate
  that never closes). The other four change no output
  (``runs/mutants_2_0_survivors.rst``, where 101, 107 and 109 of release
  2.4's draw are numbered 99, 105 and 107). Survivor 20 needs test mode with
  ``apb_pclk`` stopped, which the interface description does not specify.
  The feedback's ``level_rose`` stuck at 0 is now killed by the bench.
- The equivalence run compares release 2.0's synthesis with release 1.5.1's,
  both from the same synthesis version, so a fault that synthesis makes in
  both would pass it. Sign-off's own equivalence check compares the routed
  netlist with the RTL.
