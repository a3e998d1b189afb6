# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. It runs at 117.5 MHz, sustains one sample per cycle, and holds
eight SRAMs and about 40,000 cells.

![layout](runs/venc_layout.png)

**Release 1.3** is the commit that carries this page. It settles the base
layers for tape-out, with the pins of release 1.2 unchanged and every target
of release 1.2 kept:

- Every gap in the cell rows that a decap cell fits holds one (113,450 decaps,
  1.40 mm2, about 3.9 nF between the supplies), placed before detailed
  routing so that the router sees them, and fill cells take only the gaps of
  one to three sites (specification, Fill and decoupling). The deck found no
  Metal1 violation either way (runs r31 and r32).
- 56 groups of spare cells (712 logic cells, 112 diodes, 232 tie cells) stand
  at fixed points that the floorplan gives, every register within 205 um of
  one, for a later change of the metal layers only (specification, Spare
  cells; the map is in the integration notes).
- The scan chains fan out from their pins and fold back, so both ends of
  every chain but the `apb_pclk` one lie within 377 um of the pins, against
  up to 2,891 um before, and the ECO no longer adds a buffer to a scan port
  (specification, Scan chain order).

A clean checkout of commit ae20a37 with an empty `build/` gave
**SIGNOFF PASS** on the delivered layout, the cell power goal included, with
every project check, the views check and the pin checks passing (run r33,
`runs/r33_release_1_3.rst`). Runs r31 and r32 record how it got there, and
the plan's review is in `doc/design_review.rst` (S1 to S11).

Earlier releases stay buildable from their commits:

| release | commit | delivered layout | records |
|---|---|---|---|
| 1.3 | this page; layout of ae20a37 | decaps, spare cells and folded scan chains, then the ECO | r31 to r33 |
| 1.2 | eeba7b5 (layout of 5597ee5) | pins at the frozen pin plan, trunk sizing, then the ECO | r23 to r30 |
| 1.1 | 8de539f (layout of 0715a30 and 9bdb1f6) | flow layout with leaf gates grouped by location, then the ECO | r19 to r22 |
| 1.0.1 | 82753d7 (build inputs of 8c677b7) | layout of 1.0 after the ECO that moved the scan port buffers | r17, r18 |
| 1.0 | 235b989 | the flow's layout | r14, r16 |

Release 1.2's commit still builds its own layout: from an empty `build/` its
checkout gave the delivered DEF of r30 byte for byte on this machine (MD5
2cdf45ab), in 2 minutes 52 seconds.

The open items are listed at the end of this page.

## Targets

Every figure below is from run r33: `make signoff` of commit ae20a37
from a clean checkout, which rebuilt synthesis, the flow's layout and the ECO
with its checks, ran the whole sign-off command on the delivered layout and
then `make check-own` on the same layout, followed by `make views`,
`make check-views`, `make check-views-bad` and `make power-figures` in the
same checkout. The lane counts and the whole-frame link come from
`make lanes` and `make link-frame` on the RTL, which is that of release 1.0.1
(run r22). The release 1.2 column is run r30.

| target | limit | measured | 1.2 | status |
|---|---|---|---|---|
| core clock, 117.5 MHz, slow corner 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +1.043 ns (shift; +1.106 ns functional), hold slack +0.065 ns (both modes, three corners) | +0.673, +0.032 ns | met |
| clock insertion delay, slow corner with OCV | at most 2.7 ns | 2.610 ns (project check); sign-off's mean clock arrival at the port registers 2.387 ns | 2.481 ns | met |
| port budgets (pixels 3.4 ns, mask 4.3 ns, stream 3.8 ns, APB 16 ns, test 3.404 ns) | slack of at least 0 at every port | worst +2.135 ns (`msk_valid`, slow setup), +0.093 ns (`apb_pwdata[14]`, fast hold); port skew 0.147 ns | +1.856, +0.098 ns; 0.110 ns | met |
| pin plan | every signal pin at the frozen table's position, edge, layer, order and pitch | `flow/pin_plan.csv` unchanged byte for byte; `make flow-check`: 401 of 401 pins at the plan; `make check-views`: the LEF's 401 signal pins at the plan, none under an obstruction | the same | met |
| decoupling | decaps wherever the kit allows | 113,450 decaps (1.399 mm2, 3.89 nF typical), fill cells only in 19,327 gaps of one to three sites; DRC clean | fill cells only | met |
| spare cells | about 1.5% of the logic cells, every register within about 200 um of a group | 712 spare logic cells (1.9% of 37,445) in 56 groups, with 112 diodes and 232 ties; farthest register 204.7 um, 162 of 9,718 beyond 200 um (`make check-spares`) | none | met |
| scan chain ends | near their pins | within 377 um of their pins on chains 0 to 6, 1,673 um on chain 7; no ECO buffer on a scan port (`make scan-ends`) | up to 2,891 um, 9 ECO buffers | met, chain 7 open |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,718 (the 56 spare flops, whose clocks are tied, are not counted) | 98.4% | met |
| lane multipliers at rest without data | no toggles | 0 toggles (idle and all-masked runs) | 0 | met |
| full-load standard-cell power | at most 16.47 mW (85% of release 1.0.1) | 15.576 mW | 15.459 mW | met |
| sign-off cell power (`power_mw - macro_power_mw`) | at most 19.584 mW (85% of release 1.0.1's 23.040) | 19.098 mW | 18.993 mW | met |
| idle standard-cell power | at most 15% of full load, and at most 1.0.1's 0.822 mW | 5.0% (0.773 mW, of which 0.087 mW decap leakage) | 4.3% (0.662 mW) | met |
| 720p30 standard-cell power | at most 70% of full load, and at most 1.0.1's 11.640 mW | 57.1% (8.900 mW) | 56.6% (8.750 mW) | met |
| static IR drop per rail | at most 3% | 0.090% (1.07 mV) (fed at assumed TopMetal2 crossings) | 0.058% | met |
| outline | frozen at 2241.1 x 1723.7 um (1.3:1, 54% at the RTL freeze) | die as frozen, 54.33% at the floorplan, 59.12% after routing and the ECO | 58.57% | met |
| layers | Metal1 to TopMetal1 | signals Metal2 to TopMetal1, signal pins Metal3 and Metal4, supply pins on TopMetal1 | the same | met |
| DRC and LVS (kit decks) | clean | DRC clean, LVS clean with the decaps and spares (SRAMs as the kit's black boxes) | clean | met |
| RTL coverage | 90% of lines and branches | 98.6% of lines, 97.7% of branches | the same | met |
| mutants | 85% of all, 70% of control | 26 of 30, 16 of 20 | the same | met |
| transform lanes | 7 to 12 accepted | 7, 8 (delivered) and 12 pass `make lanes` bit-exact; with every MB on the transform path 7 lanes take exactly 0.875 samples per cycle | the same | met |
| rate control at 250 Mb/s | no input stall at 720p50 and 720p30 | bench `link`: flat-to-detailed and half-masked pictures at both timings and a link 1% slow over 20 stripes, 0 stalled cycles; `make link-frame`: the 1% slow link over a whole frame, 0 stalled cycles, bit-exact | the same | met |
| equivalence with spares | structure, equiv and rtl pass | sign-off `structure`, `equiv` and `rtl` pass with the spares in the final netlist, no entry needed | no spares | met |
| hand-off views | LEF and Liberty agree with the layout, the pin plan and sign-off | `make check-views` passes: the LEF matches the delivered DEF and the pin plan, and every port of both Liberty views is within 4.9 ps (slow) and 2.6 ps (fast) of sign-off, 50 ps allowed | 9.1, 5.0 ps | met |
| ECO on the routed layout | logic, ports, pins, outline, clock tree and every other cell's place kept | sign-off's frozen check passes: 0 cells moved, 1 buffer added (`test_mode`), 0 resized; no clock wire moved (DEF comparison of 6,091 clock nets) | 15 moved, 10 added, 3 resized | met |

Synthesis gives 39,756 cells (37,445 logic cells) with 9,718 flops, and the
routed layout holds 57,546, spares included (sign-off counts no fill,
decap or tap). The locked limits allow 66,000 cells, about twice
the specification's estimate of 31,000; the design needs eight transform lanes
and the plan's storage, and no function was cut or padded to approach that
estimate.

## Power

Standard-cell and SRAM power from the bench's activity on the routed netlist
of the delivered layout, with the routed parasitics, at the typical corner
(1.20 V, 25 C) (`make power-figures`). The standard cells include the decaps'
leakage (0.087 mW). SRAM figures are estimates, because the kit's SRAM
Liberty gives one energy per clock edge for each state of the enables and the
layout holds the SRAMs as abstracts. Release 1.3's figures are from run r33,
release 1.2's from run r30, release 1.1's from run r21 and release 1.0.1's
from runs r17 and r19.

| run | window | standard cells, 1.3 | standard cells, 1.2 | standard cells, 1.1 | standard cells, 1.0.1 | SRAMs, 1.3 (estimate) |
|---|---|---|---|---|---|---|
| idle | 331.5 to 501.7 us | 0.773 mW | 0.662 mW | 0.684 mW | 0.822 mW | 0.003 mW |
| 720p30 | 1.9 to 742.6 us | 8.900 mW | 8.750 mW | 9.113 mW | 11.640 mW | 1.854 mW |
| full load | 1.9 to 524.7 us | 15.576 mW | 15.459 mW | 15.731 mW | 19.380 mW | 4.859 mW |

Sign-off's own power check, on its workload run over 679 us, gives 19.579 mW
with 0.481 mW in the SRAMs (19.476 and 0.483 mW on release 1.2).

## Using it

The project needs the `signoff` command, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), with OpenROAD-flow-scripts and the IHP SG13G2 PDK.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants under sign-off, the flow through placement with its gates, equivalence and early sign-off, and the floorplan check's failing cases (a pin moved by one track, a floating spare input, a missing spare group) |
| `make unit` | unit testbenches of every unit against the reference model |
| `make lanes` | the top-level testbench at 7, 8 and 12 transform lanes, with each run's throughput |
| `make link-frame` | the slow-link case of the testbench over a whole 720p frame (90 stripes), outside the sign-off bench's time limit |
| `make equivalence-netlists GOLDEN_NETLIST=FILE` | the synthesized netlist against another synthesis of the design, register by register |
| `make bench` | the top-level testbench under sign-off |
| `make final` | synthesis to GDS, then the ECO on the routed layout, which gives the delivered layout, with its picture; the ECO's checks (no clock wire moved, the committed frozen exceptions equal those of its report, the spare cells as planned) run on every call |
| `make pin-plan` | writes the frozen pin plan table (`flow/pin_plan.csv`) from the floorplan, only for an announced pin change (`doc/integration.rst`, Changing a pin) |
| `make flow-check` | the floorplan check on the floorplan and the placed design: outline, macros, halos, capture registers, root gate bank, every pin at the pin plan with its edge, layer, order and pitch, scan chains, spare cells (groups, places, ties, reach) and routing layers |
| `make check-spares` | the floorplan check's spare cell sections on the delivered layout; `make final` runs it after the ECO |
| `make scan-ends` | each scan port's distance from its pin to its chain's end flop, and the buffers between, on the delivered layout |
| `make spare-map` | writes the integration notes' spare cell map (`doc/spare_map.rst`) from the delivered layout |
| `make decap-capacitance` | each decap cell's supply capacitance and leakage from an AC analysis of the kit's cell netlist (needs ngspice), and the total over the delivered layout |
| `make port-paths` | worst setup and hold and the farthest port register of each pin plan group, on the delivered layout with sign-off's slow extraction |
| `make eco-frozen` | writes the sign-off configuration's frozen exceptions (`signoff/venc_eco_frozen.toml`) from the ECO's report, after a change to the design or the flow |
| `make base` | the flow's layout alone, before the ECO |
| `make views` | hand-off views from the delivered layout: GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, both SDC files |
| `make check-views` | the views as chip integration uses them: the LEF against the routed DEF, the outline and the pin plan, with no obstruction over a signal pin, and each Liberty file in a wrapper against the sign-off port slacks |
| `make check-views-bad` | the views check on five bad views (a LEF pin moved, a pin one track off the plan, the obstructions over the pins, a Liberty port removed, a Liberty arc late), each of which it must name |
| `make signoff` | the delivered layout, then the whole sign-off run (`signoff/venc_eco.toml`) and the project checks on it; `SIGNOFF_FLAGS=--record` keeps its figures |
| `make signoff-base` | the whole sign-off run on the flow's layout before the ECO (`signoff/venc.toml`) |
| `make check-own` | the project's own checks (scan shift, four-state reset, gating, insertion delay, utilization, power with its breakdown by clock class and unit, multipliers) |
| `make power-figures` | standard-cell and SRAM power at idle, 720p30 and full load for hand-off |
| `python3 scripts/clock_network.py` | the clock network of a routed netlist and DEF by class, driver and place, with each class's power from the power check's reports |

`.ci/run` calls `make ci`. From a fresh clone of commit ae20a37 with an
empty HOME and no other environment than the search path it passed in
8.3 minutes, with a sign-off run going on beside it.

Each stage of the layout is redone only when the content of its inputs
changes. Keep `build/` as a link to a folder outside the checkout.

## Documents

- `doc/specification.rst`: the bit-exact specification, with its unit sections
  in `doc/spec/`
- `doc/interface.rst`: ports, registers, resets and the SRAM test port
- `doc/design_review.rst`: the plan's review findings and the tests that cover them
- `doc/integration.rst`: outline, pins, supply, clocks, port budgets, resets,
  test and the hand-off views for chip integration
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something

## Open items

Closed in release 1.3: the rows hold decaps wherever one fits, the layout
holds spare cells for metal-only changes, and the scan chains of `clk` end
near their pins.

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
- The sign-off cell power goal is met by 0.49 mW (19.098 of 19.584 mW). The
  decaps' leakage (0.087 mW at the typical corner) is counted in it.
- The netlist leaves out the decaps, which hold transistors, so a chip LVS
  that reads `venc.v` must take the block as a black box or extract it from
  its GDS (`doc/integration.rst`, Decoupling).
- A metal-only change with the spares has been described but not tried: the
  ECO would have to route without removing or placing fill, decaps or diodes
  (`doc/integration.rst`, Spare cells).
- No antenna round after detailed routing was needed in r31, so the step
  that takes the decaps out for such a round and puts them back has not run
  on a layout (`doc/design_review.rst`, S5).
- DRC takes the SRAMs as the kit's black boxes, and the density rules were not
  checked, the Activ density of the decaps among them.
- The pin plan puts the pixel pins on the west edge facing band 1, but the
  intake sits in the middle of the band, so the pixel wires run 1.4 mm to
  their registers. Every port budget holds.
- The pins lie on the block's own tracks, whose Metal3 and Metal4 pitches the
  platform's stock tracks swap; a chip on the stock tracks needs off-track
  access to most pins (`doc/integration.rst`, Pins). No chip-level route of
  the LEF was run.
- 410 flops still see every clock edge of their open root gate with no leaf
  gate. Among them are `u_apb`'s `config_current` and `config_staged` (134
  flops), whose load enables synthesis keeps as multiplexers. Gating them
  needs an RTL change, which this release did not make; the two spare groups
  nearest the APB pins hold the gates, clock inverters and enable logic that
  a metal-only change for it would need.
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
