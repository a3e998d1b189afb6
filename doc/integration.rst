Integration notes
=================

``venc`` is delivered as one hard macro with its own supply grid up to
TopMetal1. These notes give what chip integration needs beyond the port and
register description. Figures come from the layout flow of the repository
(``make final``, ``make views``) and are listed with their run in ``runs/``.

Outline and layers
------------------

========================  ===============================================
item                      value
========================  ===============================================
die                       2241.1 x 1723.7 um, width 1.3 times the height
core                      10 um inside the die on every side
routing layers            Metal2 to TopMetal1 for signals
supply pins               vertical TopMetal1 straps, 4 um wide
reserved for the chip     TopMetal2 and above, over the whole macro
========================  ===============================================

Every cell, macro and wire lies inside the die. The eight SRAMs sit in four
rows of two, flush with the west and east core edges, so Metal1 to Metal4 are
blocked over the rows. Chip wiring may cross the macro on TopMetal2 only.

Pins
----

Pins sit on the edge next to the logic that uses them.

===========  ===========================================================
edge         ports
===========  ===========================================================
west         pixel port (``pix_*``), in the middle of the northern band
east         compressed stream (``out_*``), in the middle of the southern band
north        APB (``apb_*``) and mask port (``msk_*``), over the central spine
south        SRAM test port (``tst_*``), scan, ``test_mode``, ``clk``, ``rst_n``
===========  ===========================================================

Each input drives one buffer next to its pin, and each output comes from one.
Port budgets are those of the interface description, counted from the mean
clock arrival at the port registers.

Supply
------

VDD and VSS come in on TopMetal1 straps at a pitch of 75.6 um, the two nets
8 um apart. Metal5 straps over the SRAM rows join the macros' supply bars to
them, and via stacks join them to the Metal1 rails of the standard cells.

We assume that the chip runs horizontal TopMetal2 straps over the macro, one
VDD and one VSS strap every 180 um, VDD at 45 um and VSS at 135 um above the
die's lower edge and every 180 um after that. Static IR drop is judged with
the supply fed only where those straps cross the block's pins
(``signoff/venc_power_sources.toml``, written by ``scripts/power_sources.py``
from the routed layout). A chip grid with a wider pitch raises the block's drop
and must be checked again. The 3% limit of the specification applies to the
block alone, so the chip's own drop down to TopMetal2 must be budgeted on top.

Power
-----

``make power-figures`` gives the power of the three bench runs on the routed
netlist, with the parasitics of the routed layout, at the typical corner
(1.20 V, 25 C). The figures below are those of the r10 layout, measured in
run r11. They change with every layout and must be taken again from the
layout that is handed off.

==========  =========================  ==============  ===============
run         window                     standard cells  SRAMs, estimate
==========  =========================  ==============  ===============
idle        331.5 to 501.7 us          3.810 mW        0.003 mW
720p30      1.9 to 742.6 us            10.119 mW       1.854 mW
full load   1.9 to 524.7 us            17.888 mW       4.918 mW
==========  =========================  ==============  ===============

The SRAM figures are estimates. The kit's SRAM Liberty gives one scalar energy
per clock edge for each state of the enables, independent of slew and load,
and the layout holds the SRAMs as abstracts. Each macro clock is gated with
its enable, so every clock edge is counted as one access and split into reads
and writes by the time the read and write enables are high. The timing tool's
own SRAM figure treats the enables as independent of the clock and gives
less than a tenth of this (0.402 mW at full load).

Clocks and resets
-----------------

- ``clk`` (117.5 MHz) and ``apb_pclk`` (25 MHz) are asynchronous. Every path
  between them ends on a two-flop synchronizer or on a word qualified by one.
- The clock tree of ``clk`` has an insertion delay of about 2.5 ns at the slow
  corner, within the 2.7 ns limit. The timing views carry it, so the chip needs
  no clock latency of its own for this block.
- ``rst_n`` and ``apb_presetn`` are asynchronous. Their minimum lengths are in
  the interface description.

Test
----

- Full scan: every flop is a scan flop, on eight chains. Chains 0 to 6 shift
  on ``clk`` and chain 7 on ``apb_pclk``. ``scan_en`` and ``test_mode`` are
  both 1 in shift mode, and both clocks then run at 25 MHz.
- Chain lengths are 1,258 flops (chains 0 to 5), 1,255 (chain 6) and 153
  (chain 7).
- Every SRAM enable is held low while ``scan_en`` is 1. The SRAMs are tested
  through the SRAM test port as the interface description says.

Hand-off views
--------------

``make views`` writes into ``build/venc/views/``: the GDS, the LEF abstract,
the netlist, timing views at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners, SPEF for each corner and both constraint files (``func`` and
``shift``). The timing views are written in one session per corner from the
functional constraints without input drivers.
