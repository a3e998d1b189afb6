Integration notes
=================

``venc`` is delivered as one hard macro on IHP SG13G2 with its own supply grid
up to TopMetal1. It holds eight SRAMs and about 40,000 cells, runs its core
at 117.5 MHz on ``clk`` and its registers at 25 MHz on ``apb_pclk``, and is
tested by full scan and through its SRAM test port. These notes give what
chip integration needs beyond the interface description.

Figures that come from a layout name their run. The delivered layout is that
of run r21 (release 1.1, commit 0715a30): the flow's routed layout of the same
run after a scripted ECO that moved the scan ports' buffers beside their pins
and added ten buffers, with every other cell in place. A whole sign-off run of
it from a clean checkout gave SIGNOFF PASS with every project check passing.
The outline, pins, supply pins and scan chains are those of the flow's layout,
which the ECO keeps by sign-off's frozen check. The other tables marked r21
come from the delivered layout's sign-off output, its project checks or its
views. When the layout is redone, the tables marked with a run are the ones
to replace.

Outline and layers
------------------

==========================  ================================================  =====
item                        value                                             run
==========================  ================================================  =====
die                         2241.12 x 1723.68 um, origin at the lower left    r21
core                        2220.96 x 1701.00 um, at least 10 um inside       r21
signal routing              Metal2 to TopMetal1                               r21
signal pins                 Metal2 to Metal5                                  r21
supply pins                 TopMetal1                                         r21
obstructions in the LEF     Metal1 to TopMetal1 over the whole die            r21
reserved for the chip       TopMetal2 and above
==========================  ================================================  =====

The eight SRAMs sit in four rows of two, flush with the west and east core
edges, and block Metal1 to Metal4 over their rows. Every layer from Metal1 to
TopMetal1 is used across the die, so the chip may cross the macro on
TopMetal2 only. Note that the LEF obstructions cover the pin shapes too, so
the chip's router must be allowed to reach a pin inside an obstruction from
the die edge.

Pins
----

Every signal pin sits on the die edge of its interface, as the plan placed
them. The table gives each group's edge, layers and span along the edge,
measured at the pin centres from the lower-left corner of the die (x on the
north and south edges, y on the west and east edges). Pins on the west and
east edges are on Metal3 and Metal5, those on the north and south edges on
Metal2 and Metal4.

.. list-table:: Signal pins of run r21, from the routed DEF
   :header-rows: 1
   :widths: 10 38 8 18 26

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``pix_*``
     - 19
     - Metal3 15, Metal5 4
     - y 1055.46 to 1344.00
   * - east
     - ``out_*``
     - 35
     - Metal3 18, Metal5 17
     - y 202.86 to 210.00
   * - north
     - ``apb_*``, ``apb_pclk`` and ``apb_presetn`` included
     - 83
     - Metal2 67, Metal4 16
     - x 794.88 to 1332.96
   * - north
     - ``msk_*``
     - 35
     - Metal2 18, Metal4 17
     - x 1438.08 to 1446.24
   * - south
     - ``tst_*``
     - 209
     - Metal2 165, Metal4 44
     - x 794.88 to 1311.36
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - Metal2 14, Metal4 4
     - x 1129.44 to 1446.24
   * - south
     - ``clk`` (x 1217.76), ``rst_n`` (x 1189.92)
     - 2
     - Metal2
     - x 1189.92 to 1217.76

By edge and layer the 401 signal pins are: west 15 on Metal3 and 4 on Metal5,
east 18 on Metal3 and 17 on Metal5, north 85 on Metal2 and 33 on Metal4,
south 181 on Metal2 and 48 on Metal4. ``make check-views`` prints the same
count from the LEF and holds every shape to the routed DEF.

Each input drives one buffer, and each output comes from one. The placement
moves the functional ports' buffers beside their pins, and the ECO of r21
moved the scan ports' buffers there and gave ``test_mode`` one, so every such
buffer stands within 150 um of its pin. In the slow timing view of r21 no
input presents more than 0.014 pF (``msk_data[2]``) but ``scan_en``
(0.018 pF), which feeds a buffer tree, and the clocks, at 0.068 pF (``clk``)
and 0.032 pF (``apb_pclk``).

Supply
------

VDD and VSS come in on vertical TopMetal1 straps that are the block's supply
pins. Metal5 straps over the SRAM rows join the macros' supply bars to them,
and via stacks join them to the Metal1 rails of the standard cells.

.. list-table:: Supply pins of run r21
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - straps
     - 30 VDD and 30 VSS, 4 um wide, from y 11.12 to 1712.56 um
   * - pitch
     - 75.6 um for each net, VSS 8 um west of VDD
   * - first and last strap centre
     - VSS x 30.08 and 2222.48 um, VDD x 38.08 and 2230.48 um

The macro assumes that the chip runs horizontal TopMetal2 straps over the macro at a
pitch of 180 um for each net, VDD at y = 45 + 180k um (k = 0 to 9) and VSS at
y = 135 + 180k um (k = 0 to 8). Static IR drop is judged with the supply fed
only where those straps cross the block's pins, 300 points for VDD and 270
for VSS (``signoff/venc_power_sources.toml``, written by
``scripts/power_sources.py`` from the routed layout). A chip grid with a
wider pitch, or straps that miss the block's pins, raises the block's drop
and must be judged again.

The specification's 3% limit per rail is the block's share of the drop, from
the crossings with TopMetal2 to the cells and SRAMs. The chip's own drop down
to those crossings adds to it and must be budgeted by the chip.

=====================================  ===========================================  =====
figure                                 value                                        run
=====================================  ===========================================  =====
static IR drop, VDD                    0.061% (0.73 mV), near the root gate bank    r21
static IR drop, VSS                    0.051% (0.61 mV), near the root gate bank    r21
limit, block's share                   3% per rail
=====================================  ===========================================  =====

The drop is that of the sign-off run, on a 1.20 V supply with the 19.7 mW
that sign-off's power check gives for the bench workload at the typical
corner.

Clocks
------

``clk`` enters on the south edge at x 1217.76 um. Its trunk runs north up the
spine between the west and east SRAMs to the bank of 20 root clock gates at
the centre of the spine, around (1120.6, 861.8) um between rows B and C.
Each root gate drives its unit's subtree through a strong buffer beside it.
Below the root gates the tree reaches about 600 leaf gates. Each leaf gate is
placed at the centre of a group of at most 64 flops of one enable within a
half perimeter of 400 um, and drives its own tree to that group. ``apb_pclk``
enters on the north edge at x 1301.76 um. The two clocks are asynchronous.
Every path between them ends on a two-flop synchronizer or on a word
qualified by one, and each is bounded to one ``clk`` period in the
constraints.

The port budgets below count from the mean clock arrival at the block's port
registers. To use them as they stand, the chip's tree must treat the block's
clock pin as a sink with that insertion delay, and balance the chip registers
at the other end of every port against it. Any skew left between the two
comes out of the budgets, which hold no allowance for it. The block's own
port registers lie within the port skew given below of that mean. The timing
views carry the insertion delay as clock tree path arcs on ``clk`` and
``apb_pclk``, and their port arcs already include the block's own tree.

.. list-table:: Clock figures of run r21
   :header-rows: 1
   :widths: 44 14 14 28

   * - figure
     - slow
     - fast
     - source
   * - ``clk`` mean arrival at the port registers
     - 2.217 ns
     - 0.933 ns
     - sign-off, r21
   * - ``apb_pclk`` mean arrival at the port registers
     - 0.602 ns
     - 0.258 ns
     - sign-off, r21
   * - ``clk`` port skew, largest distance from the mean
     - 0.147 ns
     - 0.067 ns
     - sign-off, r21
   * - ``apb_pclk`` port skew, largest distance from the mean
     - 0.015 ns
     - 0.009 ns
     - sign-off, r21
   * - ``clk`` latest arrival, SRAM clock pins included
     - 2.398 ns
     -
     - insertion check, r21
   * - ``apb_pclk`` latest arrival
     - 0.642 ns
     -
     - insertion check, r21
   * - ``clk`` clock tree path in the view, min and max
     - 1.648, 2.267 ns
     - 0.701, 0.966 ns
     - views of r21
   * - ``apb_pclk`` clock tree path in the view, min and max
     - 0.549, 0.574 ns
     - 0.240, 0.254 ns
     - views of r21

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. The
specification's limit on the insertion delay is 2.7 ns at the slow corner.
The insertion check takes the latest of the 9,574 ``clk`` pins of flops and
SRAMs with the late derate (2.284 ns without it). The clock tree path arcs
are those of a rising clock with an ideal input slew. They span the earliest
and the latest clock pin in the block, without the on-chip variation, and the
SRAM clock pins are clocked earlier than the flops around them.

Port budgets
------------

Each budget is the external delay allowed at the port, in and out, against
the mean clock arrival of its clock. Every minimum delay is 0. The
constraints drive inputs with ``sg13g2_buf_4``, the clocks with
``sg13g2_buf_8``, and load every output with 15 fF.

==============================================================  =========  =========  =======
ports                                                           clock      func       shift
==============================================================  =========  =========  =======
``pix_*``                                                       clk        3.4 ns     16 ns
``msk_*``                                                       clk        4.3 ns     16 ns
``out_*``                                                       clk        3.8 ns     16 ns
``apb_*`` but the clock and the reset                           apb_pclk   16 ns      16 ns
``tst_*``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``     clk        3.404 ns   16 ns
``scan_in[7]``, ``scan_out[7]``                                 apb_pclk   16 ns      16 ns
==============================================================  =========  =========  =======

In shift mode both clocks run at 25 MHz, and every port takes 40% of that
period. In functional mode the test and scan ports take 40% of the ``clk``
period, and those of chain 7 40% of the ``apb_pclk`` period. ``rst_n`` and
``apb_presetn`` have no budget. They are asynchronous, and their paths are
bounded to one ``clk`` period (8.51 ns) from the pin without clock latency,
with no hold check. ``test_mode`` is static in every mode, and ``scan_en`` is
held at 0 in functional mode.

With these budgets the block leaves the following slack at its ports in
functional mode. The chip may spend it on skew between the two trees.

.. list-table:: Worst port slack of run r21, functional mode, sign-off timing
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - setup, slow
     - hold, fast
     - run
   * - ``apb_*``
     - 22.887 ns (``apb_psel``)
     - 0.094 ns (``apb_pwdata[2]``)
     - r21
   * - ``msk_*``
     - 1.766 ns (``msk_valid``)
     - 0.086 ns (``msk_data[8]``)
     - r21
   * - ``out_*``
     - 2.664 ns (``out_ready``)
     - 0.170 ns (``out_ready``)
     - r21
   * - ``pix_*``
     - 2.366 ns (``pix_valid``)
     - 0.168 ns (``pix_sof``)
     - r21
   * - ``scan_*``
     - 2.744 ns (``scan_out[1]``)
     - 0.083 ns (``scan_in[2]``)
     - r21
   * - ``tst_*``
     - 2.802 ns (``tst_en``)
     - 0.106 ns (``tst_bm[39]``)
     - r21

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the register file. Both are
asserted asynchronously and released through a two-flop synchronizer on
their own clock, which ``test_mode`` bypasses. What each reset does alone is
in the Resets section of the interface description. The chip must hold them
for at least:

=================  ==========================================================
reset              minimum length
=================  ==========================================================
``rst_n``          4 ``apb_pclk`` cycles
``apb_presetn``    4 ``clk`` cycles and 2 ``apb_pclk`` cycles, whichever is longer
=================  ==========================================================

No port accepts a transfer while the logic behind it is in reset, and
``clk`` may stop while ``rst_n`` is low.

Test
----

Every flop is a scan flop, on eight chains that shift with ``scan_en`` and
``test_mode`` both at 1 and both clocks at 25 MHz. No chain crosses a clock
domain. Every SRAM enable is held low while ``scan_en`` is 1.

.. list-table:: Scan chains of run r21
   :header-rows: 1
   :widths: 20 30 20 30

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 5
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 1,367 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,363
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 153
   * - all
     -
     -
     - 9,718

A full load takes 1,367 shift cycles, 54.7 us at 25 MHz. The chains were
traced in the routed netlist of r21 by the project's scan check, which then
shifted a pattern through every chain in a gate-level simulation of that
netlist. Each came out intact after exactly its length, with no SRAM enable
high during the shift.

The SRAMs are tested through the SRAM test port, whose cycles are given in
the SRAM test port section of the interface description. In short, a test
starts when ``tst_en`` rises (cycle 0). The encoder stops and the functional
SRAM enables are blocked in cycle 2, and the first access can be presented
in cycle 3. Read data appears on ``tst_dout`` four cycles after the access is
presented. When ``tst_en`` falls (cycle e), the macros leave test mode in
cycle e+3 and the core comes out of reset in cycle e+26, as after ``rst_n``.
Every pixel, mask word and stream word transferred from the start of the test
to the end of the restart is lost. No access is performed while ``scan_en``
is high.

Hand-off views
--------------

``make views`` writes the views into ``build/venc/views/`` from the delivered
layout that ``make final`` left, the ECO's database (``6_final.odb``,
``.def``, ``.v`` and ``.gds`` of the flow variant ``eco``). It never starts the flow, so a missing result fails it. Each
timing view and each mode's constraints are written in a session of their
own, because a session with both corners loaded gives the fast view the slow
corner's delays.

==========================  ===============================================================
file                        content and how it is made
==========================  ===============================================================
``venc.gds``                the flow's final GDS, with the cells and SRAMs merged in
``venc.lef``                abstract from the routed database: every pin with its layer
                            and shapes, the supply pins on TopMetal1, obstructions over
                            the die on every used layer
``venc.v``                  the flow's routed netlist
``venc_slow.spef``,         parasitics extracted from the routed DEF by OpenROAD with
``venc_fast.spef``          the platform's rules, capacitance scaled by 1.12 and 0.88
                            as in the sign-off parasitics
``venc_slow.lib``,          timing views of functional mode, one cell ``venc``, written
``venc_fast.lib``           from the SPEF of their corner and a copy of the functional
                            constraints without the driver lines, since the model would
                            count the clock port's driver into every arc
``venc_func.sdc``,          each mode's constraints as the timer holds them on the routed
``venc_shift.sdc``          block, with the port budgets tied to a register near the mean
                            clock arrival, for flat timing with the netlist and SPEF
==========================  ===============================================================

The setup and hold arcs of the timing views already include the 5% on-chip
variation of the constraints, and the clock-to-output arcs do not. At the
chip, the block takes the chip's cell-delay derate like any cell and no check
derate. The views describe functional mode only. Shift mode is timed from the
netlist, the SPEF and ``venc_shift.sdc``.

``make check-views`` checks the views as the chip will use them:

- The LEF must have the die size of the routed DEF and the outline of the
  specification within 0.05 um, every pin of the DEF with the same shapes,
  layers, direction and use, each signal pin on exactly one die edge, the
  supply pins on TopMetal1 alone, and obstructions on Metal1 to TopMetal1
  and on no other layer.
- Each Liberty file must load, hold every signal port of the layout with its
  direction, and carry its corner's voltage.
- Each Liberty cell is instantiated in a wrapper, the functional constraints
  are applied at the wrapper's ports, and the worst setup and hold slack of
  every port must agree with the block's own within 50 ps. The block's slacks
  are those of the sign-off run on the same layout at the same corner
  (``timing/func/CORNER/sta.tsv``). Sign-off lists an output's slack per port,
  but an input only where it starts an endpoint's worst path, so the input
  slacks are timed again on the routed layout with the sign-off parasitics.
  That timing must first reproduce sign-off's output slacks and reference
  arrivals within 2 ps. The wrapper times its ports against the clock edge,
  and the reference register's arrival (late for setup, early for hold, as
  sign-off times it) is added back before the comparison.

The check needs the sign-off output of the same layout in
``build/signoff/venc-eco/`` and fails if that run judged another DEF. Each table
of the comparison is left in ``build/venc/views-check/``.
``make check-views-bad`` builds three bad views in a scratch folder (a LEF
pin moved by 10 um, a Liberty port removed, a Liberty arc 100 ps late) and
passes only when the check names each fault.

.. list-table:: Views check on run r21, worst difference of view from sign-off
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - slow setup, hold
     - fast setup, hold
     - run
   * - ``apb_*``
     - -4.5, -3.5 ps
     - -2.8, -2.1 ps
     - r21
   * - ``msk_*``
     - -7.7, -7.1 ps
     - -4.6, -4.5 ps
     - r21
   * - ``out_*``
     - -8.1, +6.6 ps
     - -5.1, -4.2 ps
     - r21
   * - ``pix_*``
     - -8.6, +6.9 ps
     - -4.5, -4.6 ps
     - r21
   * - ``scan_*``
     - -11.1, -6.9 ps
     - -6.0, -4.5 ps
     - r21
   * - ``tst_*``
     - -8.3, -7.1 ps
     - -5.2, -4.6 ps
     - r21

A negative difference means that the view gives less slack than sign-off.
The views check passes on r21: the LEF holds the 403 pins of the DEF, and
every port of both timing views agrees with sign-off within 11.1 ps at the
slow corner (``scan_out[1]``) and 6.0 ps at the fast one (``scan_out[3]``).
On the flow's layout of r14 the slow view had missed the 50 ps limit at
``scan_in[7]`` (55 ps for setup, 51 ps for hold), because that input's buffer
stood 1.47 mm from its pin and the view lumps the wire on the pin
(``runs/r17_eco_views.rst``). For that reason the ECO moves every scan port's
buffer beside its pin. In the flow's layout of r21 the buffer of
``scan_in[7]`` stood 1.59 mm from its pin before the ECO.

Power figures
-------------

``make power-figures`` gives the power of the three bench runs on the routed
netlist, with the parasitics of the routed layout, at the typical corner
(1.20 V, 25 C). The figures below were made on the delivered layout of run r21
(commit 0715a30). They change with every layout and must be taken again from
the layout that is handed off.

==========  =========================  ==============  ===============
run         window                     standard cells  SRAMs, estimate
==========  =========================  ==============  ===============
idle        331.5 to 501.7 us          0.684 mW        0.003 mW
720p30      1.9 to 742.6 us            9.113 mW        1.854 mW
full load   1.9 to 524.7 us            15.731 mW       4.859 mW
==========  =========================  ==============  ===============

Idle standard-cell power is 4.4% of full load and 720p30 power 57.9%, against
the specification's limits of 15% and 70%. The SRAM figures are estimates.
The kit's SRAM Liberty gives one scalar energy per clock edge for each state
of the enables, independent of slew and load, and the layout holds the SRAMs
as abstracts. Each macro clock is gated with its enable, so every clock edge
is counted as one access and split into reads and writes by the time the read
and write enables are high. The timing tool's own SRAM figure treats the
enables as independent of the clock and gives less than a tenth of this
(0.401 mW at full load).

Open items
----------

- The signal pins of release 1.1 are not where release 1.0.1 had them. Each
  interface keeps its edge and region, but the pin placer places pins by the
  placed logic, which changed with the new netlist (``clk`` moved from
  x 1306.56 to 1217.76 um, for example). A chip floorplan made for release
  1.0.1 must take the pins of the new LEF. Placing every pin where release
  1.0.1 had it was tried, and the ECO's router then moved one clock wire,
  which the release does not allow.
- The LEF obstructions cover the pins. A router that does not reach pins
  inside an obstruction cannot connect the block.
- The constraint files name the slow library in their driver lines and
  reference registers inside the block, so they serve flat timing of the
  netlist, not a chip-level SDC.
- No timing view is written for shift mode or for the typical corner.
- DRC and LVS take the SRAMs as the kit's black boxes, and the density rules
  were not checked.
