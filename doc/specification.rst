Finlay-VENC specification
=========================

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter. It takes 1280x720 4:2:2 8-bit video and a tissue mask with one
bit per 16x8 macroblock (MB). Masked MBs are coded near-lossless in the style
of JPEG-LS (median prediction, context bias correction and Golomb-Rice codes,
error bound NEAR from 0 to 3). The other MBs are coded with an 8x8 integer DCT,
scaled standard quantization tables and the standard Huffman tables. Both
paths feed one bit stream that must fit a 250 Mb/s link.

The block is one hard macro, level ``venc`` with top module ``venc``, on IHP
SG13G2 with eight SRAMs and about 31,000 cells. One layout serves two speed
grades of the core clock, 117.5 MHz (8.51 ns) and 130 MHz (7.69 ns), and
sustains one sample per cycle, which is one pixel every two cycles. 720p50
loads it to 78% at 117.5 MHz and 71% at 130 MHz, and 720p60 loads the 130 MHz
grade to 85% (see Speed grades).

This document is the bit-exact definition of the output. The reference model
in ``model/`` implements it, and the testbench compares the RTL with the model
word for word. Ports and registers are in the interface description
(``doc/interface.rst``).

Video input
-----------

A frame is ``FRAME_STRIPES`` stripes of 8 lines of 1280 pixels.
``FRAME_STRIPES`` is a register (1 to 90, default 90), so that benches can run
short frames. Pixels arrive in raster order, one per transfer on the pixel
port, and ``pix_sof`` marks the first pixel of a frame.

=============  ==============================================
bits           content
=============  ==============================================
``[7:0]``      luma sample Y of the pixel
``[15:8]``     chroma sample, Cb on even columns, Cr on odd
=============  ==============================================

A stripe has 80 MBs. MB ``m`` covers luma columns ``16m`` to ``16m+15`` and
chroma columns ``8m`` to ``8m+7`` of each component, on the stripe's 8 lines.
Its four 8x8 blocks are Y0 (luma columns ``16m`` to ``16m+7``), Y1 (luma
columns ``16m+8`` to ``16m+15``), Cb and Cr.

Mask input
----------

The mask of a stripe is three 32-bit words on the mask port, in stripe order.
Bit ``b`` of word ``w`` is the mask bit of MB ``32w+b``. Bits 16 to 31 of the
third word are not used. ``msk_sof`` marks the first word of a frame's mask.
A mask bit of 1 selects predictive coding for that MB, and 0 selects transform
coding. Every MB goes to exactly one path.

The mask of frame ``n+1`` may be sent while the pixels of frame ``n`` are
still arriving, but each ``msk_sof`` must be transferred after the
``pix_sof`` of the previous frame and before the ``pix_sof`` of its own frame.
After a core reset the intake discards mask words until ``msk_sof``, and
discards pixels until a ``pix_sof`` that follows an accepted ``msk_sof``. This
pairs every frame with its own mask even when the reset falls between the two
start-of-frame marks.

Output stream
-------------

The stream is a sequence of bits sent most significant bit first. The first bit
of a frame is bit 31 of its first word on ``out_data``. ``out_eof`` is 1 on
the last word of every frame. Each stripe contributes, in order:

1. a stripe header of 128 bits;
2. the codes of MB 0 to MB 79, in MB order;
3. zero bits up to the next multiple of 64 bits.

Every stripe therefore starts on an even word, and a frame is an even number
of words.

Stripe header
~~~~~~~~~~~~~

==========  ============  =====================================================
word        bits          content
==========  ============  =====================================================
0           ``[31:24]``   ``8'hA5``
0           ``[23:17]``   stripe index within the frame
0           ``[16]``      1 on the last stripe of the frame
0           ``[15:14]``   NEAR of the stripe
0           ``[13:8]``    zero
0           ``[7:0]``     quantizer scale of the stripe
1, 2        ``[31:0]``    the stripe's first two mask words as received
3           ``[31:26]``   zero
3           ``[25:16]``   RBUF level F of the stripe's decision, in 64-bit
                          words (rate control section)
3           ``[15:0]``    bits 0 to 15 of the stripe's third mask word
==========  ============  =====================================================

MB codes
~~~~~~~~

A transform MB is coded as four blocks, Y0, Y1, Cb and Cr, each with its DC
difference and AC codes as in baseline sequential JPEG (ITU-T T.81, Annex F.1.2),
with the luma tables for Y0 and Y1 and the chroma tables for Cb and Cr. The
transform, quantizer and Huffman rules are in the sections below.

A predictive MB is coded as 256 Golomb-Rice codes, line by line. Within a line
the samples go in arrival order, ``Y[0] Cb[0] Y[1] Cr[0] Y[2] Cb[1] ...``:
luma sample ``p`` of the MB's line is followed by chroma sample ``p/2`` of Cb
for even ``p`` and of Cr for odd ``p``.

Stripe settings
---------------

Each stripe has a NEAR (0 to 3) and a quantizer scale (1 to 255), which
together form its stripe tag. The rate controller decides the tag of every
stripe at the stripe's first read from two inputs: the fill level of the rate
buffer at that moment, and an estimate of the stripe's own bits made from the
activity of its lines 0 to 6. On the predictive path it prices the lines that
the activity does not see at the costliest class, and it is scaled by a factor that the
rate buffer's levels at the earlier decisions of the frame give, so that cost
which the activity does not show is still counted. The rule is in the rate
control section. APB can force either value for every stripe.

The decision depends on when the stream port takes words, so the stream is
not a function of the video and the registers alone. The header of each
stripe carries its NEAR, its scale and the level used, and the rest of the
stripe follows from these bit-exactly. The reference model takes the three
values from the header, and the rule itself is checked separately against
the level in the header and those of the frame's earlier headers.

Both coding paths take the tag from the data of the stripe. A path switches to
the new NEAR or scale with the first sample of the stripe that enters it.
Statistics of the predictive path and DC predictors of the transform path
restart at every stripe.

.. include:: spec/linestore.rst
.. include:: spec/predictive.rst
.. include:: spec/transform.rst
.. include:: spec/output.rst
.. include:: spec/control.rst

Floorplan and RTL freeze
------------------------

The outline was sized from the synthesized netlist of the frozen RTL, where
893,519 um2 of cells with scan flops and 1,146,983 um2 of SRAMs filled 54% of
the core. It is fixed from then on, and the floorplan takes it from this
table instead of deriving it from the netlist. Cells added since the freeze
raise the utilization, not the die.

=====================  ==========================================
die                    2241.12 x 1723.68 um (3.863 mm2), 1.3 times as wide as tall
core                   (10.08, 11.34) to (2231.04, 1712.34) um, 2220.96 x 1701.00 um
utilization            55.09% at the floorplan, 59.38% after routing (run r50)
=====================  ==========================================

The SRAMs lie in four rows of two, flush with the west and east core
edges, with the logic in two bands between rows A and B and between rows C
and D, and a spine between the west and east macros. The rows, orientations
and pin edges are those of the plan, and ``doc/integration.rst`` gives the
supply and pins.

Pin plan
~~~~~~~~

Every signal pin has a fixed position that ``flow/pin_plan.tcl`` computes
from the die, the placed macros, the track grid and the port list. The
placed logic does not enter it, so the same ports give the same pins in every
layout. The table it writes, ``flow/pin_plan.csv``, is frozen from release
1.2 on. The floorplan check holds every placed layout to it, and the views
check holds the delivered LEF to it. Pin plan 2.0 (release 2.0) moves chain
7's two scan pins to the north edge and changes nothing else. A pin that
moves leaves its slot empty, and a group added later stands after the frozen
groups of its edge without entering their centring, so that no other pin
moves.

We place the pins of each interface as one or more groups on the edge that
the interface's data enters or leaves from. Each bus is in bit order, bit 0
at the lower coordinate (south on the west and east edges, west on the north
and south edges), and the handshake and frame pins follow their bus.

================  =====  =======  ======  =========================  ==================================
group             edge   layer    pitch   span of pin centres (um)   centred on
================  =====  =======  ======  =========================  ==================================
pixels (19)       west   Metal3   1.68    y 1273.02 to 1303.26       band 1, y 1288.04
stream (35)       east   Metal3   1.68    y 406.98 to 464.10         band 2, y 435.65
mask (35)         north  Metal4   1.92    x 1005.60 to 1070.88       spine, x 1120.56, with the APB
APB (83)          north  Metal4   1.92    x 1078.56 to 1236.00       spine, with the mask
scan APB (2)      north  Metal4   1.92    x 1243.68 to 1245.60       after the APB group (pin plan 2.0)
SRAM read (81)    south  Metal4   1.92    x 957.60 to 1111.20        placed from ``clk``
clock (2)         south  Metal4   1.92    x 1118.88 to 1120.80       root gate bank, x 1120.56
SRAM write (128)  south  Metal4   1.92    x 1128.48 to 1372.32       placed from ``clk``
scan (16)         south  Metal4   1.92    x 1380.00 to 1410.72       placed from ``clk``, one slot empty
================  =====  =======  ======  =========================  ==================================

The order along each edge is:

- west, south to north: ``pix_data[0]`` to ``[15]``, ``pix_sof``,
  ``pix_valid``, ``pix_ready``.
- east, south to north: ``out_data[0]`` to ``[31]``, ``out_eof``,
  ``out_valid``, ``out_ready``.
- north, west to east: ``msk_data[0]`` to ``[31]``, ``msk_sof``,
  ``msk_valid``, ``msk_ready``, then ``apb_pclk``, ``apb_presetn``,
  ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
  ``apb_pwdata``, ``apb_pready``, ``apb_pslverr``, ``apb_prdata``, then
  ``scan_in[7]``, ``scan_out[7]``.
- south, west to east: ``tst_dout``, ``tst_addr``, ``tst_sel``, ``tst_en``,
  ``tst_men``, ``tst_wen``, ``tst_ren``, then ``rst_n``, ``clk``, then
  ``tst_din``, ``tst_bm``, then ``test_mode``, ``scan_en``, ``scan_in[0]``
  to ``[6]``, the empty slot of ``scan_in[7]`` (x 1397.28), ``scan_out[0]``
  to ``[6]``.

The plan is derived as follows.

- Layers. Each edge takes the lowest routing layer above Metal2 in the
  direction that leaves it, Metal3 on the west and east edges and Metal4 on
  the north and south edges. Metal2 stays free for the pin access of cells
  and of chip-level buffers beside the edge, TopMetal1 carries the supply
  pins, and TopMetal2 is the chip's. Every pin is 0.20 um wide (the layer's
  minimum) and 0.72 um deep, and its centre lies on a track of its layer.
- Pitch. Pins stand four tracks apart, 1.92 um on Metal4 and 1.68 um on
  Metal3. That is twice the least pitch of two tracks, and it leaves three
  free tracks between neighbours, enough for a shield on the middle track
  with a free track on each side of it, or for the chip's router to jog
  each wire onto a wider pitch outside the block. Groups stand 16 tracks
  apart.
- Spans. The pixel pins face band 1, where the intake writes the line-store
  rows A and B, and the stream pins face band 2, where the packer and the
  rate buffer lie above the rate buffer's SRAM. Both groups are centred on
  their band. The mask and APB pins share the north edge of the spine,
  centred on it together, with the mask group to the west. ``clk`` stands at
  the x of the root gate bank, so that a straight trunk along the spine can
  reach the bank. The tree builder places the trunk's buffers itself, up to
  about 100 um off that line. The SRAM read data stands west of ``clk``,
  nearest the CTX macro in the south-west corner, whose read into the test
  unit is the block's longest register path. The SRAM write data stands east
  of it, and the scan pins at the east end, away from the bank, since the
  ECO's long wires from them to the chain ends would otherwise cross the
  bank's clock wiring (run r26). Chain 7 holds the ``apb_pclk`` flops, which
  lie under the APB pins, so its two pins stand on the north edge one group
  gap east of the APB group (pin plan 2.0).
- Room. Every span stays a macro halo (10 um) clear of the SRAMs on its
  edge, and ``flow/pin_plan.tcl`` stops with an error where a span would not
  fit. The spine is 652 um wide, 632 um inside the halos. The 227 south pins
  and the empty slot take 453 um of it, with 153 um free west of the span and 24 um east of it,
  so a bus on the south edge can grow by 12 pins before the plan must change.

Fill and decoupling
~~~~~~~~~~~~~~~~~~~

Every gap in the cell rows that a decap cell fits holds one, and fill cells
take only the gaps of one to three sites that no decap fits. The decaps are
placed after the last placement change (the late design repair after global
routing) and before detailed routing, with ``sg13g2_decap_8`` (7 sites) first
and ``sg13g2_decap_4`` (4 sites) in what is left, so that the router sees
their Metal1 and keeps its wires clear of it. Each round of antenna repair
after detailed routing, and the ECO, takes the decaps out, places its diodes
or cells, and puts the decaps back before the router runs again. A gap that
no change touched gets the same decaps as before.

The decaps carry no signal and no logic, so they are left out of the
netlists, like fill cells, and count in leakage power, which every power
figure includes.

In the delivered layout of release 2.3 (run r50) the rows hold 104,379
``sg13g2_decap_8`` and 8,255 ``sg13g2_decap_4``, 1.386 mm2 or 37% of the
core, and 20,815 fill cells of one and two sites. An AC analysis of the
kit's own cell netlist with its transistor models, each cell biased at the
corner's supply (``scripts/decap_capacitance.py``), gives 35.5 fF for a
``sg13g2_decap_8`` and 17.9 fF for a ``sg13g2_decap_4`` at the typical corner,
so the decaps add about 3.9 nF between VDD and VSS (3.7 nF slow, 4.0 nF
fast). That is the devices' gate capacitance alone, without the wells and
the rails. Their leakage is 0.087 mW at the typical corner.

The kit's DRC deck found no Metal1 violation with decaps placed after
routing either (run r32, on the layout of release 1.2), so the earlier claim
that they break Metal1 spacing does not stand. They are placed before
routing all the same, since only then does the router see them.

Metal fill
~~~~~~~~~~

The LEF obstructs Metal1 to TopMetal1 over the whole die, so the chip can
neither fill nor route inside the block, and the block must meet the kit's
density rules (layout rules, sections 5.6, 5.9 and 5.16 to 5.25) with its own
fill. The rules are judged on the merged GDS, in which the SRAMs' own shapes
count as drawn. The windows are 800 x 800 um at a step of 400 um, which gives
20 windows on this die once the kit's deck adds its edge windows.

*Figures before fill.* Run r36 ran sign-off's DRC with the density deck on
release 1.4's delivered layout.

=========  ============  =================  =============  ==========================
layer      global        global limits      windows        window limits
=========  ============  =================  =============  ==========================
Activ      38.13%        35 to 55%          all pass       25 to 65%
GatPoly    25.17%        at least 15%       no rule
Metal1     39.83%        35 to 60%          all pass       25 to 75%
Metal2     15.76%        35 to 60%          20 of 20 fail  25 to 75%
Metal3     18.39%        35 to 60%          20 of 20 fail  25 to 75%
Metal4     20.41%        35 to 60%          18 of 20 fail  25 to 75%
Metal5      9.38%        35 to 60%          20 of 20 fail  25 to 75%
TopMetal1  16.73%        25 to 70%          no rule
TopMetal2   0.00%        25 to 70%          no rule
=========  ============  =================  =============  ==========================

The SRAMs cover 1.146 mm2, 30% of the die. Their own layout is 38 to 48%
dense on Metal2 to Metal4 and empty on Metal5 and TopMetal1, so outside them
Metal2 to Metal4 are only 6 to 9% dense.

*What is filled.* Metal2 to Metal5 and TopMetal1 are filled. Activ, GatPoly
and Metal1 pass every rule and get no fill, so the base layers stay as
release 1.3 froze them. No maximum is exceeded on any layer, so no rule is
beyond the reach of fill. TopMetal2 is never drawn by the block, because it
belongs to the chip, and its global rule stays open for the chip to meet. We
aim for at least 40% on each filled metal layer globally and 30% in every
window, and 30% on TopMetal1, which leaves about five points over each
minimum and keeps well under the maxima.

*Fill shapes.* The fill is unconnected and is stored in the database as
fill, so the DEF and the GDS carry it (datatype 22). No wire, via, pin or
cell changes, and no via is added.

=================  ====================  ==============  ================  ==========
layers             shapes (um)           fill to fill    fill to others    rules
=================  ====================  ==============  ================  ==========
Metal2 to Metal5   5 x 2, 2 x 2, 1 x 1   0.60            0.50              MFil.a1,
                                                                           a2, b, c
TopMetal1          10 x 5                3.05            3.05              TM1Fil.a,
                                                                           a1, b, c
=================  ====================  ==============  ================  ==========

The long side of a shape follows the layer's routing direction. The spacings
lie above the kit's minima (0.42, 3.0) by at least one manufacturing grid
step. ``flow/fill_rules.json`` holds these figures. The fill keeps the same distance from the die edge as from any other
shape, so that a chip wire drawn at the edge still meets the rule.

*Keep-outs.* The fill stays out of these areas, and keeps its spacing from
them as from any shape:

- Each signal pin's opening in the LEF obstructions, on the pin's layer: the
  pin's shape from the die edge to its inner end, widened by the 0.21 um
  clearance beside it, since the chip's wire arrives there.
- The SRAMs on Metal1 to Metal4, over each footprint grown by 1 um. The SRAM
  draws its own metal there and its LEF obstructs those layers. Metal5 and
  TopMetal1 over the SRAMs are filled, since the SRAMs draw nothing there.
- The clock nets, as derived below.

*Clock spacing.* The spacing was set when insertion delay was 2.610 ns of
the 2.7 ns limit (run r35), so the clock wires could take little more
capacitance. Release 2.0 keeps it, with 2.077 ns of insertion. The extraction rules
give a 0.2 um wire on Metal4 over Metal3 a capacitance to ground of
0.0865 fF/um with a neighbour at 0.42 um, 0.0480 fF/um at 2.1 um and
0.0471 fF/um at 2.52 um, about its value alone. A plane above it on Metal5
raises 0.0471 to 0.0758 fF/um, and Metal2, Metal3 and Metal5 rise by 33 to
58% under a plane. Fill
at the signal spacing along a clock wire would therefore add up to 80% to its
wire capacitance, and fill over it 60%. The clock nets keep fill 2.1 um away
on their own layer, where the added capacitance is under 2%, and keep the
layers directly above and below free over the wire grown by 1 um on each
side. The rules have no coupling to shapes that lie beside and above a wire
(their diagonal tables are zero), so the 1 um cover halo is an assumption,
not a derived figure. The clock network is traced from the clock ports and
from every net marked clock through buffers, inverters and the clock pins of
gates: 5,266 nets in release 2.3 (run r50), 5,205 in release 2.1 and 6,080
in release 2.0, most of their wire
on Metal4 and Metal5, every one marked clock (``make check-clock-nets``). In release 1.5.1 seven of
them, the metal-only change's new clock nets, were marked signal.

*Timing with fill.* Sign-off's extraction reads the DEF and leaves the fill
out: its extraction of the filled layout equals that of the layout without
fill, net for net.
The flow's own extraction, which the project's insertion check reads,
counts the fill as floating metal. ``make fill-bound`` extracts the layout
with sign-off's rules without fill, with floating fill, with every fill
shape tied to VSS (more than floating fill can add) and with that and a
grounded TopMetal2 sheet over the die for the chip's layer. Fill only adds
capacitance, so hold can lose at most the rise of a capture clock's early
arrival, and setup at most the fall of the worst setup slack plus the rise of
the capture clock's late arrival. These are taken off sign-off's slack, at
the slow, typical and fast corners in both modes. Insertion is bounded by
the latest arrival with sign-off's own slow extraction plus the largest rise
of a late arrival. From release 2.0 on, the insertion bound must stay within
2.5 ns, the hold bound at least 0.05 ns and no setup bound negative in every
variant, at each grade.

==================================  ===========  ==========  ===========  ===========  ============
extraction                          insertion,   insertion   least setup  least setup  least hold
                                    its own      bound       bound,       bound,       bound
                                    (ns)         (ns)        117.5 MHz    130 MHz      (ns)
==================================  ===========  ==========  ===========  ===========  ============
no fill (sign-off)                  2.123        2.199       1.334        0.514        0.122
floating fill (the flow's)          2.125        2.202       1.331        0.511        0.121
grounded fill                       2.132        2.216       1.317        0.497        0.116
grounded fill, TopMetal2 sheet      2.172        2.275       1.258        0.438        0.094
==================================  ===========  ==========  ===========  ===========  ============

These are the figures of release 2.3 (run r50). The least hold bound is
that of the fast corner in the functional mode, and the same at both grades,
and the least setup bound that of the slow corner in the functional mode.
Release 2.2.1 gave an insertion bound of 2.276 ns, a least setup bound of
0.100 ns at 130 MHz and a least hold bound of 0.090 ns under the sheet
(r48). Release 2.2 gave 2.286 ns and a least setup bound of 0.081 ns at
130 MHz (r46), release 2.1 2.128 ns and a least
hold bound of 0.089 ns (r44), release 2.0 2.173 ns and 0.084 ns (r42), and
release 1.5.1's layout 2.778 ns and 0.037 ns, which fails release 2.0's aims
(r41).

*Result.* Release 2.3 gives 37.41, 38.29 and 38.04% on Metal2 to Metal4,
46.61% on Metal5 and 33.59% on TopMetal1 (r50). Release 2.2.1 gave 38.03 to
38.91% on Metal2 to Metal4 (r48). In the density runs of the sign-off
command on release 2.3's GDS every density rule of the kit passes but TM2.c
(r50). The 40% aim is missed on Metal2 to Metal4 by 1.7 to 2.6 points. The clock
keep-outs are what limits it: a fill of release 2.0's layout without them
reaches about 40.3, 40.4 and 40.7% (r41). The aim was set before the clock
keep-outs were measured, and the kit's minima hold with 2.4 points or more.

Spare cells
~~~~~~~~~~~

The layout holds groups of unused cells, so that a functional fix after the
base layers are frozen can be made by a change of the metal layers only.

*Kinds.* Every group holds one of each of the following cells and two
antenna diodes. The inverters are also the clock tree's own kinds, and the
flop and the clock gate are those that the design uses.

=====================  =======================================
cell                   use
=====================  =======================================
``sg13g2_inv_1``       inverter, clock inverter
``sg13g2_inv_4``       inverter, clock inverter
``sg13g2_buf_1``       buffer
``sg13g2_buf_4``       buffer
``sg13g2_nand2_1``     NAND2
``sg13g2_nor2_1``      NOR2
``sg13g2_a21oi_1``     AND-OR-invert
``sg13g2_o21ai_1``     OR-AND-invert
``sg13g2_xor2_1``      XOR2
``sg13g2_mux2_1``      2:1 mux
``sg13g2_sdfrbpq_1``   scan flop with reset
``sg13g2_slgcp_1``     clock gate with test enable
``sg13g2_antennanp``   antenna diode (two)
=====================  =======================================

The diodes are there because a metal-only change must not insert a cell.
A rewired net that breaks an antenna rule takes a diode of its group instead.

The two groups nearest the centre of the APB pins also hold two
``sg13g2_slgcp_1``, two ``sg13g2_inv_4``, ten ``sg13g2_inv_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1`` and one
``sg13g2_o21ai_1`` each. That is what gating ``u_apb``'s ``config_current``
and ``config_staged`` (134 flops on ``clk``, behind the APB root gate alone)
needs. Three of the two groups' six clock gates take the 134 flops, at most
64 clock pins each as the leaf gate rule allows. Under each of them an
``sg13g2_inv_4`` drives up to seven ``sg13g2_inv_2``, and the twenty
``sg13g2_inv_2`` at the fanout limit of eight reach 160 clock pins. The
enable logic has six gates, enough to form each register's load enable from
the synchronized acknowledge and the APB write decode.

The metal-only change of release 1.4 (release notes, Release 1.4) used none
of these. The APB groups lie 60 to 250 um north of the copies' registers, and
leaves built from their inverters broke the clock slew limit, so the change
kept the subtree's own leaves and took its gates, inverters and NAND gates
from the two standard groups nearest the distribution buffers
(``spare_1244_1431`` and ``spare_1358_1612``). The APB groups' extra cells are
left for a change near the APB pins, such as gating the APB registers on
``apb_pclk``. After the change the nearest free clock gate to the copies lies
in ``spare_1491_1431``, 216 um from their centre, against 106 um before.

*Number.* 60 groups of 12 cells and the 40 more cells of the two APB groups
make 760 spare logic cells, 1.9% of the 39,115 logic cells of release
2.3's synthesized netlist (run r50). The groups also hold 120 diodes and
248 tie cells (four in each group, eight in the APB groups). A reach of 200 um from every
register needs this many groups of this size, so about 1.5% and 200 um
can't both hold.

*Placement.* ``flow/spare_plan.tcl`` derives the group centres from the
core, the macros and the frozen pin plan, by query, never from the placed
logic. The logic regions are the two bands between the macro rows, the
south, middle and north pieces of the spine, and the strip above the CTX
macro, which is lower than the RBUF macro beside it, each inside the macro
halo.

- A region at least 320 um tall gets two lines of groups 80 um inside its
  long edges. Its width divided by 225 um, rounded, gives N and the pitch.
  The lower line has N groups at the middles of the pitches, and the upper
  line N + 1 groups at their ends, the outer two moved in by half a group's
  width. The bands get 10 and 11 groups (pitch 222.1 um), the middle spine 3
  and 4.
- A lower region gets one line along its middle, with a pitch at most
  2 (200 um - half its height), so that its corners lie within 200 um of a
  group: 4 groups in the south and in the north spine, 3 above the CTX
  macro.

In a band a point lies at most 80 + 111 = 191 um from a group at the band's
edge, and 143 + 56 = 199 um at its centre line, so every register lies
within 200 um of a group. With the pitch of 246.8 um of releases 1.3 to 1.5.1
a band's centre line lay 205 um from the nearest group (run r35). On release
2.3's placement the farthest register lies 198.5 um from a group (run r50),
as on release 2.0's. The
floorplan check counts every register farther than 200 um and fails one more
than 220 um from every group.

``flow/spares.tcl`` places each group as a block of rows of at most 32 um of
cells (two rows, four in the APB groups) centred on its point, shifted by
sites until it lies clear of the capture registers and the root gate bank.
The cells are fixed (FIXED in the DEF) before global placement, and every
layout of this floorplan gets the same groups in the same places.

*Connection.* Every input of a spare cell, clock pins included, is tied low
by a ``sg13g2_tielo`` of its own group, each tie driving at most eight
inputs (the Liberty fanout limit). A spare flop is held in reset with its
clock low, and a spare clock gate has its clock, enable and test enable low,
so neither ever toggles. Outputs are left open. The spares are outside the
scan chains, the leaf gate grouping and the tree. They and their tie nets are
dont_touch, and the ECO, which lifts the mark from every other cell for its
edits, leaves theirs in place, so repair, the tree builder and the ECO leave
them as they are.

*Names.* A group is named ``spare_X_Y``, with X and Y the group's centre in
whole microns (four digits), and a cell ``spare_X_Y_KIND_N``, with KIND the
cell name without ``sg13g2_`` and N its count in the group from 0 (for
example ``spare_1121_1612_nand2_1_0``). Tie cells are ``spare_X_Y_tielo_N``
and drive the nets ``spare_X_Y_tie_N``. The nearest spare of a kind to any
point therefore follows from the names alone, by the Manhattan distance to
X and Y.

*Counting.* A spare flop holds no state of the design, and its clock is
tied, so the gating and scan checks leave the spare flops out of their
counts of the design's flops, report them on a line of their own, and fail
if one has an input that no tie cell drives or sits on a chain. The clock
power classes count the spares with the data logic, since they only leak.

*Use.* A metal-only change writes a tab-separated list of the spares that it
used, with one row for each signal pin giving the instance, master, pin and
the net that the pin was moved to. The floorplan check reads the list named
by ``VENC_SPARES_USED`` and holds each listed spare to its master and place,
and each of its pins to exactly the listed net, which must not be a tie net.
The other spares must stay tied and open as above, and a tie may be left
with fewer loads or none. A missing or empty list fails the check, as does a
row that names no spare or the wrong master or pin.

Scan chain order
~~~~~~~~~~~~~~~~

The chains fan out from their scan pins, so that every chain starts and ends
near them. Chains 0 to 6 hold the ``clk`` flops and have their pins at the
east end of the south edge. Chain 7 holds the ``apb_pclk`` flops (``u_apb``'s
APB side, 153 flops) and has its pins on the north edge beside the APB group
(pin plan 2.0). After global placement each domain's scan flops are sorted
by their angle around the centre of its own chains' pins. The 2N flops of
the domain nearest that centre, for its N chains, are set aside as the
chains' ends and taken in pairs in order of angle. The rest is cut into
sectors of equal count, seven on ``clk`` and one on ``apb_pclk``. A chain
starts at the first flop of its pair, walks out on one half of its sector,
in arcs 20 um deep that run alternately across the half, comes back the same
way on the other half and ends at the second flop of its pair. A sector that
points into the die can have no flop near the pins, and the pairs keep its
chain's ends near them all the same. The first sectors take one flop more
where the count does not divide, so the chains on ``clk`` differ in length
by at most one flop. A chain must not end on a synchronizer's first stage,
so where one would, the nearest flop before it that is not a first stage
moves to the end. Each scan port meets its chain through a buffer of its
own, which the stitching places beside the pin.

Every chain's first and last flops must lie within 400 um of their pins,
with no ECO buffer on a scan port. ``make check-scan-ends``, one of the
project checks, holds the distance.

The RTL is frozen as of the commit that gave every line-store bank its own
write-data register. A later RTL change needs a reason from a report, a
review or a failing test, and its commit message names it.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

``u_apb.u_core``'s ``config_staged`` and ``config_current`` (67 flops each,
on ``clk``) take their clock through gates of their own. Each copy has a
``venc_clock_gate`` on ``unit_clk``, enabled by ``capture`` for the staged
copy and by ``commit`` for the current one, with ``scan_en`` as its test
enable. Like every other gate it is held open while ``joint_rst_n`` is low,
so the asynchronous reset to ``CONFIG_RESET`` and the first edges after it
reach the copies. The copies load in the cycle that their gate opened, and
see no clock edge otherwise. The leaf gate grouping after global placement
copies each of these gates by location, like every gate of an enable, so each
copy is driven by two gates of at most 64 flops. The data are captured when the synchronized
request arrives and committed three cycles later if the request is still
there, so an APB reset that drops the request never lets a disturbed capture
reach the outputs. The handshake, the confirm counter and the synchronizers
do not change.

Release 1.4 made this change in the metal layers of release 1.3's layout,
with spare cells, and left the old hold multiplexers in place without load.
Release 2.0 has it in ``rtl/`` and builds the layout from it, so neither the
multiplexers nor the metal-only change's extra clock branches remain. The
release notes keep the metal-only change as history, and the spare cells and
the change's scripts stay for a later change.


Internal interfaces
-------------------

These interfaces connect the units inside ``venc``. Their types are in
``rtl/venc_pkg.sv``. Every unit runs on its own gated copy of ``clk`` (see
Clock gating and idle) and on the synchronized core reset.

Lock step
~~~~~~~~~

``advance`` is the inverted output of one register, the hold. The hold is
raised by the rate buffer's almost-full level, by the code FIFO's high level
and by the SRAM test entry, and it is loaded only in the last cycle of a slot
(phase 7), so ``advance`` changes only between slots. While ``advance`` is 0
the read side of the line store (sequencer, both read streams and their
captures) and every stage of both coding paths up to the code FIFO keep
their values. The slot phase counter, the line-store writer and the intake
keep running, so the input goes on into the line of read-ahead that the reads hold
over the writer. The code FIFO, the packer and the rate buffer keep running.
No ready signal passes combinationally through a unit.

A hold of whole slots moves every read by a multiple of 8 cycles, so each read
keeps its phase and never meets the writer's phase in a bank.

Slots and schedule
~~~~~~~~~~~~~~~~~~

The line store works in slots of 8 cycles. The sequencer schedules whole
MBs, 32 consecutive slots each, in MB order, in slots with ``advance`` at 1.
When the next MB's data or mask is not yet in the line store, when the read
would run more than one line ahead of the writer, or when the stripe's
decision is not ready, the sequencer inserts one empty slot and tries again.
At 7 transform lanes transform MBs are given 37 and 36 slots in turn, the
extra ones empty, so that the transform never holds the schedule. The
transform stream reads one word per slot of a transform MB. The predictive stream replays the same
schedule delayed by ``PRED_LAG`` cycles and reads one word per slot of a
predictive MB.

With ``PRED_LAG`` equal to the transform path's latency minus the predictive
path's, every MB's codes leave its path at its scheduled time plus the same
latency. Codes of both paths therefore reach the code FIFO in MB order, and
never two in one cycle.

Path timing
~~~~~~~~~~~

==================  =========================================================
stream              timing
==================  =========================================================
transform words     word ``w`` of an MB (block ``w/8``, line ``w%8``) in
                    advance cycle ``S + 8w``, where ``S`` is the MB's start
predictive words    word ``w`` of an MB (line ``w/4``, block ``w%4``) in
                    advance cycle ``S + PRED_LAG + 8w``
transform entries   the entry of zigzag index ``z`` of block ``b`` in advance
                    cycle ``S + LAT_TRANSFORM + Pb + z``, or none, with the
                    transform's block period ``P`` (64, or 72 at 7 lanes)
predictive entries  the entry of sample ``s`` (0 to 255) in advance cycle
                    ``S + PRED_LAG + LAT_PREDICT + s``
==================  =========================================================

``LAT_TRANSFORM`` and ``LAT_PREDICT`` are constants of the two paths, counted
from the cycle in which the first word is presented to the cycle in which the
entry is presented to the code FIFO. ``PRED_LAG`` is their difference.

Clock gating and idle
---------------------

The clock is gated at two levels. A bank of root gates at the clock entry
gives each unit and each SRAM its own copy of ``clk``, and the leaf gates that
synthesis infers from register load enables sit below them. Every gate has its
test enable on ``scan_en``, so scan shift reaches every flop. The root gates,
the SRAM wrappers' gates and the configuration copies' gates are
``venc_clock_gate`` instances in the RTL.

Leaf gates are made in two steps. Synthesis, with a weight on power, puts all
registers of one enable behind one gate, and also gates bits that are only set
and cleared, and the upper bits of counters on the carry. After global
placement the layout gives each enable one leaf gate for each group of its
flops, at most 64 clock pins within a half perimeter of 400 um at global
placement, at the group's centre. Detailed placement may widen a group a
little (410 um at most in r21). All gates of one enable are copies with the
same clock, enable and test enable, and the gate of an SRAM wrapper is never
split, so every SRAM keeps its own gate. The clock below a root gate, which switches in every cycle in
which that gate is open, thus reaches a few hundred leaf gates instead of one
for every four or five flops, and the tree behind each leaf gate switches only
while its enable is up. The limits of a group keep the tree behind a gate
shallow enough for the insertion limit of 2.7 ns at the slow corner.

The tree builder balances every branch against the latest one, so the
insertion delay is set by the deepest branch below a root gate. A wire
between two tree cells may be up to 1,200 um long. With the 410 um bound of
releases 1.2 to 1.5.1 the long branches (the line store's leaves beside five
SRAMs, the DCT's) took extra levels and the rest were delayed to match, and
``clk`` reached its latest register at 2.57 ns. With 1,200 um it reaches it
at 2.05 ns at the slow corner with the flow's extraction and 2.08 ns with
sign-off's, and the clock nets carry 2% less capacitance (run r41).

The trunks of ``clk`` and ``apb_pclk``, from each port to the first gates and
the free-clock flops, switch in every cycle, also at idle. After the tree is
built the flow trims them. On ``clk`` it first takes out the buffers that
have free-clock flops alone below them, where those flops then take their
clock no earlier than the earliest register behind the root gates and at
most the tree's skew bound of 0.5 ns earlier than before. The tree builder
delays them to the latest register, through chains of single buffers. Then
every trunk buffer of both clocks is made as small as its load allows while
no trunk sink arrives more than 80 ps later or 30 ps earlier than in the
tree as built (the free-clock flops as early as above) and every slew stays
under 0.1 ns. Repair then times every path at the new arrivals (run r47).

The free-clock flops and the root gates take their clock about a nanosecond
ahead of the mean arrival that the port budgets count from, so ``scan_en``
has that much less time to their scan enables. Their scan enables get
chains of buffers of their own from the port's input buffer, one for each
group of them within 400 um (run r47).
``make insertion-parts`` splits every sink's arrival at its gates.

The enable of a root gate is a register on the free clock. It is set in the
cycle before the unit's first data, from the registered valid of the unit
upstream, and it clears in the cycle after the unit is empty. Where the unit
upstream has no early valid, its own enable is used instead, since new data
can leave a unit only at an edge that its own gate passed. No transfer is
delayed by a gate, and the first pixel or mask word after idle is taken in the
cycle in which it is offered. A gate is open while its reset is asserted, and
every enable resets to 1, so that registers see clock edges in reset and a
reset leaves every gate able to open.

==========================  ==========================  ==================================================
gate                        clock of                    open in the cycle after
==========================  ==========================  ==================================================
``u_root_intake``           ``venc_intake``, except     a pixel or mask transfer or a refused pixel, and
                            its port registers          while the intake holds a pixel, mask word, packed
                                                        word, mask entry, activity sum or status pulse
``u_root_linestore``        ``venc_linestore``          its own work (data, mask, schedule, reads in
                                                        flight, words written and not yet read), and while
                                                        any gate from the intake to the rate buffer is open
``u_root_predict``          ``venc_predict``            ``p_valid`` is about to rise, and while it has work
``u_root_golomb``           ``venc_golomb``             the predictive path's gate is open, or it holds an
                                                        error or an entry
``u_root_dct``              ``venc_dct``                ``t_valid`` is about to rise, and while it has work
``u_root_quant``            ``venc_quant``              ``column_pending`` rises, and while it has work
``u_root_huffman``          ``venc_huffman``            the quantizer's gate is open, or a stage is full
``u_root_packer``           ``venc_packer``             either coder's gate or the SRAM test unit's gate is
                                                        open, the rate buffer has work, the hold or its
                                                        sources are up, or the FIFO holds entries
``u_root_ratebuf``          ``venc_ratebuf``            the packer's gate is open, or RBUF or the output
                                                        holds a word
``u_root_ratectl``          ``venc_ratectl``            the intake ends line 6 of a stripe, and while the
                                                        decision runs or waits for MB 0 of the stripe, and
                                                        for the 8 cycles of the feedback after it
``u_root_apb``              ``venc_apb_core``, except   a synchronized request or its acknowledge is up, or
                            its synchronizers           the intake, line store or packer gate is open
``u_root_sramtest``         ``venc_sramtest``, except   ``tst_en`` is high, and until the restart ends
                            its ``tst_en`` register
``u_root_ls0`` to ``ls4``   LS0 to LS4 wrappers         the line store has work, or the SRAM test is on
``u_root_rec``, ``ctx``     REC and CTX wrappers        as ``u_root_predict``, or the SRAM test is on
``u_root_rbuf``             RBUF wrapper                as ``u_root_ratebuf``, or the SRAM test is on
==========================  ==========================  ==================================================

Each SRAM wrapper keeps its own gate on the macro clock below its root gate.
The line store's gate stays open while any later stage is open and while it
holds a word that has not been read, because its slot phase must keep
counting while a frame is in progress, through a hold and through the
blanking inside a frame (see the line store's section on slots and phases).
The hold is loaded only at a slot end that the line store's gate passes.
The rate controller's gate stays open while its decision waits, since the
chosen level follows the RBUF level in every cycle until MB 0 starts. The SRAM test holds every SRAM gate open from
cycle 1 of the entry until the core leaves the restart, whatever the units
do, so that the macros see a clock around every BIST_EN edge.

The always-on group is what stays on the free clock:

====================================================  ======  ==========================
part                                                  flops   unit
====================================================  ======  ==========================
pixel port: main and skid registers, ``pix_ready``    51      ``u_intake``
mask port: boundary register, ``msk_ready``           42      ``u_intake``
``tst_en`` port register                              1       ``u_sramtest``
reset synchronizers: test, core and joint reset       6       ``u_reset_test``,
                                                              ``u_reset_core``, ``u_apb``
APB request synchronizers, core side                  4       ``u_apb``
root gate enables                                     20      ``venc``
total                                                 124
====================================================  ======  ==========================

**Idle.** The encoder is idle when no frame is in progress: no pixel or mask
word is pending, the line store holds no unread word, both coding paths and
the code FIFO are empty, and the rate buffer has drained. Every root gate is
then closed, the slot counter, the sequencer and the read streams stop, and
only the clock trunk, the root gates and the always-on group see clock edges.
A transfer on either input port, a synchronized APB request or ``tst_en``
wakes the units that need it.

RTL assertions check that ``pix_ready`` never falls because of a wake-up,
that no unit and no SRAM gets data while its root gate is closed, and that
every SRAM gate is open during the SRAM test.

Speed grades
------------

One delivered layout signs off at two periods of ``clk``. The function, the
outline, the pins and the modes are those of both grades, and ``apb_pclk``
stays at 40 ns.

=========  ==========  ======================  ======================
grade      ``clk``     720p50 load             720p60 load
=========  ==========  ======================  ======================
117.5 MHz  8.51 ns     78%                     94%
130 MHz    7.69 ns     71%                     85%
=========  ==========  ======================  ======================

A grade's constraints file sets the period (``constraints/venc_grade_*.sdc``)
and is read ahead of each mode's file. The layout is closed at 7.69 ns. The
port budgets below are in ns and the same at both grades, so every setup check
at 8.51 ns is at least 0.82 ns looser than at 7.69 ns, and hold does not
depend on the period. 720p60 needs at least 0.886 samples per cycle during
its active lines at 130 MHz, which the eight transform lanes carry (seven
would give 0.875). The rate controller's RATE_DRAIN must then be set for
720p60 (integration notes, Frame rates).

*SRAM reads.* A read of the 512x64 macro takes 6.4 to 6.6 ns at the slow
corner in its Liberty, up to 6.80 ns with the 5% late derate. With 0.26 ns of
uncertainty and the capture flop's setup, a register beside the macro needs
about 7.3 ns, so the path keeps about 0.4 ns at 7.69 ns before the clock
tree's own balance. The tree clocks the SRAMs about 0.35 ns before the
registers around them. No skew is set for it, and the slack below includes
it.

*Ports.* The pixel, mask, stream and APB budgets stay at 3.4, 4.3, 3.8 and
16.0 ns, and the block absorbs the shorter period. The test and scan ports
of ``clk`` take 40% of the grade's period (3.404 ns at 8.51 ns, 3.076 ns at
7.69 ns), and those of chain 7 40% of the ``apb_pclk`` period.

*Crossings and asynchronous inputs.* Every path between ``clk`` and
``apb_pclk`` and every path from ``rst_n`` and ``apb_presetn`` is bounded to
one ``clk`` period of the grade (7.69 ns at 130 MHz), in both modes. In test
mode the resets run through the synchronizers' bypass, a path that
functional mode cuts. The flow leaves ``test_mode`` free from the clock tree
on, so repair sizes the reset trees for that bound as well, and the ECO on
the routed layout times it again with sign-off's extraction and upsizes the
buffers on any path with less than 0.3 ns.

*Restart after the SRAM test.* The SRAM test unit holds the core reset for
20 ``clk`` cycles after a test exit, and the core's reset synchronizer
releases it two cycles later. The register file must withdraw a STATUS
request that is up when the restart begins before the core samples it
again. The core side's alive flag falls at once, reaches ``apb_pclk`` through
two flops, and the request falls at the next edge, at most three
``apb_pclk`` periods (120 ns) after the restart begins. The core's request
synchronizer first samples 23 ``clk`` cycles after that, 176.9 ns at 7.69 ns,
which leaves 57 ns, so the rule holds down to a ``clk`` period of about
5.3 ns. The control unit test sweeps such a read over three ``apb_pclk``
periods at both grades, and with the restart cut to 12 cycles it sees a
stale request served at 7.69 ns (13 cycles still pass).

*Results.* Timing of the delivered layout with sign-off's own extraction,
slow corner, functional mode (run r50):

====================================================  ============  ============
path                                                  at 7.69 ns    at 8.51 ns
====================================================  ============  ============
line store, REC and RBUF SRAM reads, the worst        +0.514 ns     +1.334 ns
prediction and quantization                           +0.593 ns     +1.413 ns
transform lanes (``u_dct``)                           +0.701 ns     +1.521 ns
CTX SRAM read into the SRAM test unit's capture       +0.884 ns     +1.704 ns
reset tree from the core synchronizer (recovery)      +2.357 ns     +3.177 ns
bounded crossings and resets                          +5.592 ns     +6.412 ns
pixel, mask and stream ports                          +1.475 ns     +2.295 ns
test ports                                            +1.672 ns     +2.164 ns
====================================================  ============  ============

Hold is +0.122 ns at the fast corner at both grades, since neither the
layout nor the hold checks change with the period.

*Power.* Dynamic power scales with the clock. Release 2.0's layout would
draw about 16.46 mW at full load at 130 MHz, at the 16.47 mW limit, and
about 19.89 mW of sign-off's cell power against its 19.584 mW goal. Release
2.1's clock tree takes 5.04 mW below the root gates at full load at 130 MHz,
against 5.87 mW for release 2.0's tree at that rate. Every grade meets the
limits of Power below but idle at 130 MHz, which release 2.3 misses by
0.001 mW (run r50).

Power
-----

Power is given for the standard cells at the typical corner (1.20 V, 25 C)
with the routed parasitics and the activity of the testbench on the routed
netlist. The limits are relative to full load, the bench's workload run.

===========  ======================  ===========================  ===========================
run          limit                   117.5 MHz (r50)              130 MHz (r50)
===========  ======================  ===========================  ===========================
full load    at most 16.47 mW        13.865 mW                    15.320 mW
720p30       at most 70%, 11.640 mW  7.739 mW, 55.8%              8.077 mW, 52.7%
idle         at most 15%, 0.822 mW   0.765 mW, 5.5%               0.823 mW, 5.4%
===========  ======================  ===========================  ===========================

The full-load limit of 16.47 mW is 85% of release 1.0.1's 19.380 mW, and it
holds at both grades. Idle and 720p30 may not exceed release 1.0.1's 0.822
and 11.640 mW. The 720p30 limit holds at both grades, and the idle limit
holds at 117.5 MHz but not at 130 MHz, where idle is 0.001 mW over. At idle
at 130 MHz the ``clk`` trunk above the root gates draws 0.454 mW, the
``apb_pclk`` trunk 0.055 mW, the free-clock flops' clock pins 0.155 mW and
leakage 0.100 mW (run r50). Release 2.2.1's trunks drew 0.424 and 0.055 mW
(r48), and release 2.2's 0.472 and 0.090 mW (r46). At full load at
130 MHz 6.4 mW is the ``clk`` network above the flops (5.8 mW of it the
trees below the root gates, 0.45 mW the trunk), 2.4 mW the flops' clock
pins, 2.2 mW the rest of the flops' internal power, 4.1 mW data nets and
logic, 0.12 mW the ``apb_pclk`` network and its flops, and 0.10 mW leakage. The trees below the root gates switch whenever a root
gate is open.
