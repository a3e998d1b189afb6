r45: three faults of release 2.1, their tests, and the first layout
===================================================================

Release 2.1 (6d2a666) had three faults of the RTL: a second read of one CTX
port in the SRAM test returned the wrong word, the rate controller stalled
the input on grainy content within the operating limit, and STALL_COUNT
counted one refused cycle twice after a core reset. Each got a test first
(64eec84, 534d247, 6b16332), run against release 2.1's RTL, and then its
mend. The new RTL went through one layout from ``rtl/``, whose ECO needed
two additions before sign-off's timing passed.

Tests against release 2.1's RTL
-------------------------------

Each new check fails on release 2.1's RTL for the stated reason:

.. code-block:: text

   test=sramtest   SRAM test read of port 7 followed by a read of the same port:
                   tst_dout in cycle 14 is 00000000565a69b0, expected 00000000383d228b
                   (the same on port 8; reads of the other port, a write and an LS0
                   read in cycle 11 pass)
   test=resets     first pixel offered from the second edge after rst_n: STALL_COUNT is 2, expected 1
                   (the same from the first edge, and from cycle e+26 of a test exit)
   test=link       link case grain: pix_ready fell with pix_valid high in 2970 cycles
                   (10 stripes at amplitude 49, the simulator that sign-off builds)
   link-grain      90 stripes, amplitude 16 to 49: 8,328 refused cycles at 7.69 ns
                   (128 s) and 7,193 at 8.51 ns (92 s)

With NEAR and scale forced to level 4 the grain frames need at most 46,016
bits a stripe (24 stripes at amplitude 49) and 44,096 (the whole frame)
against the link's 53,333, and refuse no pixel, so the content is within the
operating limit.

Causes and mends
----------------

*CTX read-back.* The read-back mux took the CTX ports' DOUT straight from the
macro, and ``tst_dout`` loaded it at the end of cycle n+2, after a read of the
same port in cycle n+1 had replaced it. The test unit now captures the read
port's DOUT at the end of cycle n+1 into a 32-bit register, as the 512x64
wrappers do (ffb80e8).

*Rate control.* The cost tables averaged the seven picture kinds by class
and were flat from class 2 to 6, where no kind had many MBs. Grain falls in
classes 4 and 5 and costs up to 117/16 bits per sample on the predictive path
at level 0, against 61 in the table. The calibration now also codes grain at
23 amplitudes, and an entry is the larger of the kinds' average and any one
picture's average in the class (b7a1da0). No entry went down.

======================================================  ============  ============
estimate error run, with the grain stripes added        2.1 tables    new tables
======================================================  ============  ============
largest running excess of real over estimated bits      21,280        10,170
mean error per group                                    +41.4%        +80.2%
mean error per stripe                                   +14.8%        +56.4%
largest error of one stripe                             149.4%        347.0%
======================================================  ============  ============

The excess now stays within the 12,288 bits that RATE_TARGET leaves for it,
so RATE_TARGET keeps its reset value. ``make check-rate`` holds the model's
rows to the calibration and that excess to 12,288 bits, and
``make check-rate-bad`` runs it on release 2.1's tables, which fail.

*STALL_COUNT.* ``input_stall`` is a register on the intake's root-gated
clock, and the gate's enable did not include a refused offer. Right after a
reset the gate closed at the edge that set ``input_stall``, so the pulse
lasted two cycles. The intake's activity now includes ``pix_valid`` with
``pix_ready`` low (0ee464b). Assertions hold the intake's pulses to their
condition of the cycle before, and the six event pulses between units to one
cycle. On release 2.1's intake the first fails
(``venc_intake: input_stall is not the refused offer of the cycle before``),
and a ``word_take`` held on by hand fails the second.

After the mends
---------------

.. code-block:: text

   test=sramtest, test=resets, test=link +case=grain     BENCH PASS
   link case grain: PASS, 0 refused cycles, STALL_COUNT 0, levels 0 to 4: 0 1 7 1 1,
     highest RBUF level 170 words
   PASS link-grain: 90 stripes at 7.69 ns in 93 s
   make unit                                              every unit test passes

The grain case first ran 24 stripes in the bench (47 to 49 s for all runs),
and now 10, so that the bench's runs stay under the 40 s that the gate and
mutant checks are sized for. Its bench entry was first a thirteenth run,
which the design check refuses, so it runs in the link run.

Synthesis: 39,744 cells (39,599 in release 2.1) and 9,750 flops, 98.4% of them
behind a clock gate. The 32 new flops are the CTX capture register.

The first layout
----------------

``make final`` from the new RTL stopped at the ECO's clock wires check:

.. code-block:: text

   FAIL clock-wires: 3 of 5228 clock nets changed (108634 wire and via statements compared)

The ECO's detailed route began with 207 violations, all on Metal5 and
TopMetal1, where its new wires met the clock trunks and long signal wires,
and the router moved three trunk nets to make way. dont_touch on the clock
nets during the route gave the same three changes. Held to Metal2 to Metal4,
the rerouted nets began with 7 violations and no clock net changed (7bde3ed).

Sign-off's slack and electrical groups at 7.69 ns then found two misses that
the flow does not time:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ls3.u_macro/A_BIST_ADDR[4] 0.6033 ns (at most 0.5952)
   fail recovery/shift/slow_1p08V_125C: -0.072851 ns (at least 0), rst_n to
     u_packer.header_tag[1]$_DFFE_PN0P_/RESET_B; 5 of 9746 endpoints miss

In shift mode ``rst_n`` reaches the resets through the synchronizers' bypass
within one core period, a path that functional mode cuts, so the flow never
timed it. It ran 7.49 ns through slew buffers, 2.6 ns of them from the pin on
the south edge to the bypass in the middle of the die. The ECO now times the
bypass with sign-off's extraction and gives each buffer on a path under
0.3 ns the next drive up (55 buffers in one round, worst +0.521 ns), and an
SRAM input near its own slew limit gets a buffer beside it (9db916f).

=======================================  ============  =============
sign-off, slow corner (``--only`` runs)  first layout  after the ECO
=======================================  ============  =============
setup, functional mode, 7.69 ns          passed        +0.381 ns
setup, functional mode, 8.51 ns          not run       +1.201 ns
hold, fast corner                        passed        +0.119 ns
recovery from ``rst_n``, shift mode      -0.073 ns     passed
slew at ``u_ls3`` A_BIST_ADDR[4]         0.603 ns      passed
=======================================  ============  =============

The mutants check on the new RTL (CI's draw at 7.69 ns) passes and leaves
release 2.1's seven survivors. The RTL changes renumbered the control draw,
so 99, 105 and 107 of ``runs/mutants_2_0_survivors.rst`` are now 101, 107
and 109.

Not run here: the whole sign-off, the density runs and the views, which the
release run r46 ran.
