Mutant survivors of the release candidate
=========================================

The sign-off command's mutants check on the release candidate passed its
threshold (26 of 30 caught over all modules, 16 of 20 in control logic) and
left eight survivors. Four of them (20, 22, 27 and 107) are survivors of the
r07 run under new numbers and are answered in that run's record. This note
covers the other four.

Each mutation was read in the command's mutated netlist to see exactly
which net it changes, the same change was applied to a scratch copy of the RTL
and the unit tests ran on that copy. The scratch copies are not kept. Where a
mutation inverts the output of a register with a load enable, the mutated
netlist feeds the inverted value back through the hold path, so the scratch
copy does the same.

Survivors and tests
-------------------

======  ======================================  ===========  ===========================================  ==========================================
mutant  change                                  verdict      test                                         evidence
======  ======================================  ===========  ===========================================  ==========================================
9       ``u_ratectl.limit[3]`` stores -17       equivalent   rate controller unit test, stored limits     65 failed checks on the mutant, every one
        instead of -1 when no level 3 fits      at ports     against the rule                             a stored limit; no decision differs
95      ``u_sramtest.restart_count[2]``         killed       control unit test, SRAM test exit            core reset request lasts 12 cycles, not
        inverted                                                                                          20; 18 failed checks
99      ``u_root_intake`` enable stuck at 1     killed       new root gate test at the top                intake gate passes 20,000 edges in each
        (intake root gate never closes)                      (``make unit-gates``)                        of four idle windows; 4 failed checks
105     ``u_linestore.t_finished_q[0]``         equivalent   line-store unit test, phase of the           mutant passes; assertions fail on two
        inverted                                             transform progress count                     bad copies
======  ======================================  ===========  ===========================================  ==========================================

Level 3 limit
~~~~~~~~~~~~~

In the mutated netlist the inverted bit is in the constant of the mux that
stores ``limit[3]`` when ``room_words`` is negative (``{6'h3f, bit, 4'hf}``),
so the mutant stores -17 where the rule gives -1. The limits are read only by
the decision, which compares ``level_signed`` with each of them.
``level_signed`` is the RBUF level with two zero bits on top, so it is never
negative, and ``level <= limit`` is false for every negative limit. The
decision, the tag and every port are therefore unchanged, and no run of the
top-level testbench can kill the mutant.

The specification's rate control section gives the stored limit as limited to
-1 to 1023. The rate controller unit test now reads the four stored limits in
every one of its 400 decisions and compares them with the rule, and it checks
that each level's limit was clamped at both ends at least once. On the mutant
the 65 failures are all stored limits of level 3, and every decision check
passes:

.. code-block:: text

   FAIL decision 3: limit of level 3 is -17, rule gives -1
   FAIL decision 17: limit of level 3 is -17, rule gives -1
   6507 passed, 65 failed

The check that both ends are reached fails at every level on a copy of the
test cut to three decisions (``level 0: 0 limits below 0 and 1 above 1023``).

Adding the check showed that the second simulator's build of the same
test computed each level's limit only once, because the local variables were
declared with an initial value. The levels checked on each side of a limit
had therefore collapsed to 0 and 1 in that build. The variables are now
assigned in each pass, so both builds check levels next to the real limits.

Restart length
~~~~~~~~~~~~~~

With bit 2 of the restart counter inverted, the counter loaded with 20 is seen
as 16 and then counts through a different sequence, so the SRAM test exit
holds the core in reset for 12 cycles instead of 20. The control unit test
already counts the cycles of ``core_reset_req`` after the test exit and fails
on the mutant in both of its builds:

.. code-block:: text

   FAIL 2151364020: test exit: restart cycle 19
   FAIL 2151398060: core reset request lasted 12 cycles
   4165 passed, 18 failed

The mutant survives only the top-level testbench, whose SRAM test run waits a
fixed time for the core to come out of reset and does not time the restart.

Intake root gate
~~~~~~~~~~~~~~~~

The mutant keeps the intake's root gate open at all times. No register behind
it changes at idle, so the fault costs power only and no port shows it. The
new unit test ``tests/unit/gates`` instantiates the whole encoder with the
kit's SRAM and cell models, sets FRAME_STRIPES to 1 and counts the edges of
every ``u_root_*.gclk`` through hierarchical references. It requires:

- no edge on any of the 20 root gates in 20,000 idle cycles, after a settling
  time of 1,000 cycles, following the first frame, a frame after idle, a
  core-side register read and the SRAM test;
- an edge on the intake's gate within two cycles of the first transfer after
  idle;
- an edge on every gate except the SRAM test unit's during a frame after idle;
- an edge on the register file's gate during a core-side read, and on the SRAM
  test unit's gate and all eight SRAM gates during the SRAM test.

The design passes all 114 checks. On the mutant:

.. code-block:: text

   FAIL 508494000: after the first frame: u_root_intake passed 20000 edges in 20000 idle cycles
   FAIL 1015417000: after the second frame: u_root_intake passed 20000 edges in 20000 idle cycles
   110 passed, 4 failed

A copy with the SRAM test unit's gate held closed fails the opening check
(``SRAM test: u_root_sramtest never opened``).

Transform progress count
~~~~~~~~~~~~~~~~~~~~~~~~

The register ``t_finished_q`` has a load enable (``t_finish``), so the
mutated netlist loads the inverted bit 0 back in every cycle without a
finish, and bit 0 of the value seen toggles with the slot phase. The mutant is
nevertheless equivalent. ``phase_q`` counts every edge of the same clock and
is reset with the register. Let ``t`` be the count of the design and ``m``
the mutant's register. Then ``m = t ^ phase_q[0]`` holds after reset and after
every edge:

- in a cycle without a finish, the mutant loads ``m ^ 1``, which is
  ``t ^ phase_q[0]`` after the phase has advanced by one;
- a finish falls only on phase 7 (``T_DECIDE``) or 1 (``T_READ``), where the
  value seen (``m ^ 1``) equals ``t``, so the mutant loads the same next count
  as the design, and the new phase is even.

The count is compared only through ``write_load``, on phase 3 (``W_LOAD``),
and in ``t_finish`` itself. On every odd phase the mutant therefore reads
exactly the design's count, and ``t_finished_parity_q``, which is not
mutated, toggles at the same finish.

The line-store unit test now fails when a transform finish or a writer load
falls on an even slot phase, and it requires both to be seen. The mutant
passes it (64,710 checks). A copy of the mutant with the design's counter
beside it found no difference on an odd phase, and about 170,000 cycles
with a difference on even phases in each build. The new checks fail on two bad copies of the design:
one with ``W_LOAD`` at phase 2 and one with the finish taken on phase 0.

.. code-block:: text

   FAIL lag 200 lanes 8: writer compared the finished counts on slot phase 2
   FAIL lag 203 lanes 7: transform MB finished on slot phase 0

What is still open
------------------

- The sign-off command runs only the top-level testbench, so all four stay
  survivors in its report. Mutants 9 and 105 change no port, and mutant 99
  changes only power. Mutant 95 could be caught at the top by timing how long
  the ready outputs stay low after the SRAM test ends, which the top-level
  testbench does not do.
- The equivalence of mutant 105 rests on the written argument and on
  simulation assertions. It is not proved formally on the line store.
- The root gate test runs in the four-state simulator only. It has no build
  for the second simulator.
- ``make unit`` passes with the new test in its list.
