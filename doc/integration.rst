Integration notes
=================

``venc`` is delivered as one hard macro on IHP SG13G2 with its own supply grid
up to TopMetal1. It holds eight SRAMs and about 41,000 cells, runs its core
on ``clk`` at either speed grade, 117.5 MHz (8.51 ns) or 130 MHz (7.69 ns),
and its registers at 25 MHz on ``apb_pclk``, and is tested by full scan and
through its SRAM test port. One GDS serves both grades, and the chip picks a
grade by the constraints it times the block with (Speed grades). These notes
give what chip integration needs beyond the interface description.

Figures that come from a layout name their run. The delivered layout is that
of run r50 (release 2.3), the release run from a clean checkout of commit
90622cd. Release 2.3 keeps release 2.2.1's outline, pins, modes and grades,
with one change of function: the rate controller scales each stripe's
estimate by what the RBUF levels at the frame's earlier decisions show
(specification, Rate controller). The flow is release 2.2.1's but for the
ECO, which now moves a cell that it places or resizes along its row when a
clock wire runs over the cell's pins. It is again a full-mask revision: the
netlist is synthesized and placed anew, so a chip takes all masks of release
2.3 and none of an earlier release. Sign-off of r50 gave SIGNOFF PASS at both
grades, with +0.514 ns of setup at 7.69 ns, +1.334 ns at 8.51 ns (slow
corner) and +0.122 ns of hold (fast corner) in functional mode. Every
project check passed at 117.5 MHz. At 130 MHz every one passed but the idle
power target, which r50 misses by 0.001 mW (Power figures), so ``make
signoff`` fails at that grade. The runs with the release bars (``make
signoff-release``) gave SIGNOFF PASS at both grades (31 checks each).
When the layout is redone, the tables marked with a run are the ones to
replace.

Outline and layers
------------------

==========================  ================================================  =====
item                        value                                             run
==========================  ================================================  =====
die                         2241.12 x 1723.68 um, origin at the lower left    r50
core                        2220.96 x 1701.00 um, at least 10 um inside       r50
signal routing              Metal2 to TopMetal1                               r50
signal pins                 Metal3 (west, east) and Metal4 (north, south)     r50
supply pins                 TopMetal1                                         r50
obstructions in the LEF     Metal1 to TopMetal1 over the die, open at pins    r50
reserved for the chip       TopMetal2 and above
==========================  ================================================  =====

The eight SRAMs sit in four rows of two, flush with the west and east core
edges, and block Metal1 to Metal4 over their rows. Every layer from Metal1 to
TopMetal1 is used across the die, so the chip may cross the macro on
TopMetal2 only. The LEF obstructions are opened around each signal pin, as
given under Pins.

Density and fill
----------------

The block meets the kit's density rules inside its own outline with its own
metal fill (specification, Metal fill), since the LEF obstructions keep the
chip's fill out of the block. The chip must not add fill inside the outline
on Metal1 to TopMetal1. The fill lies in the GDS on datatype 22 of each
filled layer and in the DEF as fill, and it lies inside the LEF's
obstructions, so the LEF does not show it. It stays out of every signal
pin's opening, and it keeps at least 0.5 um (TopMetal1 3.05 um) from the
die edge, so a chip shape at the edge meets the kit's fill spacing.

The block draws no TopMetal2, so the chip's TopMetal2 over the block,
straps and fill, must bring the chip to the kit's 25% global TopMetal2
density (TM2.c). The block's 3.86 mm2 count in that figure at 0%.
`make check-chip-layers` shows that no cell of the block's GDS holds a shape
on TopVia2 or TopMetal2.

The block's sign-off judges the kit's density rules in a run of their own
(`make signoff-density`), where every density rule of the layers that the
block draws passes and TM2.c fails (r50, on release 2.3's GDS at both
grades), since that run can only judge the block alone. The chip must
therefore:

- meet TM2.c over the whole die with its own TopMetal2,
- add no fill inside the block's outline on Metal1 to TopMetal1,
- keep its own fill on those layers at the kit's fill spacing from the
  block's outline, which the block's 0.5 um (TopMetal1 3.05 um) edge
  clearance allows for.

The block's timing is extracted with nothing above TopMetal1. A chip layer of
TopMetal2 over the block adds about 25% to the capacitance of the block's
TopMetal1 wires (141 mm in all in r50, the
``clk`` trunk to the root gate bank among them). ``make fill-bound``
extracts the layout with a grounded TopMetal2 sheet over the whole die and
all fill grounded (specification, Metal fill). In r50 at 130 MHz the latest
``clk`` arrival then rises from 2.123 to 2.172 ns with the flow's rules, the
insertion bound from sign-off's extraction is 2.275 ns (limit 2.7 ns), and
the least bounds are 0.438 ns of setup (slow corner) and 0.094 ns of hold
(fast corner). The
parasitics of the views leave the fill out, as sign-off's extraction does.
The flow's own extraction, which the insertion check and the power figures
read, counts it as floating metal.

.. list-table:: Density of the delivered layout, run r50
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - layer
     - drawn
     - with fill
     - least window
     - limits, global and per 800 um window
   * - Activ
     - 38.04%
     - no fill
     - 36.65%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 25.05%
     - no fill
     - 22.14%
     - at least 15%
   * - Metal1
     - 39.77%
     - no fill
     - 38.80%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 15.77%
     - 37.41%
     - 27.68%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 18.60%
     - 38.29%
     - 28.46%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 20.47%
     - 38.04%
     - 27.97%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 9.63%
     - 46.61%
     - 31.08%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 16.65%
     - 33.59%
     - 26.61%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%, the chip's
     - 0%
     - 25 to 70%

The figures come from ``scripts/density_figures.py`` on the delivered GDS
(r50), with the SRAMs' own shapes counted and 800 um windows
at a step of 400 um. The drawn share is the density less the fill.

Pins
----

The signal pins are those of the pin plan in the specification, and they are
frozen from release 1.2 on. Every layout of the block, whatever its logic or
placement, has exactly these pins. Release 2.0 moves two of them (pin plan
2.0, below), so a chip floorplan made for the 1.2 LEF holds for release 2.0
once chain 7's two scan wires are moved. ``flow/pin_plan.csv`` lists each pin's group,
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
scan APB (2)      north  Metal4   1.92    x 1243.68 to 1245.60            ``scan_in[7]``, ``scan_out[7]``
SRAM read (81)    south  Metal4   1.92    x 957.60 to 1111.20             ``tst_dout[0:63]``, ``tst_addr[0:8]``,
                                                                          ``tst_sel[0:3]``, ``tst_en``, ``tst_men``,
                                                                          ``tst_wen``, ``tst_ren``
clock (2)         south  Metal4   1.92    x 1118.88 to 1120.80            ``rst_n``, ``clk``
SRAM write (128)  south  Metal4   1.92    x 1128.48 to 1372.32            ``tst_din[0:63]``, ``tst_bm[0:63]``
scan (16)         south  Metal4   1.92    x 1380.00 to 1410.72            ``test_mode``, ``scan_en``, ``scan_in[0:6]``,
                                                                          an empty slot at x 1397.28, ``scan_out[0:6]``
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
north 120 and south 227 on Metal4. ``make check-views`` prints the same count
from the LEF.

Each input that the block reads drives one buffer (``apb_pwdata[31:20]`` are
unread), and each output comes from one. The placement
moves the functional ports' buffers beside their pins, the scan stitching
places the scan ports' buffers there, and the ECO gives ``test_mode`` one, so
every port's first cell stands within 40 um of its pin, but for
``apb_pclk``, whose pin drives a clock gate 102 um away and the first
buffer of its tree 381 um away (run r50).
``clk`` drives its own buffer beside the pin (run r50, Clocks).
The scan chains end
near their pins (see Test), 40 to 409 um away in r50. The end of chain 6
lies 409 um from ``scan_out[6]``, over the 400 um that the specification
asks. Where the ECO adds a buffer to an input that had none, the port's diodes
move beside the pin with it, so every port net ends within about 30 um of
its pin.

Pin plan 2.0
~~~~~~~~~~~~

Release 2.0 moves chain 7's scan input and output from the south edge to the
north edge, beside the ``apb_pclk`` flops that the chain holds, so that its
ends lie near its pins. No other pin moves. The two south slots stay empty.

===============  =====================================  =====================================
pin              release 1.2 to 1.5.1                   release 2.0
===============  =====================================  =====================================
``scan_in[7]``   south, Metal4, x 1397.28, y 0.36       north, Metal4, x 1243.68, y 1723.32
``scan_out[7]``  south, Metal4, x 1412.64, y 0.36       north, Metal4, x 1245.60, y 1723.32
===============  =====================================  =====================================

The chip must route chain 7's two wires to the north edge, one group gap
(7.68 um) east of ``apb_prdata[31]``, and must remake its scan patterns,
because chain 7's order is new (every chain's order follows the placement in
each full-mask release). The port budgets of both pins are unchanged (Port
budgets). ``make flow-check`` holds a layout to the 2.0 table, and its check
case with ``scan_out[7]`` one track off fails.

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

.. list-table:: Supply pins of run r50
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - straps
     - 30 VDD and 30 VSS, 4 um wide, from y 11.12 to 1712.56 um, but the
       nine VSS straps over the spine (x 786.08 to 1390.88 um), which start
       at 10.71 um, eight of them ending at 1712.97 um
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

Decoupling
~~~~~~~~~~

Every gap in the cell rows that a decap cell fits holds one (specification,
Fill and decoupling). The decaps hold no signal, so they appear in the DEF,
the GDS and the power figures, but not in the routed netlist (``venc.v``).
Each decap holds one NMOS and one PMOS device, so chip LVS must read the LVS
netlist ``venc.cdl`` instead, which contains them (Hand-off views, LVS
netlist).

.. list-table:: Decaps of run r50
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - ``sg13g2_decap_8``
     - 104,379 cells, 35.5 fF each at the typical corner
   * - ``sg13g2_decap_4``
     - 8,255 cells, 17.9 fF each
   * - area
     - 1.386 mm2, 37% of the core
   * - capacitance between VDD and VSS
     - 3.85 nF typical, 3.67 nF slow, 4.00 nF fast
   * - leakage
     - 0.087 mW at the typical corner, counted in every power figure
   * - fill cells left
     - 11,213 ``sg13g2_fill_1`` and 9,602 ``sg13g2_fill_2``, in gaps of one to three sites

The capacitance per cell comes from an AC analysis of the kit's own cell
netlist with the kit's transistor models, the cell biased at the corner's
supply, at 1 MHz and 100 MHz, which give the same value
(``make decap-capacitance``, ``scripts/decap_capacitance.py``). It is the
gate capacitance of the cells' devices only: the netlist holds no well
junction and no series resistance, and the rails' own capacitance is not
counted. The total is that figure times the cells of the delivered DEF.

The specification's 3% limit per rail is the block's share of the drop, from
the crossings with TopMetal2 to the cells and SRAMs. The chip's own drop down
to those crossings adds to it and must be budgeted by the chip.

=====================================  ===========================================  =====
figure                                 value                                        run
=====================================  ===========================================  =====
static IR drop, VDD, 130 MHz           0.109% (1.31 mV), in the root gate bank      r50
static IR drop, VSS, 130 MHz           0.067% (0.81 mV), in the root gate bank      r50
static IR drop, VDD, 117.5 MHz         0.098% (1.18 mV), in the root gate bank      r50
static IR drop, VSS, 117.5 MHz         0.061% (0.73 mV), in the root gate bank      r50
limit, block's share                   3% per rail
=====================================  ===========================================  =====

The drop is that of each grade's sign-off run, on a 1.20 V supply with the
19.2 mW (130 MHz) and 17.4 mW (117.5 MHz) that sign-off's power check gives
for the bench workload at the typical corner. The worst point on VDD is the
root gate driver ``u_root_ctx_driver`` at both grades
(``u_root_golomb_driver`` in release 2.2.1, ``u_root_huffman_driver`` in
release 2.2).

Clocks
------

``clk`` enters on the south edge at x 1120.80 um, the x of the bank of 20
root clock gates at the centre of the spine, around (1120.6, 861.8) um between
rows B and C. A buffer on the first row beside the pin (its origin 11.6 um
from the pin's centre) takes ``clk`` and drives the trunk. The flow puts in a
``sg13g2_buf_16``, and trunk sizing then makes it as small as the trunk
allows, an ``sg13g2_buf_8`` in r50. It drives 61 um of wire
to the tree's first inverter on the same row. That inverter drives 511 um of
wire, 414 um of it on TopMetal1, north up the spine between the west and east
SRAMs to a second inverter, which drives 461 um on to an inverter in the
bank that feeds the trunk buffers around it (run r50). The pin therefore
presents that buffer's input and 16 um of wire, 0.0098 pF in the slow view,
at most 0.03 pF by the views check, and the
trunk's delay does not depend on the chip's clock driver. Release 2.0
presented the wire itself (0.126 pF, against 0.025 pF in release 1.5.1).
After the tree is built, the trunk buffers with free-clock flops alone
below them are taken out where those flops then take their clock no
earlier than the earliest register behind the root gates (4 buffers in
r50, 10 in r48), and each trunk buffer of ``clk`` and ``apb_pclk``, the pin's
included, is made as small as its load allows while no trunk sink arrives
more than 80 ps later or 30 ps earlier than in the tree as built, because
the trunks switch in every cycle.
Each root gate drives its unit's subtree through a strong buffer beside it.
Below the root gates the tree reaches 636 leaf gates (run r50). Each leaf gate is
placed at the centre of a group of at most 64 flops of one enable within a
half perimeter of 400 um, and drives its own tree to that group. The tree
builder sizes the root cell of each tree by its load. Release 2.0 had asked
for a 16-drive root, and got one below every leaf gate. ``apb_pclk``
enters on the north edge at x 1078.56 um. The two clocks are asynchronous.
Every path between them ends on a two-flop synchronizer or on a word
qualified by one, and each is bounded to one ``clk`` period of the grade in
the constraints.

The port budgets below count from the mean clock arrival at the block's port
registers. To use them as they stand, the chip's tree must treat the block's
clock pin as a sink with that insertion delay, and balance the chip registers
at the other end of every port against it. Any skew left between the two
comes out of the budgets, which hold no allowance for it. The block's own
port registers lie within the port skew given below of that mean. The timing
views carry the insertion delay as clock tree path arcs on ``clk`` and
``apb_pclk``, and their port arcs already include the block's own tree.

.. list-table:: Clock figures of run r50, at both grades
   :header-rows: 1
   :widths: 44 14 14 28

   * - figure
     - slow
     - fast
     - source
   * - ``clk`` mean arrival at the port registers
     - 1.920 ns
     - 0.808 ns
     - sign-off, r50
   * - ``apb_pclk`` mean arrival at the port registers
     - 0.497 ns
     - 0.210 ns
     - sign-off, r50
   * - ``clk`` port skew, largest distance from the mean
     - 0.154 ns (``u_intake.msk_ready_q``)
     - 0.080 ns (``ls_on[3]``)
     - sign-off, r50
   * - ``apb_pclk`` port skew, largest distance from the mean
     - 0.055 ns
     - 0.020 ns
     - sign-off, r50
   * - ``clk`` latest arrival, SRAM clock pins included
     - 2.125 ns
     -
     - insertion check, r50
   * - ``apb_pclk`` latest arrival
     - 0.566 ns
     -
     - insertion check, r50
   * - ``clk`` clock tree path in the view, min and max
     - 1.409, 2.072 ns
     - 0.585, 0.868 ns
     - views of r50
   * - ``apb_pclk`` clock tree path in the view, min and max
     - 0.363, 0.478 ns
     - 0.166, 0.205 ns
     - views of r50

The ``clk`` port registers with the least arrival are free-clock flops: the
mask port's ``msk_ready`` register at the slow corner, and root gate enables
such as ``ls_on[3]``, which take ``tst_en``, at the fast corner. From
release 2.2.1 on, trunk sizing lets the free-clock flops take their clock as
early as the earliest register behind the root gates. The ``clk`` port skew
at the slow corner fell from 0.373 ns (r48, ``rbuf_on``) to 0.154 ns (r50).
Sign-off bounds it to 0.5 ns in the functional mode.

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. The
specification's limit on the insertion delay is 2.7 ns at the slow corner.
The insertion check takes the latest of the ``clk`` pins of flops and
SRAMs with the late derate (2.024 ns without it), with the flow's extraction.
Sign-off's own extraction gives 2.199 ns (``make fill-bound``). The 60 spare
flops and 64 spare clock gates have their clock pins tied low and are not on
the tree. The clock tree path arcs
are those of a rising clock with an ideal input slew. They span the earliest
and the latest clock pin in the block, without the on-chip variation, and the
SRAM clock pins are clocked earlier than the flops around them.

Speed grades
------------

The layout is closed at 130 MHz and signed off at both grades. The chip
times the block with the constraints of its grade. Each grade's constraints
are a file that sets the period and the mode's file read after it, and the
hand-off views carry both joined, for each grade and mode.

=========  ==========  ==============================  =================================
grade      ``clk``     sign-off configuration          constraints in the views
=========  ==========  ==============================  =================================
117.5 MHz  8.51 ns     ``signoff/venc_release.toml``   ``venc_func_117_5.sdc``,
                                                       ``venc_shift_117_5.sdc``
130 MHz    7.69 ns     ``signoff/venc_130.toml``       ``venc_func_130.sdc``,
                                                       ``venc_shift_130.sdc``
=========  ==========  ==============================  =================================

The port budgets are in ns and the same at both grades, but for the test and
scan ports of ``clk``, which take 40% of the period. The crossings and the
resets are bounded to one period of the grade. The timing views' arcs do not
depend on the grade. At 130 MHz a 720p60 source needs at least eight
transform lanes (the block has eight) and RATE_DRAIN set for 720p60 (Frame
rates).

Port budgets
------------

Each budget is the external delay allowed at the port, in and out, against
the mean clock arrival of its clock. Every minimum delay is 0. The
constraints drive inputs with ``sg13g2_buf_4``, the clocks with
``sg13g2_buf_8``, and load every output with 15 fF.

==============================================================  =========  ==========  ==========  =======
ports                                                           clock      func,       func,       shift
                                                                           117.5 MHz   130 MHz
==============================================================  =========  ==========  ==========  =======
``pix_*``                                                       clk        3.4 ns      3.4 ns      16 ns
``msk_*``                                                       clk        4.3 ns      4.3 ns      16 ns
``out_*``                                                       clk        3.8 ns      3.8 ns      16 ns
``apb_*`` but the clock and the reset                           apb_pclk   16 ns       16 ns       16 ns
``tst_*``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``     clk        3.404 ns    3.076 ns    16 ns
``scan_in[7]``, ``scan_out[7]``                                 apb_pclk   16 ns       16 ns       16 ns
==============================================================  =========  ==========  ==========  =======

In shift mode both clocks run at 25 MHz, and every port takes 40% of that
period. In functional mode the test and scan ports take 40% of the ``clk``
period, and those of chain 7 40% of the ``apb_pclk`` period. ``rst_n`` and
``apb_presetn`` have no budget. They are asynchronous, and their paths are
bounded to one ``clk`` period of the grade (8.51 or 7.69 ns) from the pin
without clock latency, with no hold check. ``test_mode`` is static in every mode, and ``scan_en`` is
held at 0 in functional mode.

With these budgets the block leaves the following slack at its ports in
functional mode. The chip may spend it on skew between the two trees.

.. list-table:: Worst port slack of run r50, functional mode, sign-off timing
   :header-rows: 1
   :widths: 16 26 26 26 6

   * - ports
     - setup, slow, 117.5 MHz
     - setup, slow, 130 MHz
     - hold, fast, both grades
     - run
   * - ``apb_*``
     - 22.840 ns (``apb_prdata[13]``)
     - 22.840 ns (``apb_prdata[13]``)
     - 0.141 ns (``apb_paddr[11]``)
     - r50
   * - ``msk_*``
     - 2.241 ns (``msk_valid``)
     - 1.421 ns (``msk_valid``)
     - 0.142 ns (``msk_data[16]``)
     - r50
   * - ``out_*``
     - 2.719 ns (``out_ready``)
     - 1.899 ns (``out_ready``)
     - 0.181 ns (``out_ready``)
     - r50
   * - ``pix_*``
     - 3.025 ns (``pix_valid``)
     - 2.205 ns (``pix_valid``)
     - 0.198 ns (``pix_data[15]``)
     - r50
   * - ``scan_*``
     - 3.412 ns (``scan_out[4]``)
     - 2.920 ns (``scan_out[4]``)
     - 0.168 ns (``scan_in[7]``)
     - r50
   * - ``tst_*``
     - 2.110 ns (``tst_en``)
     - 1.618 ns (``tst_en``)
     - 0.138 ns (``tst_en``)
     - r50

The slacks are those that the views check takes as the block's own, from
the sign-off parasitics of the same layout (Views check).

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

Frame rates
-----------

RATE_DRAIN (interface description, Registers) must be at most the link's
bits in the time of one stripe's input, blanking included, or the rate
controller overestimates the drain and RBUF can fill. The rate controller's
feedback prices each stripe at the change of RBUF plus RATE_DRAIN, so a
RATE_DRAIN below the link's drain shows it less of a stripe's cost, by as
much as the rule's own drain then leaves in hand. For a 250 Mb/s link:

=============  ===========================  ===================================
source         RATE_DRAIN                   grades
=============  ===========================  ===================================
720p30         92,592, or the default       both
720p50         55,555 (the default)         both (78% and 71% of the core)
720p60         46,296                       130 MHz only (85% of the core)
=============  ===========================  ===================================

At 720p60 the default would overstate the drain by 9,259 bits a stripe. With
46,296 the gap between the drain and the bits that the link takes during a
stripe's active lines is 1,852 bits, within the 2,304 bits that the default
RATE_TARGET allows for it (specification, Entropy coding and output, Rate
controller), and the link carries 2.26 bits a sample, against 2.71 at 720p50,
before stripe headers. 720p60 needs 0.886 samples a cycle during active
lines at 130 MHz, which the eight transform lanes carry. The testbench's
link cases run at 720p50 and 720p30 timing only, so no 720p60 case has run
(open item).

Test
----

Every flop is a scan flop, on eight chains that shift with ``scan_en`` and
``test_mode`` both at 1 and both clocks at 25 MHz. No chain crosses a clock
domain. Every SRAM enable is held low while ``scan_en`` is 1.

.. list-table:: Scan chains of release 2.3, run r50
   :header-rows: 1
   :widths: 20 30 20 30

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 1,403 each in chains 0 to 2, 1,402 in chains 3 to 6
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 153
   * - all
     -
     -
     - 9,970

Chains 0 to 6 fan out from their scan pins at the east end of the south
edge, chain 7 from its pins on the north edge beside the APB group (pin plan
2.0). Each chain covers a sector of its domain around its pins, walks out on
one half of it and comes back on the other, so both its ends are the flops
of its sector nearest the pins (specification, Scan chain order). Each scan
port meets its chain through a buffer beside its pin. The table gives the
distance from each pin to its chain's end flop (``make scan-ends``) in
releases 1.3 to 1.5.1 (r33), in release 2.0 (r42), in release 2.1 (r44),
in release 2.2 (r46, and the same placement in r48) and in release 2.3
(r50).

.. list-table:: Pin to chain end, Manhattan distance
   :header-rows: 1
   :widths: 10 8 8 8 8 8 8 8 8 8 8 10

   * - chain
     - ``scan_in``, 1.5.1
     - ``scan_in``, 2.0
     - ``scan_in``, 2.1
     - ``scan_in``, 2.2
     - ``scan_in``, 2.3
     - ``scan_out``, 1.5.1
     - ``scan_out``, 2.0
     - ``scan_out``, 2.1
     - ``scan_out``, 2.2
     - ``scan_out``, 2.3
     - ECO buffers, 2.3
   * - 0
     - 370 um
     - 370 um
     - 370 um
     - 370 um
     - 370 um
     - 278 um
     - 265 um
     - 265 um
     - 306 um
     - 294 um
     - 0
   * - 1
     - 296 um
     - 274 um
     - 379 um
     - 89 um
     - 272 um
     - 243 um
     - 225 um
     - 233 um
     - 69 um
     - 202 um
     - 0
   * - 2
     - 257 um
     - 225 um
     - 216 um
     - 146 um
     - 194 um
     - 214 um
     - 204 um
     - 217 um
     - 82 um
     - 191 um
     - 0
   * - 3
     - 212 um
     - 177 um
     - 186 um
     - 71 um
     - 193 um
     - 247 um
     - 215 um
     - 233 um
     - 87 um
     - 238 um
     - 0
   * - 4
     - 237 um
     - 231 um
     - 221 um
     - 209 um
     - 217 um
     - 231 um
     - 227 um
     - 229 um
     - 89 um
     - 209 um
     - 0
   * - 5
     - 209 um
     - 204 um
     - 199 um
     - 80 um
     - 218 um
     - 224 um
     - 238 um
     - 229 um
     - 93 um
     - 247 um
     - 0
   * - 6
     - 332 um
     - 344 um
     - 359 um
     - 100 um
     - 321 um
     - 377 um
     - 384 um
     - 343 um
     - 129 um
     - 409 um
     - 0
   * - 7
     - 1,609 um
     - 37 um
     - 28 um
     - 42 um
     - 47 um
     - 1,673 um
     - 23 um
     - 29 um
     - 23 um
     - 40 um
     - 0

In release 2.3 every chain end but one lies within 400 um of its pin. The
last flop of chain 6 (``u_sramtest.bist_din[4]``) lies 409 um from
``scan_out[6]``, over the 400 um that the specification asks (run r50).
The ECO adds no buffer to a
scan port, and its only buffer on the scan group is the one that every
layout gives ``test_mode``. Chain 7's order is new in release 2.0, so the
chip's patterns for it, and for the other chains, whose order follows each
full-mask placement, must be made again.

A full load takes 1,403 shift cycles, 56.1 us at 25 MHz. The chains were
traced in the routed netlist by the project's scan check (``make
check-own``), which then shifts a pattern through every chain in a
gate-level simulation of that netlist. Each came out intact after exactly its length, with no SRAM enable
high during the shift. The 60 spare flops are on no chain.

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

Spare cells
-----------

The layout holds 60 groups of spare cells for a change of the metal layers
only (specification, Spare cells). Each group is named by its centre in
whole microns, ``spare_X_Y``, and each cell ``spare_X_Y_KIND_N``, so the
nearest spare of a kind to a point follows from the names. Every input of a
spare is tied low by a ``sg13g2_tielo`` of its group (nets
``spare_X_Y_tie_N``, at most eight loads each), outputs are open, and spare
flops are held in reset with their clocks low. The groups are fixed and
dont_touch and never move between layouts of this floorplan. Every register
lies within 198.5 um of a group (run r50, ``make check-spares-base``).

.. include:: spare_map.rst

The two groups nearest the APB pins, ``spare_1042_1612`` and
``spare_1200_1612``, hold six clock gates in all, six ``sg13g2_inv_4``,
twenty ``sg13g2_inv_2`` and twelve gates for enables beyond the standard
group (run r50).

A metal-only change takes these steps:

- Synthesize the changed RTL, and list the cells that the change adds to the
  delivered netlist by kind.
- Take the nearest free spare of each kind from the names, and move its pins
  from the tie nets to the new nets. A tie cell that is left with no load
  stays in place.
- Route the changed nets in an ECO on the delivered database that removes,
  adds and moves no cell: no removal or placement of fill and decaps, and no
  antenna repair by inserting diodes. A net that breaks an antenna rule takes
  one of its group's two ``sg13g2_antennanp``.
- Sign off with the frozen check's base layers kept, which holds every cell,
  fill and decap in place.

Release 1.4 was such a change (release notes, Release 1.4). It put
``u_apb``'s ``config_staged`` and ``config_current`` behind two spare clock
gates of release 1.3's layout and used ten spares. Release 2.0 has those
gates in its RTL, so all 60 groups of release 2.0 are unused, as are
those of releases 2.1, 2.2, 2.2.1 and 2.3 (runs r44, r46, r48 and r50). The scripts of such a change stay (``make eco-rtl`` with ``ECO_PATCH``, ``make
spare-map``, ``make check-masks``), and ``make check-masks-bad`` runs the
mask comparison on release 2.0's layout.

Hand-off views
--------------

``make views`` writes the views into ``build/venc/views/`` from the delivered
layout that ``make final`` left, the filled database (``6_final.odb``,
``.def``, ``.v`` and ``.gds`` of the flow variant ``fill``). It never starts
the flow, so a missing result fails it. Each
timing view and each mode's constraints are written in a session of their
own, because a session with both corners loaded gives the fast view the slow
corner's delays.

==========================  ===============================================================
file                        content and how it is made
==========================  ===============================================================
``venc.gds``                the flow's final GDS, with the cells and SRAMs merged in and
                            the metal fill on datatype 22
``venc.lef``                abstract from the routed database: every pin with its layer
                            and shapes, the supply pins on TopMetal1, obstructions over
                            the die on every used layer, opened around each signal pin
``venc.v``                  the flow's routed netlist
``venc.cdl``                netlist for chip LVS, written from the routed DEF: every cell
                            with devices, decaps and diodes included, with VDD and VSS
``venc_slow.spef``,         parasitics extracted from the routed DEF by OpenROAD with
``venc_fast.spef``          the platform's rules, capacitance scaled by 1.12 and 0.88
                            as in the sign-off parasitics, without the fill, which this
                            extraction leaves out
``venc_slow.lib``,          timing views of functional mode, one cell ``venc``, written
``venc_fast.lib``           from the SPEF of their corner and a copy of the functional
                            constraints at 130 MHz without the driver lines, since the
                            model would count the clock port's driver into every arc
``venc_func_117_5.sdc``,    each grade's and mode's constraints as the timer holds them
``venc_shift_117_5.sdc``,   on the routed block, with the port budgets tied to a register
``venc_func_130.sdc``,      near the mean clock arrival, for flat timing with the netlist
``venc_shift_130.sdc``      and SPEF
==========================  ===============================================================

The setup and hold arcs of the timing views already include the 5% on-chip
variation of the constraints, and the clock-to-output arcs do not. At the
chip, the block takes the chip's cell-delay derate like any cell and no check
derate. The views describe functional mode only. Shift mode is timed from the
netlist, the SPEF and the grade's shift constraints (``venc_shift_117_5.sdc``
or ``venc_shift_130.sdc``).

LVS netlist
~~~~~~~~~~~

Chip LVS compares ``venc`` as a whole, through ``venc.cdl``. We write it as
CDL rather than Verilog because LVS decks read a SPICE schematic, and the
kit gives its cells and SRAMs as CDL, whose port order the instance lines
follow. The chip's LVS includes the kit's ``sg13g2_stdcell.cdl`` and the two
SRAM netlists beside it.

The file contains one subcircuit ``venc`` with the 403 ports of the DEF,
VDD and VSS among them. It holds an instance of every cell of the routed DEF
whose subcircuit in the kit's netlists contains a device, directly or below
it as in the SRAMs. Names of instances, nets and ports are those of the
DEF, so the bus ports keep their square brackets (``pix_data[15]``).

- Every signal pin is on its DEF net, and a pin that the DEF leaves open
  (the spare cells' outputs) is on a net of its own.
- Every supply pin is on VDD or VSS as the DEF's special nets connect it,
  so the SRAMs' ``VDD!`` and ``VDDARRAY!`` are on VDD and ``VSS!`` on VSS.
- The fill cells are left out, since their subcircuits are empty. The kit
  has no tap or well cells.

.. list-table:: LVS netlist of release 2.3 (layout of run r50)
   :header-rows: 1
   :widths: 20 16 64

   * - kind
     - instances
     - cells
   * - logic
     - 56,655
     - every cell with input pins that is not a spare
   * - spares
     - 760
     - the logic cells of the spare groups
   * - ties
     - 825
     - ``sg13g2_tiehi`` and ``sg13g2_tielo``, 248 of them in the spare groups
   * - diodes
     - 123
     - ``sg13g2_antennanp``, two in each spare group and three from the
       router's antenna repair
   * - decaps
     - 112,634
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4``
   * - macros
     - 8
     - the SRAMs
   * - left out
     - 20,815
     - ``sg13g2_fill_1`` and ``sg13g2_fill_2``

The 171,005 instances connect 209,356 signal pins (760 of them open) and
342,018 supply pins, and the views check passes on them (run r50).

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
- The LVS netlist must hold every cell of the DEF that has devices exactly
  once, with the DEF's master, and no other instance. Each signal pin must
  be on the net that the DEF gives it (a net that reaches a port under the
  port's name) or, where the DEF leaves it open, on a net of its own, and
  each supply pin on the special net that connects it. Which cells have
  devices, and each cell's port order, come from the kit's CDL. No two names
  may differ only by case or by an escaping backslash, because SPICE readers
  ignore case and KLayout drops the backslash.
- No fill shape of the GDS (datatype 22) may lie in a signal pin's opening.

The check runs for one grade (``GRADE=117_5`` or ``GRADE=130``) and needs
the sign-off output of the same layout at that grade, in
``build/signoff/venc-release/`` or ``build/signoff/venc_130-release/``. It
fails if that run judged another DEF. Each table of the comparison is left in
``build/venc/views-check-GRADE/``.
``make check-views-bad`` builds nine bad views in a scratch folder (a LEF
pin moved by 10 um, a pin plan table with one pin a track away, the abstract
before its obstructions were opened, a Liberty port removed, a Liberty arc
100 ps late, a ``clk`` pin of 0.126 pF in the slow Liberty, a decap dropped
from the LVS netlist, a cell's VSS pin on VDD in it, and a fill shape in a
pin opening of the GDS) and passes only when the check names each fault. On
r50's views it named all nine.

.. list-table:: Views check on run r50, worst difference of view from sign-off, at both grades
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - slow setup, hold
     - fast setup, hold
     - run
   * - ``apb_*``
     - -9.4, -8.3 ps
     - -6.2, -5.3 ps
     - r50
   * - ``msk_*``
     - -1.2, +0.6 ps
     - -0.9, -0.5 ps
     - r50
   * - ``out_*``
     - -1.9, +1.1 ps
     - -1.2, +0.7 ps
     - r50
   * - ``pix_*``
     - +1.2, -0.7 ps
     - -0.6, -0.7 ps
     - r50
   * - ``scan_*``
     - -9.3, -8.1 ps
     - -6.0, -5.3 ps
     - r50
   * - ``tst_*``
     - -1.6, +0.8 ps
     - -1.0, -0.7 ps
     - r50

A negative difference means that the view gives less slack than sign-off.
The views check passes on r50 at both grades, and both give the same worst differences. The LEF holds
the 403 pins of the DEF, its 401 signal pins stand at pin plan 2.0 with no
obstruction over them, none of the 705,432 fill shapes lies in a pin
opening, and every port of both timing views agrees with sign-off within
9.4 ps at the slow corner (``apb_prdata[20]``) and 6.2 ps at the fast one
(``apb_prdata[9]``). In the slow view no input presents more than
0.008 pF (``msk_data[21]``, 0.0071 pF) but ``scan_en`` (0.018 pF) and
``test_mode`` (0.010 pF), which feed buffer trees, and the clocks. ``clk``
presents 0.0098 pF, the input of its buffer beside the pin (Clocks), and
``make check-views`` holds it to 0.03 pF in both views. ``apb_pclk``
presents 0.064 pF, and its pin drives a clock gate and the first buffer of
its tree (Pins).

On the flow's layout of r14 the slow view had missed the 50 ps limit at
``scan_in[7]`` (55 ps for setup, 51 ps for hold), because that input's buffer
stood 1.47 mm from its pin and the view lumps the wire on the pin
(``runs/r17_eco_views.rst``). For that reason every scan port's buffer stands beside its pin: since
release 1.3 the scan stitching places it there, so the ECO moves none.

Power figures
-------------

``make power-figures`` gives the power of the three bench runs on the routed
netlist, with the parasitics of the routed layout, at the typical corner
(1.20 V, 25 C) and the clock of the grade (``GRADE=117_5`` or ``GRADE=130``).
The figures below were made on the delivered layout of run r50 (release
2.3, with the fill in the flow's extraction) at both grades. They change
with every layout and must be taken again from the layout that is handed
off. The standard cells include the decaps' leakage (0.087 mW) and the
spares'.

.. list-table:: Power of run r50
   :header-rows: 1
   :widths: 12 16 12 12 16 12 12

   * - run
     - window, 117.5 MHz
     - standard cells
     - SRAMs, estimate
     - window, 130 MHz
     - standard cells
     - SRAMs, estimate
   * - idle
     - 331.5 to 501.7 us
     - 0.765 mW
     - 0.003 mW
     - 299.7 to 453.5 us
     - 0.823 mW
     - 0.003 mW
   * - 720p30
     - 1.9 to 742.6 us
     - 7.739 mW
     - 1.810 mW
     - 1.9 to 742.6 us
     - 8.077 mW
     - 1.817 mW
   * - full load
     - 1.9 to 524.7 us
     - 13.865 mW
     - 4.729 mW
     - 1.9 to 474.3 us
     - 15.320 mW
     - 5.233 mW

Idle standard-cell power is 5.5% of full load at 117.5 MHz and 5.4% at
130 MHz, and 720p30 power 55.8% and 52.7%, against the specification's
limits of 15% and 70%. Idle stays under the project's target of 0.822 mW
at 117.5 MHz, by 0.057 mW, and misses it at 130 MHz by 0.001 mW. At both
grades 720p30 stays under 11.640 mW and full load under 16.47 mW. The SRAM
figures are estimates.
The kit's SRAM Liberty gives one scalar energy per clock edge for each state
of the enables, independent of slew and load, and the layout holds the SRAMs
as abstracts. Each macro clock is gated with its enable, so every clock edge
is counted as one access and split into reads and writes by the time the read
and write enables are high. The timing tool's own SRAM figure treats the
enables as independent of the clock and gives less than a tenth of this
(at full load in r50, 0.391 mW at 117.5 MHz and 0.432 mW at 130 MHz).

Open items
----------

- The LVS netlist is held to the routed DEF, but no LVS run has compared it
  with the block's GDS.
- The constraint files name the slow library in their driver lines and
  reference registers inside the block, so they serve flat timing of the
  netlist, not a chip-level SDC.
- No timing view is written for shift mode or for the typical corner.
- DRC and LVS take the SRAMs as the kit's black boxes. The density figures
  count the SRAMs' shapes as the merged GDS holds them, and TM2.c is left to
  the chip (Density and fill).
- Release 2.3 is a full-mask revision, so a chip takes every mask of
  release 2.3. No mask of an earlier release carries over. Its netlist is
  synthesized anew from the changed RTL and placed anew, and every chain's
  order follows the new placement, so scan patterns must be made again for
  release 2.3's netlist.
- The configuration copies' gates are in the RTL, so release 2.3 uses no
  spare cell, and all 60 groups are free for a later metal-only change. The
  metal-only change stage has not run on release 2.2.1's or release 2.3's
  layout. Its edit script still holds release 1.4's edits, and a later
  change must bring its own.
- Idle standard-cell power at 130 MHz is 0.823 mW, 0.001 mW over the
  project's target of 0.822 mW (Power figures).
- No 720p60 link case has run (Frame rates).
