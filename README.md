# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. It runs at 117.5 MHz, sustains one sample per cycle, and holds
eight SRAMs and about 40,000 cells.

![layout](runs/venc_layout.png)

**Release 1.5** is the commit that carries this page. It adds the block's own
metal fill to release 1.4's delivered layout and meets the kit's density
rules inside the block, which the chip cannot fill because the LEF obstructs
Metal1 to TopMetal1 over the die:

- `make fill` puts unconnected fill on Metal2 to Metal5 (5 x 2, 2 x 2 and
  1 x 1 um) and TopMetal1 (10 x 5 um), with the kit's fill rules in
  `flow/fill_rules.json`. It stays out of every signal pin's opening in the
  LEF, the SRAMs' Metal1 to Metal4, the die edge, and 2.1 um around the
  traced clock network, whose layers above and below stay clear over it
  (specification, Metal fill). Activ, GatPoly and Metal1 pass untouched, so
  the base layers stay as release 1.3 froze them.
- No cell, pin, wire or via moves. The filled DEF equals release 1.4's
  outside its FILLS section, line for line (`make check-fill-masks`), and
  sign-off's frozen check keeps ports, netlist, clock tree, logic,
  placement, base layers, pins, pin order, outline and every routing and via
  layer, with only the fill excepted.
- Every density rule that the block can meet passes sign-off's density
  check. TopMetal2's global minimum (TM2.c) stays open for the chip, which
  owns that layer (`signoff/pending`, integration notes, Density and fill).
- Sign-off's extraction leaves the fill out. `make fill-bound` bounds its
  effect with the fill grounded: insertion 2.617 ns of 2.7 ns, least hold
  0.059 ns, least setup 0.876 ns.

Sign-off of the filled layout (`signoff/venc_fill.toml`) gives
**SIGNOFF OPEN**: 29 checks pass and `drc` is open on TM2.c alone, the chip's
rule (run r39, with `--record`, in the working tree; run r38 before it failed
only `record` for want of the new configuration's rows, `runs/r38_fill_signoff.rst`). Every project check
passed on the same layout. A clean checkout's `make final` gave release
1.3's and 1.4's delivered DEFs byte for byte (MD5 0aa9a7ee and eb438de2) and
the filled DEF (MD5 f85c6298). The fill plan's review is F1 to F8 in
`doc/design_review.rst`, and the figures before fill are run r36.

Earlier releases stay buildable from their commits:

| release | commit | delivered layout | records |
|---|---|---|---|
| 1.5 | this page | release 1.4's layout with metal fill | r36 to r38 |
| 1.4 | d94b3be (layout of c3e642b) | release 1.3's layout after the metal-only change | r34, r35 |
| 1.3 | 3f82fb3 (layout of ae20a37) | decaps, spare cells and folded scan chains, then the ECO | r31 to r33 |
| 1.2 | eeba7b5 (layout of 5597ee5) | pins at the frozen pin plan, trunk sizing, then the ECO | r23 to r30 |
| 1.1 | 8de539f (layout of 0715a30 and 9bdb1f6) | flow layout with leaf gates grouped by location, then the ECO | r19 to r22 |
| 1.0.1 | 82753d7 (build inputs of 8c677b7) | layout of 1.0 after the ECO that moved the scan port buffers | r17, r18 |
| 1.0 | 235b989 | the flow's layout | r14, r16 |

`make final` in the same clean checkout gave release 1.3's delivered DEF
byte for byte (MD5 0aa9a7ee) and the change's DEF (MD5 eb438de2), in
5 minutes 26 seconds.

The open items are listed at the end of this page.

## Targets

Every figure of release 1.5 below is from run r38: the whole sign-off
command (`signoff/venc_fill.toml`) on the filled layout in the working tree,
then `make check-own`, `make power-figures`, `make fill-bound`, `make views`,
`make check-views` and `make check-views-bad` on the same layout, with the layout rebuilt byte for byte from a clean checkout of
04bccab. Sign-off's timing is taken without fill, since its extraction leaves
the fill out; the bounds with fill come from `make fill-bound`. The lane
counts and the whole-frame link come from `make lanes` and `make link-frame`
on the RTL of release 1.0.1 (run r22), and were not run again. The release
1.4 column is run r35.

| target | limit | measured, 1.5 | 1.4 | status |
|---|---|---|---|---|
| core clock, 117.5 MHz, slow corner 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +1.043 ns (shift; +1.106 ns functional), hold slack +0.065 ns, as sign-off extracts without fill; with every fill shape grounded at least +0.876 ns setup and +0.059 ns hold (`make fill-bound`) | setup slack +1.043 ns (shift; +1.106 ns functional), hold slack +0.065 ns (both modes, three corners) | met |
| clock insertion delay, slow corner with OCV | at most 2.7 ns | 2.611 ns (project check, the flow's extraction with floating fill); 2.617 ns with the fill grounded, 2.652 ns with a grounded TopMetal2 sheet over the die as well | 2.610 ns (project check); sign-off's mean clock arrival at the port registers 2.388 ns | met |
| port budgets (pixels 3.4 ns, mask 4.3 ns, stream 3.8 ns, APB 16 ns, test 3.404 ns) | slack of at least 0 at every port | worst +2.134 ns (`msk_valid`, slow setup), +0.093 ns (`apb_pwdata[14]`, fast hold); port skew 0.148 ns | worst +2.134 ns (`msk_valid`, slow setup), +0.093 ns (`apb_pwdata[14]`, fast hold); port skew 0.148 ns | met |
| pin plan | every signal pin at the frozen table's position, edge, layer, order and pitch | `flow/pin_plan.csv` unchanged byte for byte; sign-off's frozen check keeps pins and pin order; `make check-views`: the LEF's 401 signal pins at the plan, none under an obstruction | `flow/pin_plan.csv` unchanged byte for byte; sign-off's frozen check keeps pins and pin order; `make check-views`: the LEF's 401 signal pins at the plan, none under an obstruction | met |
| metal fill | release 1.4's layout kept, unconnected fill added only | release 1.4's layout kept: sign-off's frozen check passes with every routing and via layer listed and the fill alone excepted, 0 cells added, removed, moved or resized; `make check-fill-masks`: the DEF outside its FILLS section equals release 1.4's line for line, 0 masks changed | sign-off's frozen check passes with ports, pins, pin order, outline and base layers kept and TopVia1 and TopMetal1 unchanged: 0 cells added, removed, moved or resized, 319 nets rerouted; masks changed Metal1 to Metal5 and Via1 to Via4 (`make check-masks`)
| copies' clock arrival | within each register's hold window from release 1.3's timing | not run again; clock arrivals rise by at most 2.3 ps with floating fill and 17 ps with grounded fill (`make fill-bound`) | met in r35, fill bounded |
| spares of the change | each the nearest free one of its kind, listed | 10 spares of two groups, each pin on its listed net, every other spare tied (`make check-spares`) | 10 spares of two groups, each pin on its listed net, every other spare tied (`make check-spares`) | met |
| decoupling | decaps wherever the kit allows | 113,450 decaps (1.399 mm2, 3.89 nF typical), fill cells only in 19,327 gaps of one to three sites; DRC clean | 113,450 decaps (1.399 mm2, 3.89 nF typical), fill cells only in 19,327 gaps of one to three sites; DRC clean | met |
| spare cells | about 1.5% of the logic cells, every register within about 200 um of a group | 712 spare logic cells (1.9% of 37,431) in 56 groups, with 112 diodes and 232 ties; farthest register 204.7 um | 712 spare logic cells (1.9% of 37,431) in 56 groups, with 112 diodes and 232 ties; farthest register 204.7 um | met |
| scan chain ends | near their pins | within 377 um of their pins on chains 0 to 6, 1,673 um on chain 7 (`make scan-ends`) | within 377 um of their pins on chains 0 to 6, 1,673 um on chain 7 (`make scan-ends`) | met, chain 7 open |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,718; 9,253 of the 9,565 on `clk` behind a leaf gate, 276 behind their root gate only | 98.4% of 9,718; 9,253 of the 9,565 on `clk` behind a leaf gate, 276 behind their root gate only | met |
| lane multipliers at rest without data | no toggles | 0 toggles (idle and all-masked runs) | 0 toggles (idle and all-masked runs) | met |
| full-load standard-cell power | at most 16.47 mW (85% of release 1.0.1) | 15.072 mW (with the fill's capacitance in the flow's extraction) | 15.011 mW | met, 0.061 mW above 1.4 with the fill |
| sign-off cell power (`power_mw - macro_power_mw`) | at most 19.584 mW (85% of release 1.0.1's 23.040) | 18.199 mW, sign-off's extraction without fill | 18.199 mW | met |
| idle standard-cell power | at most 15% of full load | 5.1% (0.773 mW) | 5.1% (0.773 mW, of which 0.087 mW decap leakage) | met; release 1.4's own 0.67 mW stays its miss |
| 720p30 standard-cell power | at most 70% of full load | 55.5% (8.368 mW) | 55.5% (8.336 mW) | met |
| static IR drop per rail | at most 3% | 0.090% (1.07 mV) (fed at assumed TopMetal2 crossings) | 0.090% (1.07 mV) (fed at assumed TopMetal2 crossings) | met |
| outline | frozen at 2241.1 x 1723.7 um (1.3:1, 54% at the RTL freeze) | die as frozen, 59.12% after routing | die as frozen, 59.12% after routing | met |
| layers | Metal1 to TopMetal1 | signals Metal2 to TopMetal1, fill on Metal2 to Metal5 and TopMetal1, signal pins Metal3 and Metal4, supply pins on TopMetal1 | signals Metal2 to TopMetal1, signal pins Metal3 and Metal4, supply pins on TopMetal1 | met |
| DRC and LVS (kit decks) | clean | DRC clean but TM2.c, the chip's rule (open), with the kit's extra rule decks and the project's own fill rules clean; LVS clean (SRAMs as the kit's black boxes) | DRC clean, LVS clean (SRAMs as the kit's black boxes) | met |
| density (kit rules) | Metal1 to Metal5 35 to 60% over the die and 25 to 75% in every 800 um window, TopMetal1 25 to 70%, Activ 35 to 55% and 25 to 65%, GatPoly at least 15% | Metal2 37.53%, Metal3 38.37%, Metal4 38.09%, Metal5 46.97%, TopMetal1 33.69%, every window passes; Activ 38.13%, GatPoly 25.17%, Metal1 39.83% without fill; TopMetal2 0%, the chip's (TM2.c pending) | Metal2 to Metal5 15.76, 18.39, 20.41, 9.38% and TopMetal1 16.73%, 78 windows failing (r36) | met but TM2.c, the chip's |
| RTL coverage, patched RTL | 90% of lines and branches | 98.6% of lines, 97.7% of branches | 98.6% of lines, 97.7% of branches | met |
| mutants, patched RTL | 85% of all, 70% of control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | met |
| transform lanes | 7 to 12 accepted | 7, 8 (delivered) and 12 pass `make lanes` bit-exact; with every MB on the transform path 7 lanes take exactly 0.875 samples per cycle | 7, 8 (delivered) and 12 pass `make lanes` bit-exact; with every MB on the transform path 7 lanes take exactly 0.875 samples per cycle | met |
| rate control at 250 Mb/s | no input stall at 720p50 and 720p30 | bench `link`: flat-to-detailed and half-masked pictures at both timings and a link 1% slow over 20 stripes, 0 stalled cycles; `make link-frame`: the 1% slow link over a whole frame, 0 stalled cycles, bit-exact | bench `link`: flat-to-detailed and half-masked pictures at both timings and a link 1% slow over 20 stripes, 0 stalled cycles; `make link-frame`: the 1% slow link over a whole frame, 0 stalled cycles, bit-exact | met |
| equivalence | equiv and rtl against the patched RTL, structure and crossings pass | sign-off `equiv` (against the patched RTL's synthesis), `rtl` (against the patched RTL), `structure` and `crossings` pass, no entry needed | sign-off `equiv` (against the patched RTL's synthesis), `rtl` (against the patched RTL), `structure` and `crossings` pass, no entry needed | met |
| hand-off views | LEF, LVS netlist and Liberty agree with the layout, the pin plan and sign-off | `make check-views` passes on the filled layout's views: 711,511 fill shapes in the GDS, none in a pin opening, the LEF and LVS netlist as in 1.4, every port of both Liberty views within 4.9 ps (slow) and 2.6 ps (fast) of sign-off; `make check-views-bad` names all eight faults, the fill square in `out_valid`'s opening among them | `make check-views` passes: the LEF matches the delivered DEF and the pin plan, the LVS netlist holds the DEF's 171,004 cells with devices, and every port of both Liberty views is within 4.9 ps (slow) and 2.6 ps (fast) of sign-off, 50 ps allowed | met |
| CI | passes, within 20 minutes | `.ci/run` from a fresh clone of 04bccab with an empty HOME passed in 13.2 minutes | `.ci/run` from a fresh clone with an empty HOME passed in 11.0 minutes, the bench on the patched RTL included | met |

Synthesis of the patched RTL gives 39,560 cells (37,431 logic cells) with
9,718 flops, and the routed layout holds 57,546, spares included (sign-off
counts no fill, decap or tap). The locked limits allow 66,000 cells, about
twice the specification's estimate of 31,000; the design needs eight
transform lanes and the plan's storage, and no function was cut or padded to
approach that estimate.

## Power

Standard-cell and SRAM power from the bench's activity on the routed netlist
of the delivered layout, with the routed parasitics, at the typical corner
(1.20 V, 25 C) (`make power-figures`). The standard cells include the decaps'
leakage (0.087 mW). SRAM figures are estimates, because the kit's SRAM
Liberty gives one energy per clock edge for each state of the enables and the
layout holds the SRAMs as abstracts. Release 1.5's figures are from run r38,
with the fill in the flow's extraction, release 1.4's from run r35,
release 1.3's from run r33, release 1.2's from run r30 and release 1.0.1's
from runs r17 and r19.

| run | window | standard cells, 1.5 | standard cells, 1.4 | standard cells, 1.3 | standard cells, 1.2 | standard cells, 1.0.1 | SRAMs, 1.5 (estimate) |
|---|---|---|---|---|---|---|---|
| idle | 331.5 to 501.7 us | 0.773 mW | 0.773 mW | 0.773 mW | 0.662 mW | 0.822 mW | 0.003 mW |
| 720p30 | 1.9 to 742.6 us | 8.368 mW | 8.336 mW | 8.900 mW | 8.750 mW | 11.640 mW | 1.854 mW |
| full load | 1.9 to 524.7 us | 15.072 mW | 15.011 mW | 15.576 mW | 15.459 mW | 19.380 mW | 4.859 mW |

Sign-off's own power check, on its workload run over 679 us, gives 18.681 mW
with 0.481 mW in the SRAMs (19.579 and 0.481 mW on release 1.3).

## Using it

The project needs the `signoff` command, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), with OpenROAD-flow-scripts and the IHP SG13G2 PDK.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants under sign-off on `rtl/`, the testbench again on the patched RTL (which must apply), the flow through placement with its gates, equivalence and early sign-off, and the check cases (a pin moved by one track, a floating spare input, a missing spare group, spares used as listed and three faults of their use, a patch that does not apply) |
| `make unit` | unit testbenches of every unit against the reference model |
| `make lanes` | the top-level testbench at 7, 8 and 12 transform lanes, with each run's throughput |
| `make link-frame` | the slow-link case of the testbench over a whole 720p frame (90 stripes), outside the sign-off bench's time limit |
| `make equivalence-netlists GOLDEN_NETLIST=FILE` | the synthesized netlist against another synthesis of the design, register by register |
| `make bench` | the top-level testbench under sign-off, on the patched RTL |
| `make final` | synthesis to GDS, the ECO on the routed layout, which gives release 1.3's layout, the metal-only change on it, which gives release 1.4's layout, and the metal fill on that, which gives the delivered layout, with its picture; the checks of both (no clock wire moved, the committed frozen exceptions equal those of the ECO's report, the spare cells as planned and as the change used them, the masks) run on every call |
| `make eco-rtl`, `make eco-synth` | the patched RTL (a copy of `rtl/` with `eco/apb_config_gates.patch` applied) and its synthesis |
| `make metal-eco` | the metal-only change on release 1.3's delivered database, then `make check-spares` and `make check-masks` |
| `make fill` | the metal fill on release 1.4's delivered database (`flow/fill.tcl`, `flow/fill_rules.json`), then `make check-fill-masks` |
| `make check-fill-masks` | the filled DEF outside its FILLS section against release 1.4's, line for line, and the fill shapes by layer |
| `make fill-bound` | the filled layout extracted with sign-off's rules without fill, with floating fill, with grounded fill and with a grounded TopMetal2 sheet, and sign-off's slack and the insertion delay bounded for each |
| `make check-masks` | the masks that the change touched, by a DEF comparison with release 1.3's layout, failing on a layer that the change's sign-off configuration holds or on a net outside the change |
| `make metal-eco-windows` | writes the copies' arrival windows (`doc/metal_eco_windows.rst`) from release 1.3's timing with sign-off's extraction |
| `make metal-eco-compare` | each copy register's clock on the change's layout against its window, and the hold of every other sink of the APB root gate's tree |
| `make pin-plan` | writes the frozen pin plan table (`flow/pin_plan.csv`) from the floorplan, only for an announced pin change (`doc/integration.rst`, Changing a pin) |
| `make flow-check` | the floorplan check on the floorplan and the placed design: outline, macros, halos, capture registers, root gate bank, every pin at the pin plan with its edge, layer, order and pitch, scan chains, spare cells (groups, places, ties, reach) and routing layers |
| `make check-spares` | the floorplan check's spare cell sections on the delivered layout, with the change's list of used spares; `make check-spares-base` on release 1.3's layout |
| `make scan-ends` | each scan port's distance from its pin to its chain's end flop, and the buffers between, on the delivered layout |
| `make spare-map` | writes the integration notes' spare cell map (`doc/spare_map.rst`) from the delivered layout |
| `make decap-capacitance` | each decap cell's supply capacitance and leakage from an AC analysis of the kit's cell netlist (needs ngspice), and the total over the delivered layout |
| `make port-paths` | worst setup and hold and the farthest port register of each pin plan group, on the delivered layout with sign-off's slow extraction |
| `make eco-frozen` | writes the sign-off configuration's frozen exceptions (`signoff/venc_eco_frozen.toml`) from the ECO's report, after a change to the design or the flow |
| `make base` | the flow's layout alone, before the ECO |
| `make views` | hand-off views from the delivered layout: GDS, LEF, netlist, LVS netlist (`venc.cdl`), Liberty and SPEF at the slow and fast corners, both SDC files |
| `make check-views` | the views as chip integration uses them: the LEF against the routed DEF, the outline and the pin plan, with no obstruction over a signal pin and no fill in a pin's opening, the LVS netlist's instances and pins against the DEF, and each Liberty file in a wrapper against the sign-off port slacks |
| `make check-views-bad` | the views check on eight bad views (a fill shape in a pin opening, a LEF pin moved, a pin one track off the plan, the obstructions over the pins, a decap left out of the LVS netlist, a VSS pin on VDD, a Liberty port removed, a Liberty arc late), each of which it must name |
| `make signoff` | the delivered layout, then the whole sign-off run (`signoff/venc_fill.toml`) and the project checks on it; `SIGNOFF_FLAGS=--record` keeps its figures |
| `make signoff-base` | the whole sign-off run on the flow's layout before the ECO (`signoff/venc.toml`) |
| `make check-own` | the project's own checks (scan shift, four-state reset on the patched RTL, gating with the flops behind a leaf gate, insertion delay, utilization, power with its breakdown by clock class and unit, multipliers, the masks of the metal-only change and of the fill) |
| `make power-figures` | standard-cell and SRAM power at idle, 720p30 and full load for hand-off |
| `make check-power-targets` | those standard-cell figures against release 1.4's own targets (idle at most 0.67 mW, 720p30 and full load below release 1.3's) |
| `python3 scripts/clock_network.py` | the clock network of a routed netlist and DEF by class, driver and place, with each class's power from the power check's reports |

`.ci/run` calls `make ci`. From a fresh clone of commit 018b7b1 with an
empty HOME and no other environment than the search path it passed in
11.0 minutes.

Each stage of the layout is redone only when the content of its inputs
changes. Keep `build/` as a link to a folder outside the checkout.

## Documents

- `doc/specification.rst`: the bit-exact specification, with its unit sections
  in `doc/spec/`
- `doc/interface.rst`: ports, registers, resets and the SRAM test port
- `doc/design_review.rst`: the plan's review findings and the tests that cover them
- `flow/fill_rules.json`: the kit's fill figures that `make fill` uses (specification, Metal fill)
- `doc/metal_eco_windows.rst`: the copies' clock arrival windows from release 1.3's timing, for the metal-only change
- `eco/apb_config_gates.patch`: the RTL change of release 1.4, which make applies to a copy of `rtl/`
- `doc/integration.rst`: outline, pins, supply, clocks, port budgets, resets,
  test and the hand-off views for chip integration
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something

## Open items

Closed in release 1.5: the kit's density rules are checked by sign-off, and
every one that the block can meet passes with the block's own metal fill.
Closed in release 1.4: `config_staged` and `config_current` are gated, by a
metal-only change with the spares, and the views carry an LVS netlist that
holds the decaps.

- TopMetal2's global density (TM2.c, 0% of at least 25%) stays open in
  `signoff/pending`, so sign-off gives SIGNOFF OPEN rather than PASS. The
  block never draws TopMetal2, which the requirements give to the chip; the
  integration notes tell the chip to meet the rule over the block.
- Sign-off's extraction, and the views' SPEF, leave the fill out, so the
  sign-off slacks in the targets table are taken without fill. The flow's
  extraction counts it, and the project's insertion and power checks read
  that one. `make fill-bound` bounds the rest with every fill shape tied to
  VSS (specification, Metal fill).
- The extraction rules have no coupling to shapes beside and above a wire,
  so the 1 um that the fill keeps clear over each clock wire on the layers
  above and below is an assumption, not a derived figure (review F3).
- The fill reaches 37.5 to 38.4% on Metal2 to Metal4 against the
  specification's aim of 40%. The kit's 35% minimum holds with 2.5 points
  or more. The clock and SRAM keep-outs take the rest.
- The release sign-off ran in the working tree (r38, then r39 with
  `--record`), not as `make signoff` from a clean checkout; the clean
  checkout rebuilt the same layout byte for byte with `make final`.
- The chip's TopMetal2 over the block would raise insertion delay to at most
  2.652 ns and leave at least 0.037 ns of hold, by the bound with a grounded
  sheet; the block's views assume nothing above TopMetal1.

- Release 1.4's own idle target, at most 0.67 mW of standard-cell power, is
  missed, and release 1.5 does not carry it over: 0.773 mW as in release 1.3 (`make check-power-targets` fails on
  it). Release 1.3's reports already showed the two copies' clock pins at
  0.0001 mW over the idle window, since the APB root gate is closed there,
  so no gating of them can lower the idle figure. Most of the idle power is
  the `clk` trunk above the root gates (0.392 mW) and leakage (0.101 mW,
  0.087 mW of it in the decaps).
- The change touches nine masks, Metal1 to Metal5 and Via1 to Via4. The
  distribution nets that the copies' leaves move between, the tap and the
  stopped levels' nets run on Metal4 and Metal5, and the router cuts their
  wires back by routing them again. Only TopVia1 and TopMetal1 are held.
- The change used none of the APB spare groups' cells, which lie 60 to
  250 um from the copies. It took the gates of the two standard groups
  nearest the copies, so the nearest free clock gate to them now lies
  216 um away, against 106 um before (specification, Spare cells).
- The copies' old hold multiplexers (an AND-OR and an inverter each) stay
  in the netlist with no load, since no cell may be removed, and still
  switch with the data and the copies' outputs.
- The LVS netlist is held to the DEF, not compared with the GDS by an LVS
  run, and no chip-level LVS or route was run.
- Chain 7 (`apb_pclk`) lies along the north edge under the APB pins, while
  its scan pins were frozen on the south edge, so `scan_in[7]` and
  `scan_out[7]` keep 1,609 and 1,673 um to their chain's ends, each with one
  repair buffer. Moving those two pins north is a pin change
  (`doc/integration.rst`, Changing a pin).

- The clock tree's insertion delay moves by a few tenths of a nanosecond
  between placements with the same settings: 2.481 ns in r30 and 2.610 ns in
  r31, whose placement the spare groups and the new scan order changed. The
  delivered layout has 0.09 ns left to the limit of 2.7 ns, and a change to
  the design or the flow must take that figure again.
- The netlist `venc.v` leaves out the decaps, which hold transistors, so a
  chip LVS must read the LVS netlist `venc.cdl` instead
  (`doc/integration.rst`, LVS netlist).
- No antenna round after detailed routing was needed in r31, so the step
  that takes the decaps out for such a round and puts them back has not run
  on a layout (`doc/design_review.rst`, S5). The metal-only change left no
  antenna violation either, so no spare diode has been used.
- DRC takes the SRAMs as the kit's black boxes. Their shapes count in the
  density figures as the merged GDS holds them.
- The pin plan puts the pixel pins on the west edge facing band 1, but the
  intake sits in the middle of the band, so the pixel wires run 1.4 mm to
  their registers. Every port budget holds.
- The pins lie on the block's own tracks, whose Metal3 and Metal4 pitches the
  platform's stock tracks swap; a chip on the stock tracks needs off-track
  access to most pins (`doc/integration.rst`, Pins). No chip-level route of
  the LEF was run.
- 276 flops still see every clock edge of their open root gate with no leaf
  gate (410 in release 1.3, before the copies were gated).
- Below the leaf gates the tree builder still drives most flops through small
  inverters with one to four flops each. A slower slew aim and a looser skew
  bound were tried in release 1.1 and made both power and insertion worse
  (r20).
- Synthesis chooses its clock gates with the inputs toggling at random, since
  it reads no activity file.
- The 7-lane build passes the bench at exactly 0.875 samples per cycle with
  every MB on the transform path, but it is larger than the 8-lane one and has
  not been laid out. Its queue sizes and release delay rest on simulation, not
  on a bound.
- The rate controller's estimate of a stripe's bits comes from cost tables
  measured on the project's synthetic test pictures. On them it errs by up to
  12,300 bits at a group boundary, and RATE_TARGET leaves room for that figure
  only (`doc/spec/output.rst`, Rate controller). The bench decides at non-zero
  rate-buffer levels only in the `stalls` run. The sign-off bench runs the 1%
  slow link over 20 stripes; `make link-frame` runs it over a whole frame and
  passes (41 s in run r22), but it is not part of sign-off.
- The sign-off mutants check leaves eight survivors, since it runs only the
  top-level testbench. Unit tests kill four of them, among them a root gate
  that never closes, and the records show that the other four change no
  output (`runs/mutants_r07_survivors.rst`, `runs/mutants_release_survivors.rst`).
- The band straps of Metal5 that the plan asks for were taken out after they
  broke the TopVia1 spacing rule; the bands are fed from the TopMetal1 straps.
- The locked limits give `cells = 66000`, about twice the specification's
  estimate of about 31,000 cells. The size check passes either way.
