Integration notes
=================

``venc`` is delivered as one hard macro on IHP SG13G2 with its own supply grid
up to TopMetal1. It holds eight SRAMs and about 40,000 cells, runs its core
at 117.5 MHz on ``clk`` and its registers at 25 MHz on ``apb_pclk``, and is
tested by full scan and through its SRAM test port. These notes give what
chip integration needs beyond the interface description.

Figures that come from a layout name their run. The delivered layout is that
of run r30 (release 1.2, commit 5597ee5): the flow's routed layout of the same
run after a scripted ECO that moved the scan ports' buffers and their diodes
beside their pins, added ten buffers and resized three, with every other cell
in place. A whole sign-off run of it from a clean checkout gave SIGNOFF PASS
with every project check passing. The outline, supply pins and scan chains
are those of the flow's layout, which the ECO keeps by sign-off's frozen
check, and the signal pins are those of the frozen pin plan. The other tables
marked r30 come from the delivered layout's sign-off output, its project
checks or its views. When the layout is redone, the tables marked with a run are the ones
to replace.

Outline and layers
------------------

==========================  ================================================  =====
item                        value                                             run
==========================  ================================================  =====
die                         2241.12 x 1723.68 um, origin at the lower left    r30
core                        2220.96 x 1701.00 um, at least 10 um inside       r30
signal routing              Metal2 to TopMetal1                               r30
signal pins                 Metal3 (west, east) and Metal4 (north, south)     r30
supply pins                 TopMetal1                                         r30
obstructions in the LEF     Metal1 to TopMetal1 over the die, open at pins    r30
reserved for the chip       TopMetal2 and above
==========================  ================================================  =====

The eight SRAMs sit in four rows of two, flush with the west and east core
edges, and block Metal1 to Metal4 over their rows. Every layer from Metal1 to
TopMetal1 is used across the die, so the chip may cross the macro on
TopMetal2 only. The LEF obstructions are opened around each signal pin, as
given under Pins.

Pins
----

The signal pins are those of the pin plan in the specification, and they are
frozen from release 1.2 on. Every layout of the block, whatever its logic or
placement, has exactly these pins, so a chip floorplan made for the 1.2 LEF
holds for every later release. ``flow/pin_plan.csv`` lists each pin's group,
edge, layer and centre. ``make flow-check`` holds every placed layout to that
table, and ``make check-views`` holds the delivered LEF to it.

================  =====  =======  ======  ==============================  ==============================================
group             edge   layer    pitch   span of pin centres (um)        order along the edge
================  =====  =======  ======  ==============================  ==============================================
pixels (19)       west   Metal3   1.68    y 1273.02 to 1303.26            ``pix_data[0:15]``, ``pix_sof``,
                                                                          ``pix_valid``, ``pix_ready``
stream (35)       east   Metal3   1.68    y 406.98 to 464.10              ``out_data[0:31]``, ``out_eof``,
                                                                          ``out_valid``, ``out_ready``
mask (35)         north  Metal4   1.92    x 1005.60 to 1070.88            ``msk_data[0:31]``, ``msk_sof``,
                                                                          ``msk_valid``, ``msk_ready``
APB (83)          north  Metal4   1.92    x 1078.56 to 1236.00            ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
                                                                          ``apb_penable``, ``apb_pwrite``,
                                                                          ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                                                                          ``apb_pready``, ``apb_pslverr``,
                                                                          ``apb_prdata[0:31]``
SRAM read (81)    south  Metal4   1.92    x 957.60 to 1111.20             ``tst_dout[0:63]``, ``tst_addr[0:8]``,
                                                                          ``tst_sel[0:3]``, ``tst_en``, ``tst_men``,
                                                                          ``tst_wen``, ``tst_ren``
clock (2)         south  Metal4   1.92    x 1118.88 to 1120.80            ``rst_n``, ``clk``
SRAM write (128)  south  Metal4   1.92    x 1128.48 to 1372.32            ``tst_din[0:63]``, ``tst_bm[0:63]``
scan (18)         south  Metal4   1.92    x 1380.00 to 1412.64            ``test_mode``, ``scan_en``, ``scan_in[0:7]``,
                                                                          ``scan_out[0:7]``
================  =====  =======  ======  ==============================  ==============================================

Positions are pin centres from the lower-left corner of the die. Bits rise
from south to north on the west and east edges and from west to east on the
north and south edges. Groups on one edge stand 16 tracks apart (7.68 um on
Metal4, 6.72 um on Metal3).

- Shape. Each pin is one rectangle of 0.20 x 0.72 um at the die edge, the
  layer's minimum width and exactly its minimum area. On the north and south
  edges it spans y 0 to 0.72 um or 1722.96 to 1723.68 um, on the west and east
  edges x 0 to 0.72 um or 2240.40 to 2241.12 um.
- Grid. The pin centres lie on the block's routing tracks: Metal4 at
  x = 0.48 k um and Metal3 at y = 0.42 k um from the die origin, the pitches of
  the technology LEF. The platform's stock tracks swap these two pitches, and
  on them 350 of the 401 pins are off a track by up to 0.18 um. The chip should
  place the macro so that its tracks on Metal3 and Metal4 meet these, or give
  its router off-track access to the pins.
- Access. The LEF blocks Metal1 to TopMetal1 over the die but for an opening
  on each signal pin's layer, the pin and 0.21 um (the layer's minimum
  spacing) on both sides of it along the edge, up to the pin's inner end.
  A router reaches every pin from outside the die on its own layer. The
  TopMetal1 supply straps end 10.4 um from the north and south pins.
- Pitch. Four tracks between pins leave three free tracks between
  neighbours, so the chip can run a shield between every pair of wires or
  jog each wire to a wider pitch just outside the block.
- Antenna. The LEF gives each input's gate area (``ANTENNAGATEAREA``) and
  each output's diffusion area (``ANTENNADIFFAREA``). Most inputs drive one
  ``sg13g2_buf_1`` within 40 um of the pin and carry no diode, so a chip wire
  of more than about 180 um of minimum-width metal on one layer into such an
  input needs a diode or a layer change at the chip.

By edge and layer the 401 signal pins are: west 19 and east 35 on Metal3,
north 118 and south 229 on Metal4. ``make check-views`` prints the same count
from the LEF.

Each input drives one buffer, and each output comes from one. The placement
moves the functional ports' buffers beside their pins, and the ECO moves the
scan ports' buffers there and gives ``test_mode`` one, so every port's first
cell stands within 40 um of its pin. The scan chains are stitched by location
and end where their last flops lie, so the wires from the scan port buffers
to the chain ends cross the die (up to 2.9 mm, with buffers added by the
ECO). Where the ECO adds a buffer to an input that had none, the port's diodes
move beside the pin with it, so every port net ends within about 30 um of
its pin.

Changing a pin
~~~~~~~~~~~~~~

A pin may move only in a release that announces it. The change is made in the
plan's groups or settings in ``flow/pin_plan.tcl`` and ``flow/config.mk``, the
table is written anew by ``make pin-plan`` and committed with the change, the
specification's pin plan section and the table above are updated, and the
README names the release as one that moves pins, with every moved pin and its
old and new position. Until the table is renewed, ``make flow-check`` and
``make check-views`` fail on any layout whose pins differ from it. A port
that synthesis drops would shift the later pins of its edge, and the same
checks stop it.

Supply
------

VDD and VSS come in on vertical TopMetal1 straps that are the block's supply
pins. Metal5 straps over the SRAM rows join the macros' supply bars to them,
and via stacks join them to the Metal1 rails of the standard cells.

.. list-table:: Supply pins of run r30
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
static IR drop, VDD                    0.058% (0.69 mV), near the root gate bank    r30
static IR drop, VSS                    0.047% (0.56 mV), near the root gate bank    r30
limit, block's share                   3% per rail
=====================================  ===========================================  =====

The drop is that of the sign-off run, on a 1.20 V supply with the 19.5 mW
that sign-off's power check gives for the bench workload at the typical
corner.

Clocks
------

``clk`` enters on the south edge at x 1120.80 um, the x of the bank of 20
root clock gates at the centre of the spine, around (1120.6, 861.8) um between
rows B and C. Its trunk runs north up the spine between the west and east
SRAMs to the bank, with its buffers up to about 100 um off the straight line.
After the tree is built, each trunk buffer is made as small as its load
allows with every trunk sink kept within 30 ps of its arrival, because the
trunk switches in every cycle.
Each root gate drives its unit's subtree through a strong buffer beside it.
Below the root gates the tree reaches about 600 leaf gates. Each leaf gate is
placed at the centre of a group of at most 64 flops of one enable within a
half perimeter of 400 um, and drives its own tree to that group. ``apb_pclk``
enters on the north edge at x 1078.56 um. The two clocks are asynchronous.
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

.. list-table:: Clock figures of run r30
   :header-rows: 1
   :widths: 44 14 14 28

   * - figure
     - slow
     - fast
     - source
   * - ``clk`` mean arrival at the port registers
     - 2.302 ns
     - 0.970 ns
     - sign-off, r30
   * - ``apb_pclk`` mean arrival at the port registers
     - 0.617 ns
     - 0.263 ns
     - sign-off, r30
   * - ``clk`` port skew, largest distance from the mean
     - 0.110 ns
     - 0.087 ns
     - sign-off, r30
   * - ``apb_pclk`` port skew, largest distance from the mean
     - 0.008 ns
     - 0.004 ns
     - sign-off, r30
   * - ``clk`` latest arrival, SRAM clock pins included
     - 2.481 ns
     -
     - insertion check, r30
   * - ``apb_pclk`` latest arrival
     - 0.644 ns
     -
     - insertion check, r30
   * - ``clk`` clock tree path in the view, min and max
     - 1.766, 2.377 ns
     - 0.743, 0.996 ns
     - views of r30
   * - ``apb_pclk`` clock tree path in the view, min and max
     - 0.561, 0.576 ns
     - 0.244, 0.252 ns
     - views of r30

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. The
specification's limit on the insertion delay is 2.7 ns at the slow corner.
The insertion check takes the latest of the 9,574 ``clk`` pins of flops and
SRAMs with the late derate (2.363 ns without it). The clock tree path arcs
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

.. list-table:: Worst port slack of run r30, functional mode, sign-off timing
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - setup, slow
     - hold, fast
     - run
   * - ``apb_*``
     - 22.858 ns (``apb_psel``)
     - 0.098 ns (``apb_pwdata[12]``)
     - r30
   * - ``msk_*``
     - 1.856 ns (``msk_valid``)
     - 0.119 ns (``msk_data[24]``)
     - r30
   * - ``out_*``
     - 2.450 ns (``out_ready``)
     - 0.191 ns (``out_data[22]``)
     - r30
   * - ``pix_*``
     - 2.459 ns (``pix_valid``)
     - 0.196 ns (``pix_data[10]``)
     - r30
   * - ``scan_*``
     - 2.612 ns (``scan_out[6]``)
     - 0.114 ns (``scan_in[1]``)
     - r30
   * - ``tst_*``
     - 2.753 ns (``tst_en``)
     - 0.116 ns (``tst_bm[13]``)
     - r30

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

.. list-table:: Scan chains of run r30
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
traced in the routed netlist of r30 by the project's scan check, which then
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
                            the die on every used layer, opened around each signal pin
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
  layers, direction and use, each signal pin on exactly one die edge and at
  the centre and on the layer that ``flow/pin_plan.csv`` gives, the supply
  pins on TopMetal1 alone, and obstructions on Metal1 to TopMetal1 and on no
  other layer that cover the die but for the openings at the signal pins and
  overlap no signal pin or its clearance.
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
``make check-views-bad`` builds five bad views in a scratch folder (a LEF
pin moved by 10 um, a pin plan table with one pin a track away, the abstract
before its obstructions were opened, a Liberty port removed, a Liberty arc
100 ps late) and passes only when the check names each fault.

.. list-table:: Views check on run r30, worst difference of view from sign-off
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - slow setup, hold
     - fast setup, hold
     - run
   * - ``apb_*``
     - -4.1, -3.4 ps
     - -2.6, -2.0 ps
     - r30
   * - ``msk_*``
     - -6.9, -6.7 ps
     - -3.7, -3.7 ps
     - r30
   * - ``out_*``
     - -7.5, -6.2 ps
     - -4.3, -3.5 ps
     - r30
   * - ``pix_*``
     - -7.2, -6.3 ps
     - -3.8, -3.8 ps
     - r30
   * - ``scan_*``
     - -9.1, +6.6 ps
     - -5.0, -3.7 ps
     - r30
   * - ``tst_*``
     - -7.3, -6.7 ps
     - -4.4, -3.7 ps
     - r30

A negative difference means that the view gives less slack than sign-off.
The views check passes on r30: the LEF holds the 403 pins of the DEF, its
401 signal pins stand at the pin plan with no obstruction over them, and every
port of both timing views agrees with sign-off within 9.1 ps at the slow
corner and 5.0 ps at the fast one (both ``scan_out[1]``). In the slow view
no input presents more than 0.009 pF (``msk_data[29]``) but ``scan_en``
(0.018 pF), which feeds a buffer tree, and the clocks, at 0.048 pF (``clk``)
and 0.037 pF (``apb_pclk``).
On the flow's layout of r14 the slow view had missed the 50 ps limit at
``scan_in[7]`` (55 ps for setup, 51 ps for hold), because that input's buffer
stood 1.47 mm from its pin and the view lumps the wire on the pin
(``runs/r17_eco_views.rst``). For that reason the ECO moves every scan port's
buffer beside its pin. In the flow's layout of r30 the scan port buffers
stood up to 2.6 mm from their pins before the ECO.

Power figures
-------------

``make power-figures`` gives the power of the three bench runs on the routed
netlist, with the parasitics of the routed layout, at the typical corner
(1.20 V, 25 C). The figures below were made on the delivered layout of run r30
(commit 5597ee5). They change with every layout and must be taken again from
the layout that is handed off.

==========  =========================  ==============  ===============
run         window                     standard cells  SRAMs, estimate
==========  =========================  ==============  ===============
idle        331.5 to 501.7 us          0.662 mW        0.003 mW
720p30      1.9 to 742.6 us            8.750 mW        1.854 mW
full load   1.9 to 524.7 us            15.459 mW       4.859 mW
==========  =========================  ==============  ===============

Idle standard-cell power is 4.3% of full load and 720p30 power 56.6%, against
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

- The scan chains are stitched by location and end where their last flops
  lie, mostly in the north, so each scan output's wire to its pin in the south
  is 1.8 to 2.7 mm long with a buffer added by the ECO, and chain 7
  (``apb_pclk``, in the north) has its pins on the south edge.
- The constraint files name the slow library in their driver lines and
  reference registers inside the block, so they serve flat timing of the
  netlist, not a chip-level SDC.
- No timing view is written for shift mode or for the typical corner.
- DRC and LVS take the SRAMs as the kit's black boxes, and the density rules
  were not checked.
