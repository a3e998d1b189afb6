r11: power breakdown of the r10 layout
======================================

The r10 layout passes sign-off, but idle draws 21.3% of full load against
the specification's 15%. Before the clock is gated at the root, this run broke the
power of the three bench runs down by clock class and by unit, so that the
fix is judged against where the power is. The layout, netlist and bench are
those of r10. Only the power check changed (commit 3bcafd8).

``make check-power`` ran on the routed results of r10 (finished
2026-12-23 03:24:59, 55,021 cells in the routed netlist, 8,956 flops). The
power is that of the typical corner (1.20 V, 25 C) with the routed
parasitics and the activity of each bench run on the routed netlist, over
the windows of the project checks (workload and 720p30 from the first to the
last sample, 522.8 and 740.7 us, idle from 331.5 to 501.7 us). A copy of the
checks' snapshot kept beside r10 turned out to hold the r07 layout (8,636
flops) and gave r07's figures, so the snapshot was taken afresh from the
r10 results.

.. code-block:: text

   clk: 178 trunk buffers, 241 first gates and 1573 gates below them, 5094 buffers below gates, 248 flops on the free clock, 8555 behind gates
   PASS clock-classes: 55021 cells placed, 16100 on the clock network or macros
   idle     standard cells 3.810 mW (sequential 0.762, combinational 0.212, clock 2.836), macros 0.003 mW, 195638 pins from the run, 8 diode pins without
   PASS power-breakdown: 55021 cells in 3 runs add up to the report's standard-cell power
   FAIL power: idle 21.3% of full load (at most 15%), paced 56.6% of full load (at most 70%), full load 17.888 mW

How the cells are classed
-------------------------

Every clock pin of a flop, gate or SRAM is walked back through buffers,
inverters and gates to its port, which finds ``clk`` and ``apb_pclk``. From
each port the network is then traced forward. Buffers before the first clock
gate form the trunk, the gates whose clock pin sits on the trunk are the
first gates, and everything after a first gate belongs to its subtree. A
cell on a clock path that is not a buffer, an inverter or a gate, or a clock
net that reaches a data pin, fails the check. The switching power of a gate
is its output net and counts below the gate, and the switching power of a
flop is its output net and counts with the data. The clock-pin power of a
flop is taken from a second pass with every other pin of every flop held
still.

Cells are given to units by name. The router's buffers carry no unit, so a
data buffer goes to the unit that drives its tree, and a clock cell below a
gate to the unit that has most sinks below that gate. The top level keeps
the trunk, the port buffers and the reset, scan and test fan-out.

By class
--------

=======================================  ==============  ==============  ==============
class (mW, share of the run)             workload        720p30          idle
=======================================  ==============  ==============  ==============
clk trunk above the gates                2.330 (13.0%)   2.330 (23.0%)   2.330 (61.1%)
clk first gate cells                     0.466 (2.6%)    0.441 (4.4%)    0.421 (11.0%)
clk gate cells below gates               1.824 (10.2%)   0.817 (8.1%)    0.000
clk nets and buffers below the gates     4.915 (27.5%)   2.268 (22.4%)   0.000
clk free-clock flops, clock pin          0.590 (3.3%)    0.590 (5.8%)    0.590 (15.5%)
clk free-clock flops, other internal     0.051 (0.3%)    0.045 (0.4%)    0.038 (1.0%)
clk gated flops, clock pin               2.015 (11.3%)   0.809 (8.0%)    0.000
clk gated flops, other internal          1.923 (10.8%)   0.923 (9.1%)    0.058 (1.5%)
apb_pclk network and flops               0.149 (0.8%)    0.149 (1.5%)    0.149 (3.9%)
data nets and combinational cells        3.612 (20.2%)   1.732 (17.1%)   0.211 (5.5%)
leakage                                  0.013 (0.1%)    0.013 (0.1%)    0.013 (0.3%)
standard cells                           17.888          10.119          3.810
SRAM macros (estimate)                   0.402           0.072           0.003
=======================================  ==============  ==============  ==============

The ``apb_pclk`` row adds its trunk (0.082 mW), its 7 first gates and its
120 free flops, which the check prints one by one.

By unit
-------

====================  ========  ========  ========
unit (mW)             workload  720p30    idle
====================  ========  ========  ========
``u_intake``          1.347     0.848     0.142
``u_linestore``       2.179     1.358     0.297
line store wrappers   0.229     0.176     0.135
``u_predict``         3.816     1.384     0.007
``u_ctx``             0.029     0.011     0.002
``u_rec``             0.029     0.027     0.027
``u_golomb``          0.059     0.023     0.002
``u_dct``             4.473     2.225     0.054
``u_quant``           0.964     0.469     0.005
``u_huffman``         0.439     0.133     0.002
``u_packer``          0.952     0.261     0.005
``u_ratebuf``         0.125     0.027     0.002
``u_rbuf``            0.062     0.034     0.027
``u_ratectl``         0.002     0.002     0.002
``u_apb``             0.573     0.573     0.572
``u_sramtest``        0.113     0.110     0.107
reset synchronizers   0.010     0.010     0.010
top level             2.485     2.448     2.412
====================  ========  ========  ========

The line store wrappers are ``u_ls0`` to ``u_ls4`` together, and each SRAM
wrapper holds only its clock gates, write-data registers and read flag. At
idle nearly all of the top level is the two trunks (2.330 and 0.082 mW).

Where the idle power goes
-------------------------

No gate opens in the idle window, so nothing below a gate switches. Of the
3.810 mW, 3.53 mW (93%) is the clock above the gates:

- The ``clk`` trunk, 178 buffers, takes 2.330 mW (61%). Its largest cells
  are the ``sg13g2_buf_16`` leaf drivers (``clkbuf_leaf_0_clk`` 63 uW,
  ``clkbuf_leaf_13_clk`` 58 uW, ``clkbuf_leaf_11_clk`` 55 uW), and by type
  ``sg13g2_buf_8`` 1.067 mW and ``sg13g2_buf_16`` 0.631 mW.
- The trunk reaches 241 first gates and 248 flops all over the die. Only 18
  of the first gates are the units' own gates (10) and the SRAM clock gates
  (8). The other 223 are leaf gates that hang on the trunk directly (59 in
  ``u_intake``, 45 in ``u_sramtest``, 19 in ``u_dct``, 13 in each 512x64
  wrapper for its write data). Their clock pins take 0.421 mW (1.75 uW per
  gate). The check also prints each unit's first gates with everything
  below them, and at idle that is the gate cells alone.
- The 248 flops on the free ``clk`` take 0.628 mW, 2.4 uW each for the clock
  pin. 194 of them are in ``u_apb`` (``config_current`` and
  ``config_staged``, 67 each, ``stall_count`` 32, ``frame_count`` 16), which
  alone take 0.486 mW. The rest are gate enables, phase counters, port
  registers, the SRAM read flags and the reset synchronizers.
- The ``apb_pclk`` network takes 0.149 mW, since the bench keeps that clock
  running.

Of the remaining 0.28 mW, 0.265 mW is data in ``u_linestore``. Its
free-running slot phase and the logic it drives take 0.207 mW, and the data
pins of the gated ``address_q`` registers that this logic toggles take
0.058 mW. The planned idle stop of the slot counter removes both. Leakage is
0.013 mW.

What this says about root gating
--------------------------------

The trunk is the problem, not the gates. Every subtree below a first gate
is already silent at idle, and the gate cells cost only 11%. Moving the
gates to a bank at the clock entry removes the trunk's spread over the die,
which is 61% of idle. The free-clock flops are second at 16%.

The estimate below keeps today's cost per clock sink (the trunk's 2.330 mW
over 489 sinks, 4.8 uW each, 1.75 uW per gate and 2.4 uW per flop) and the
amendment's sizes of about 20 root gates and 150 always-on flops.

==================================  ==============  =====================
part (mW)                           r11 idle        root gating, estimate
==================================  ==============  =====================
``clk`` trunk                       2.330           0.81 (170 sinks)
first or root gate cells            0.421           0.04 (20 gates)
free or always-on flops             0.628           0.36 (150 flops)
``apb_pclk`` network and flops      0.149           0.149
data (slot phase)                   0.211           0
gated flops' data pins              0.058           0
leakage                             0.013           0.013
total, share of 17.888 mW           3.810 (21.3%)   1.37 (7.7%)
==================================  ==============  =====================

This meets the goal of 12% (2.15 mW) with room, but only if the always-on
group stays near 150 flops. Every flop left on the free clock costs about
7 uW (its clock pin and its share of the trunk), so the 194 ``u_apb`` flops
on ``clk`` would add up to 1.4 mW and take idle back to about 15%.
``config_current``, ``config_staged`` and the two counters should therefore
move behind a root gate, opened for a register write or a frame, so that only
the synchronizers' core side stays always-on. The trunk to a compact bank should cost less per sink than
today's, so 0.81 mW is the pessimistic end.

Figures for hand-off
--------------------

``make power-figures`` on the same snapshot gives the figures that go with
the hand-off views:

.. code-block:: text

   run        window (us)                   standard cells  SRAMs, estimate  SRAMs, timing tool
   idle       331.5 to 501.7 (170.2)              3.810 mW         0.003 mW            0.003 mW
   720p30     1.9 to 742.6 (740.7)               10.119 mW         1.854 mW            0.072 mW
   full load  1.9 to 524.7 (522.8)               17.888 mW         4.918 mW            0.402 mW

The kit's SRAM Liberty gives one scalar energy per clock edge for each state
of MEN, WEN and REN (68.9 pJ for a read and 80.0 pJ for a write of a 512x64
macro at the typical corner). The timing tool multiplies the clock's toggle
rate by the probability of each state, taken as a product of the pins'
duty cycles, as if the enables were independent of the clock. The wrappers
gate each macro clock with MEN, so nearly every edge is an access, and the
tool's figure is too low by about twelve times. The estimate counts the
edges of each macro clock and splits them into reads and writes by the time
REN and WEN are high. At full load the two-port context SRAM (``u_ctx``)
takes 2.34 mW of the 4.92 mW, since it is read and written in every cycle of
a predictive MB. The line store macros take about 0.39 mW each.

Bad cases
---------

The three new steps each fail on a bad input kept in ``tests/cases/``, and
on a missing one. The bad case of the power check still fails on its own
verdict with the breakdown in place.

============================  ==================================================
step                          seen
============================  ==================================================
clock classes                 ``clock_and`` (``sg13g2_and2_1``) cannot be placed
                              on the clock path of ``u_dct.state[1]``. A missing
                              netlist fails as unreadable.
power breakdown               1 cell of the netlist without power. Missing
                              reports fail as unreadable.
power figures                 no activity of ``u_ls0.u_macro.A_CLK``. A missing
                              snapshot fails.
============================  ==================================================

Not checked
-----------

- The clock-pin split holds every other flop pin still, so the energy of the
  clock-to-output arc, which comes with a change of the output, counts as
  other internal power.
- Glitches are not in the activity, since the simulation has no delays.
- The SRAM figures rest on the kit's typical Liberty and its scalar energies
  and are estimates. The estimate takes REN and WEN to be high only in cycles
  with MEN, and other pins' energy at their costliest state.
- The estimate after root gating is arithmetic on r11's figures. The
  rebuilt tree will set the real trunk cost.
