Mutant survivors of the r07 run
===============================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and runs the top-level testbench on each. The r07 run left six
survivors (run record r08, first whole sign-off run). The r10 run, on the same RTL, drew
the same mutants and left five, since the register run of the testbench had
meanwhile started to pace the pixel port. The mutations below are those of
the r10 report, by its mutant numbers.

Each survivor was answered at unit level and every kill was shown on a scratch
copy of the RTL with the one mutation applied. The mutated copies are not
kept. Three survivors turned out to change no output at all, so no test can
kill them. For those a proof or testbench assertions now state the fact that
makes the mutated term redundant, so that a later change that makes the term
matter fails a unit test.

This work found that the control, output and transform unit
testbenches printed their failed checks but ended without an error, so
``make unit`` passed on a mismatch. They now end with ``$error`` when a check
failed, and the kills below are seen as a failing make target.

Survivors and tests
-------------------

======  =====================================  ===========  ============================================  ==========================================
mutant  change                                 verdict      test                                          evidence
======  =====================================  ===========  ============================================  ==========================================
4       ``input_stall_q`` never set            killed       line-store unit test, ``input_stall``         352,061 failed checks on the mutant;
        (``~pix_ready_q`` stuck at 1)                       checked against ``pix_valid`` and             caught by ``test=registers,seed=9`` in r10
                                                            ``pix_ready`` every cycle
19      ``u_apb.u_core_alive_sync.second_q``   killed       control unit test, APB reset in test mode     core took the reset values, 2 checks
        never reset                                         with ``apb_pclk`` stopped                     failed; design passes 4,180 and 4,182
22      ``!header_second`` stuck at 1 in       equivalent   packer proof and assertion:                   proof passes by induction and fails with
        ``emit_header0``                                    ``header_second`` implies ``header_sent``     ``header_sent`` held low
29      ``store`` stuck at 1 in the            equivalent   predictive unit assertions on pending         unit test passes on the mutant; each
        ``line_cr`` stores                                  and settled stores                            assertion fails on a bad copy
106     ``store && hold_plane == 0`` stuck at  equivalent   as for 29                                     as for 29
        1 in the ``line_y[14]`` store
94      ``~rst_n`` stuck at 1 in the           killed       predictive unit test, no gated clock edge     100 edges in 100 idle cycles
        predictive unit gate (gate never                    in 100 idle cycles
        closes)
======  =====================================  ===========  ============================================  ==========================================

Stall counter enable
~~~~~~~~~~~~~~~~~~~~

The mutant never sets ``input_stall_q``, so STALL_COUNT stays 0. The line-store
unit test already compared ``input_stall`` with ``pix_valid && !pix_ready``
of the cycle before, and fails on the mutant in all three of its builds. In
r07 it survived only because no run of the top-level testbench refused a
pixel while it read STALL_COUNT. The control unit test covers the count and
its saturation at the register.

Core-alive synchronizer
~~~~~~~~~~~~~~~~~~~~~~~

The mutant keeps the synchronizer's second flop out of reset but clocked. In
functional mode this is invisible: the APB reset synchronizer holds the
register file in reset for two ``apb_pclk`` edges after ``apb_presetn``
rises, and each edge copies the first flop, which is held at 1, into the
second. Test mode bypasses that synchronizer. The new test holds the core in
reset until the register file has seen it, stops ``apb_pclk``, releases the
core reset and then applies the APB reset for its minimum length. The
register file must come out seeing the core as present, so the core keeps
its configuration and CFG_PENDING reads 0, as the interface description
gives for an APB reset alone (Resets, After an APB reset). On the mutant the register file takes the core reset for a
new one and sends the registers' reset values:

.. code-block:: text

   FAIL 2144079711: core configuration 5a0800d9030400010 was never written
   FAIL 2144423266: test mode APB reset after a core reset: core has 5a0800d9030400010, expected 142033d70c6733560
   4178 passed, 2 failed

The specification does not say that ``apb_pclk`` may stop. The test relies on
test mode, where a reset pin acts with the clocks stopped as a scan tester
applies it.

Header word 0 condition
~~~~~~~~~~~~~~~~~~~~~~~

``header_second`` is set only in the cycle after header word 0, which also
sets ``header_sent``, and the header word 0 condition needs ``header_sent``
low. The term is therefore redundant. ``make unit-output-proof`` proves the
invariant by induction on the packer, with the gate cell taken as always open
(a closed gate holds every register, so it cannot break the invariant). The
output unit test asserts the same invariant in simulation.

Line-register stores
~~~~~~~~~~~~~~~~~~~~

A reconstruction waits in the hold until an advance cycle stores it. Simulation
shows that the store of sample ``s`` falls in the cycle that fetches sample
``s+7``, which is always of the other plane, and no REC write reads a line
register with a store pending. A store made early, during a freeze, is
therefore not seen, and one made with ``hold_valid`` low rewrites the value
already there. The predictive unit test now asserts both facts. Both mutants
pass the unit test with these assertions (21,511 checks), and the assertions
fail on two bad copies (``hold_valid`` never cleared, and ``line_cr`` stored
with one bit inverted).

Predictive unit gate
~~~~~~~~~~~~~~~~~~~~

The mutant leaves the gate open at all times. No register behind it changes
while the unit holds no work, so it costs power only. The unit test now
counts the edges of every gated clock in its own cell model and requires none
in 100 idle cycles after the path drains. It also checks that the outputs
are at their reset values while the reset is held from power-up with no
data. In a new run from random flop values (``make unit-predict-verilator``)
that check fails when the gate stays closed in reset, the opposite fault.
The four-state run does not show that fault.

Sign-off mutants run
--------------------

The sign-off command's mutants check ran once, with the testbench, on a
checkout of these changes with two jobs. The lock check has no locked limits
beside that checkout and reads N/A.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 993 s
           note: survivor 19 (all): rtl/venc_sync.sv:14: u_apb.u_core_alive_sync.second_q is never reset
           note: survivor 22 (all): ... u_packer.header_second stuck at 0 in '!header_second' ...
           note: survivor 29 (all): ... u_predict.store stuck at 1 in 'store && hold_plane == 2'd2' ...
           note: survivor 94 (control): ... '~rst_n' stuck at 1, in the logic of u_predict.u_unit_gate.open
           note: survivor 106 (control): ... 'store && hold_plane == 2'd0' stuck at 1 ...

The draw and every verdict equal those of r10, as expected, since no RTL and
no top-level testbench changed.

=================================  ===========  ===========
figure                             r10          this run
=================================  ===========  ===========
all modules, caught                27 of 30     27 of 30
all modules, proved equivalent     2            2
control logic, caught              18 of 20     18 of 20
survivors                          5            5
survivors killed by a unit test    0            2 (19, 94)
survivors shown equivalent         0            3 (22, 29, 106)
=================================  ===========  ===========

What is still open
------------------

- The sign-off check runs only the top-level testbench, so the unit tests
  above do not count there. Mutants 19 and 94 stay survivors in its report.
  Mutant 19 shows only in test mode with ``apb_pclk`` stopped, and mutant 94
  at no port at all.
- Mutants 22, 29 and 106 stay survivors because the command's proof does not
  finish on the whole design. Only the packer invariant is proved. The
  line-register facts are checked in simulation of the unit test.
- The gated-clock count follows the clock gate cells inside the unit test. If
  the unit gates move to root gates at the top, the count must move with them.
