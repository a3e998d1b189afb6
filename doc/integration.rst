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
of run r52 (release 2.4), the release run from a clean checkout of commit
44996a7. Release 2.4 keeps release 2.3's outline, pins, modes and grades. Its
rate controller prices the lines that the activity measure does not see at
the costliest class on the predictive path and takes its feedback from the
level and tag of each stripe's header (specification, Rate controller). The
flow is release 2.3's but for the scan stitching, which sets the flops
nearest each domain's pins aside as the chains' ends. It is again a
full-mask revision: the netlist is synthesized and placed anew, so a chip
takes all masks of release 2.4 and none of an earlier release. Sign-off of
r52 gave SIGNOFF PASS at both grades, with +0.542 ns of setup at 7.69 ns,
+1.362 ns at 8.51 ns (slow corner) and +0.122 ns of hold (fast corner) in
functional mode, and every project check passed at both grades. The runs
with the release bars (``make signoff-release``) gave SIGNOFF PASS at both
grades (31 checks each).
When the layout is redone, the tables marked with a run are the ones to
replace.

Outline and layers
------------------

==========================  ================================================  =====
item                        value                                             run
==========================  ================================================  =====
die                         2241.12 x 1723.68 um, origin at the lower left    r52
core                        2220.96 x 1701.00 um, at least 10 um inside       r52
signal routing              Metal2 to TopMetal1                               r52
signal pins                 Metal3 (west, east) and Metal4 (north, south)     r52
supply pins                 TopMetal1                                         r52
obstructions in the LEF     Metal1 to TopMetal1 over the die, open at pins    r52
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
block draws passes and TM2.c fails on release 2.4's GDS at both grades
(r53), since that run can only judge the block alone. The chip must
therefore:

- meet TM2.c over the whole die with its own TopMetal2,
- add no fill inside the block's outline on Metal1 to TopMetal1,
- keep its own fill on those layers at the kit's fill spacing from the
  block's outline, which the block's 0.5 um (TopMetal1 3.05 um) edge
  clearance allows for.

The block's timing is extracted with nothing above TopMetal1. A chip layer of
TopMetal2 over the block adds about 25% to the capacitance of the block's
TopMetal1 wires (138 mm in all in r52, the
``clk`` trunk to the root gate bank among them). ``make fill-bound``
extracts the layout with a grounded TopMetal2 sheet over the whole die and
all fill grounded (specification, Metal fill). In r52 at 130 MHz the latest
``clk`` arrival then rises from 2.108 to 2.148 ns with the flow's rules, the
insertion bound from sign-off's extraction is 2.249 ns (limit 2.7 ns), and
the least bounds are 0.463 ns of setup (slow corner) and 0.094 ns of hold
(fast corner). The
parasitics of the views leave the fill out, as sign-off's extraction does.
The flow's own extraction, which the insertion check and the power figures
read, counts it as floating metal.

.. list-table:: Density of the delivered layout, run r52
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - layer
     - drawn
     - with fill
     - least window
     - limits, global and per 800 um window
   * - Activ
     - 38.02%
     - no fill
     - 36.65%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 24.99%
     - no fill
     - 22.36%
     - at least 15%
   * - Metal1
     - 39.74%
     - no fill
     - 38.85%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 15.73%
     - 37.59%
     - 28.30%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 18.59%
     - 38.51%
     - 29.23%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 20.56%
     - 37.88%
     - 27.96%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 9.62%
     - 46.52%
     - 30.33%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 16.52%
     - 33.47%
     - 26.64%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%, the chip's
     - 0%
     - 25 to 70%

The figures come from ``scripts/density_figures.py`` on the delivered GDS
(r52), with the SRAMs' own shapes counted and 800 um windows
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
``apb_pclk``, whose pin drives a clock gate about 97 um away and the first
buffer of its tree about 368 um away (run r52, pin to cell origin).
``clk`` drives its own buffer beside the pin (run r52, Clocks).
The scan chains end near their pins (see Test), 47 to 250 um away in r52.
Where the ECO adds a buffer to an input that had none, the port's diodes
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

.. list-table:: Supply pins of run r52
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

.. list-table:: Decaps of run r52
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - ``sg13g2_decap_8``
     - 103,873 cells, 35.5 fF each at the typical corner
   * - ``sg13g2_decap_4``
     - 8,226 cells, 17.9 fF each
   * - area
     - 1.379 mm2, 37% of the core
   * - capacitance between VDD and VSS
     - 3.83 nF typical, 3.65 nF slow, 3.98 nF fast
   * - leakage
     - 0.087 mW at the typical corner, counted in every power figure
   * - fill cells left
     - 11,583 ``sg13g2_fill_1`` and 9,618 ``sg13g2_fill_2``, in gaps of one to three sites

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
static IR drop, VDD, 130 MHz           0.135% (1.62 mV), in the root gate bank      r52
static IR drop, VSS, 130 MHz           0.080% (0.96 mV), in the root gate bank      r52
static IR drop, VDD, 117.5 MHz         0.122% (1.46 mV), in the root gate bank      r52
static IR drop, VSS, 117.5 MHz         0.072% (0.87 mV), in the root gate bank      r52
limit, block's share                   3% per rail
=====================================  ===========================================  =====

The drop is that of each grade's sign-off run, on a 1.20 V supply with the
19.3 mW (130 MHz) and 17.5 mW (117.5 MHz) that sign-off's power check gives
for the bench workload at the typical corner. The worst point on VDD is the
root gate driver ``u_root_huffman_driver`` and on VSS ``u_root_ratebuf_driver``,
at both grades.

Clocks
------

``clk`` enters on the south edge at x 1120.80 um, the x of the bank of 20
root clock gates at the centre of the spine, around (1120.6, 861.8) um between
rows B and C. A buffer on the first row beside the pin (its origin about 17 um
from the pin) takes ``clk`` and drives the trunk. The flow puts in a
``sg13g2_buf_16``, and trunk sizing then makes it as small as the trunk
allows, an ``sg13g2_buf_8`` in r52. The trunk runs north up the spine
between the west and east SRAMs, partly on TopMetal1, to an inverter in the
bank that feeds the trunk buffers around it. The pin therefore presents that
buffer's input and a short wire, 0.0100 pF in the slow view, at most
0.03 pF by the views check, and the trunk's delay does not depend on the
chip's clock driver. Release 2.0 presented the wire itself (0.126 pF,
against 0.025 pF in release 1.5.1).
After the tree is built, the trunk buffers with free-clock flops alone
below them are taken out where those flops then take their clock no
earlier than the earliest register behind the root gates (9 buffers in
r52, 4 in r50), and each trunk buffer of ``clk`` and ``apb_pclk``, the pin's
included, is made as small as its load allows while no trunk sink arrives
more than 80 ps later or 30 ps earlier than in the tree as built, because
the trunks switch in every cycle.
Each root gate drives its unit's subtree through a strong buffer beside it.
Below the root gates the tree reaches 646 leaf gates (run r52). Each leaf gate is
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

.. list-table:: Clock figures of run r52, at both grades
   :header-rows: 1
   :widths: 44 14 14 28

   * - figure
     - slow
     - fast
     - source
   * - ``clk`` mean arrival at the port registers
     - 1.915 ns
     - 0.799 ns
     - sign-off, r52
   * - ``apb_pclk`` mean arrival at the port registers
     - 0.502 ns
     - 0.210 ns
     - sign-off, r52
   * - ``clk`` port skew, largest distance from the mean
     - 0.141 ns (``intake_on``)
     - 0.101 ns (``intake_on``)
     - sign-off, r52
   * - ``apb_pclk`` port skew, largest distance from the mean
     - 0.046 ns
     - 0.013 ns
     - sign-off, r52
   * - ``clk`` latest arrival, SRAM clock pins included
     - 2.109 ns
     -
     - insertion check, r52
   * - ``apb_pclk`` latest arrival
     - 0.570 ns
     -
     - insertion check, r52
   * - ``clk`` clock tree path in the view, min and max
     - 1.405, 2.044 ns
     - 0.585, 0.858 ns
     - views of r52
   * - ``apb_pclk`` clock tree path in the view, min and max
     - 0.423, 0.494 ns
     - 0.182, 0.208 ns
     - views of r52

The ``clk`` port register with the least arrival is a free-clock flop, the
intake's root gate enable ``intake_on``, at every corner. From release 2.2.1
on, trunk sizing lets the free-clock flops take their clock as early as the
earliest register behind the root gates. The ``clk`` port skew at the slow
corner is 0.141 ns in r52 (0.154 ns in r50, 0.373 ns in r48).
Sign-off bounds it to 0.5 ns in the functional mode.

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. The
specification's limit on the insertion delay is 2.7 ns at the slow corner.
The insertion check takes the latest of the ``clk`` pins of flops and
SRAMs with the late derate, with the flow's extraction. Sign-off's own
extraction gives 2.170 ns (``make fill-bound``, r52). The 60 spare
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

.. list-table:: Worst port slack of run r52, functional mode, sign-off timing
   :header-rows: 1
   :widths: 16 26 26 26 6

   * - ports
     - setup, slow, 117.5 MHz
     - setup, slow, 130 MHz
     - hold, fast, both grades
     - run
   * - ``apb_*``
     - 22.869 ns (``apb_prdata[15]``)
     - 22.869 ns (``apb_prdata[15]``)
     - 0.143 ns (``apb_pwdata[5]``)
     - r52
   * - ``msk_*``
     - 2.132 ns (``msk_valid``)
     - 1.312 ns (``msk_valid``)
     - 0.149 ns (``msk_data[5]``)
     - r52
   * - ``out_*``
     - 2.621 ns (``out_ready``)
     - 1.801 ns (``out_ready``)
     - 0.199 ns (``out_ready``)
     - r52
   * - ``pix_*``
     - 2.475 ns (``pix_valid``)
     - 1.655 ns (``pix_valid``)
     - 0.198 ns (``pix_data[10]``)
     - r52
   * - ``scan_*``
     - 2.977 ns (``scan_out[2]``)
     - 2.485 ns (``scan_out[2]``)
     - 0.167 ns (``scan_out[7]``)
     - r52
   * - ``tst_*``
     - 2.410 ns (``tst_en``)
     - 1.918 ns (``tst_en``)
     - 0.164 ns (``tst_din[4]``)
     - r52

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

.. list-table:: Scan chains of release 2.4, run r52
   :header-rows: 1
   :widths: 20 30 20 30

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 1,405 each in chains 0 and 1, 1,404 in chains 2 to 6
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 153
   * - all
     -
     -
     - 9,983

Chains 0 to 6 fan out from their scan pins at the east end of the south
edge, chain 7 from its pins on the north edge beside the APB group (pin plan
2.0). The flops of each domain nearest its pins are set aside as the chains'
ends, and each chain covers a sector of the rest around its pins, walking out
on one half of it and coming back on the other (specification, Scan chain
order). Each scan port meets its chain through a buffer beside its pin. The
table gives the distance from each pin to its chain's end flop (``make
check-scan-ends``, which fails above 400 um).

.. list-table:: Pin to chain end, Manhattan distance, run r52
   :header-rows: 1
   :widths: 25 25 25 25

   * - chain
     - ``scan_in``
     - ``scan_out``
     - ECO buffers
   * - 0
     - 183 um
     - 192 um
     - 0
   * - 1
     - 196 um
     - 222 um
     - 0
   * - 2
     - 198 um
     - 232 um
     - 0
   * - 3
     - 195 um
     - 211 um
     - 0
   * - 4
     - 223 um
     - 232 um
     - 0
   * - 5
     - 208 um
     - 228 um
     - 0
   * - 6
     - 221 um
     - 250 um
     - 0
   * - 7
     - 48 um
     - 47 um
     - 0

Every chain end lies within 250 um of its pin. The ECO adds no buffer to a
scan port, and its only buffer on the scan group is the one that every
layout gives ``test_mode``. Chain 7's order is new in release 2.0, so the
chip's patterns for it, and for the other chains, whose order follows each
full-mask placement, must be made again.

A full load takes 1,405 shift cycles, 56.2 us at 25 MHz. The chains were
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
lies within 198.5 um of a group (run r52, ``make check-spares-base``).

.. include:: spare_map.rst

The two groups nearest the APB pins, ``spare_1042_1612`` and
``spare_1200_1612``, hold six clock gates in all, six ``sg13g2_inv_4``,
twenty ``sg13g2_inv_2`` and twelve gates for enables beyond the standard
group (run r52).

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
those of releases 2.1 to 2.4 (runs r44, r46, r48, r50 and r52). The scripts of such a change stay (``make eco-rtl`` with ``ECO_PATCH``, ``make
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

.. list-table:: LVS netlist of release 2.4 (layout of run r52)
   :header-rows: 1
   :widths: 20 16 64

   * - kind
     - instances
     - cells
   * - logic
     - 57,480
     - every cell with input pins that is not a spare
   * - spares
     - 760
     - the logic cells of the spare groups
   * - ties
     - 824
     - ``sg13g2_tiehi`` and ``sg13g2_tielo``, 248 of them in the spare groups
   * - diodes
     - 120
     - ``sg13g2_antennanp``, two in each spare group
   * - decaps
     - 112,099
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4``
   * - macros
     - 8
     - the SRAMs
   * - left out
     - 21,201
     - ``sg13g2_fill_1`` and ``sg13g2_fill_2``

The 171,291 instances connect 210,969 signal pins (760 of them open) and
342,590 supply pins, and the views check passes on them
(run r52).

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
r52's views it named all nine.

.. list-table:: Views check on run r52, worst difference of view from sign-off, at both grades
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - slow setup, hold
     - fast setup, hold
     - run
   * - ``apb_*``
     - -8.8, -7.2 ps
     - -4.8, -4.0 ps
     - r52
   * - ``msk_*``
     - -0.4, -0.4 ps
     - -0.6, -0.4 ps
     - r52
   * - ``out_*``
     - -1.7, +0.9 ps
     - -1.2, +0.7 ps
     - r52
   * - ``pix_*``
     - +1.2, -1.1 ps
     - -0.6, -0.8 ps
     - r52
   * - ``scan_*``
     - -8.2, -7.1 ps
     - -4.5, -4.0 ps
     - r52
   * - ``tst_*``
     - -1.3, +0.7 ps
     - -1.0, -0.8 ps
     - r52

A negative difference means that the view gives less slack than sign-off.
The views check passes on r52 at both grades, and both give the same worst differences. The LEF holds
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
The figures below were made on the delivered layout of run r52 (release
2.4, with the fill in the flow's extraction) at both grades. They change
with every layout and must be taken again from the layout that is handed
off. The standard cells include the decaps' leakage (0.087 mW) and the
spares'.

.. list-table:: Power of run r52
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
     - 0.678 mW
     - 0.003 mW
     - 299.7 to 453.5 us
     - 0.728 mW
     - 0.003 mW
   * - 720p30
     - 1.9 to 742.6 us
     - 7.740 mW
     - 1.810 mW
     - 1.9 to 742.6 us
     - 8.080 mW
     - 1.817 mW
   * - full load
     - 1.9 to 524.7 us
     - 14.004 mW
     - 4.790 mW
     - 1.9 to 474.3 us
     - 15.474 mW
     - 5.301 mW

Idle standard-cell power is 4.8% of full load at 117.5 MHz and 4.7% at
130 MHz, and 720p30 power 55.3% and 52.2%, against the specification's
limits of 15% and 70%. Idle stays under the project's target of 0.822 mW
at both grades, by 0.144 mW at 117.5 MHz and 0.094 mW at 130 MHz. At both
grades 720p30 stays under 11.640 mW and full load under 16.47 mW. The SRAM
figures are estimates.
The kit's SRAM Liberty gives one scalar energy per clock edge for each state
of the enables, independent of slew and load, and the layout holds the SRAMs
as abstracts. Each macro clock is gated with its enable, so every clock edge
is counted as one access and split into reads and writes by the time the read
and write enables are high. The timing tool's own SRAM figure treats the
enables as independent of the clock and gives less than a tenth of this
(at full load in r52, 0.395 mW at 117.5 MHz and 0.437 mW at 130 MHz).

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
- Release 2.4 is a full-mask revision, so a chip takes every mask of
  release 2.4. No mask of an earlier release carries over. Its netlist is
  synthesized anew from the changed RTL and placed anew, and every chain's
  order follows the new placement, so scan patterns must be made again for
  release 2.4's netlist.
- The configuration copies' gates are in the RTL, so release 2.4 uses no
  spare cell, and all 60 groups are free for a later metal-only change. The
  metal-only change stage has not run on the layouts of releases 2.2.1 to
  2.4. Its edit script still holds release 1.4's edits, and a later
  change must bring its own.
- No 720p60 link case has run (Frame rates).
