# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. It runs at 117.5 MHz, sustains one sample per cycle, and holds
eight SRAMs and about 40,000 cells.

![layout](runs/venc_layout.png)

**Release 1.1** is the commit that carries this page. It lowers full-load
power by 19% against release 1.0.1, with every target of 1.0.1 kept. Synthesis
now weighs power, which puts all registers of one enable behind one clock gate,
and the layout groups each enable's flops by location after global placement,
one leaf gate for at most 64 clock pins within 400 um. The clock that switches
in every cycle of an open root gate thus reaches 604 leaf gates instead of
1,941 (`runs/r19_power_baseline.rst`, `runs/r20_leaf_gate_grouping.rst`). The
scripted ECO on the routed layout is the one of release 1.0.1, and its
exceptions to sign-off's frozen check are now written from its report. The
RTL, bench and constraints did not change. A clean checkout of commit 0715a30
with an empty `build/` gave **SIGNOFF PASS** on the delivered layout, the
sign-off goal on cell power included, with every project check and the views
check passing (run r21, `runs/r21_release_1_1.rst`). Run r22 repeated it from
a clean checkout of commit 9bdb1f6: the same delivered DEF byte for byte,
SIGNOFF PASS with the record check against r21, every project check, the
views check, `make lanes` and `make link-frame` passing, and the flow's layout
before the ECO signed off on its own (`runs/r22_release_repeat.rst`).

Earlier releases stay buildable from their commits:

| release | commit | delivered layout | records |
|---|---|---|---|
| 1.1 | this page; layout of 0715a30 and 9bdb1f6 | flow layout with leaf gates grouped by location, then the ECO | r19 to r22 |
| 1.0.1 | 82753d7 (build inputs of 8c677b7) | layout of 1.0 after the ECO that moved the scan port buffers | r17, r18 |
| 1.0 | 235b989 | the flow's layout | r14, r16 |

The open items are listed at the end of this page.

## Targets

Every figure below is from run r21: `make signoff` of commit 0715a30 from a
clean checkout, which rebuilt synthesis, the flow's layout and the ECO with its
checks, ran the whole sign-off command on the delivered layout and then
`make check-own` on the same layout, followed by `make views` and
`make check-views` on a checkout whose delivered DEF is the same byte for byte.
The lane counts and the whole-frame link come from `make lanes` and
`make link-frame` on the RTL, which is that of release 1.0.1 (run r22).

| target | limit | measured | status |
|---|---|---|---|
| core clock, 117.5 MHz, slow corner 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +1.102 ns, hold slack +0.070 ns (both modes, three corners) | met |
| clock insertion delay, slow corner with OCV | at most 2.7 ns | 2.398 ns (project check); sign-off's mean clock arrival 2.217 ns | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,718 | met |
| lane multipliers at rest without data | no toggles | 0 toggles (idle and all-masked runs) | met |
| full-load standard-cell power | at most 16.47 mW (85% of release 1.0.1) | 15.731 mW | met |
| sign-off cell power (`power_mw - macro_power_mw`) | at most 19.584 mW (85% of release 1.0.1's 23.040) | 19.218 mW | met |
| idle standard-cell power | at most 15% of full load, and at most 1.0.1's 0.822 mW | 4.4% (0.684 mW) | met |
| 720p30 standard-cell power | at most 70% of full load, and at most 1.0.1's 11.640 mW | 57.9% (9.113 mW) | met |
| static IR drop per rail | at most 3% | 0.061% (0.73 mV) (fed at assumed TopMetal2 crossings) | met |
| outline | frozen at 2241.1 x 1723.7 um (1.3:1, 54% at the RTL freeze) | die as frozen, 53.96% at the floorplan, 58.41% after routing and the ECO | met |
| layers | Metal1 to TopMetal1 | signals Metal2 to TopMetal1, supply pins on TopMetal1 | met |
| DRC and LVS (kit decks) | clean | DRC clean, LVS clean (SRAMs as the kit's black boxes) | met |
| RTL coverage | 90% of lines and branches | 98.6% of lines, 97.7% of branches | met |
| transform lanes | 7 to 12 accepted | 7, 8 (delivered) and 12 pass `make lanes` bit-exact; with every MB on the transform path 7 lanes take exactly 0.875 samples per cycle | met |
| rate control at 250 Mb/s | no input stall at 720p50 and 720p30 | bench `link`: flat-to-detailed and half-masked pictures at both timings and a link 1% slow over 20 stripes, 0 stalled cycles; `make link-frame`: the 1% slow link over a whole frame, 0 stalled cycles, bit-exact | met |
| hand-off views | LEF and Liberty agree with the layout and sign-off | `make check-views` passes: the LEF matches the delivered DEF, and every port of both Liberty views is within 11.1 ps (slow) and 6.0 ps (fast) of sign-off, 50 ps allowed | met |
| ECO on the routed layout | logic, ports, pins, outline, clock tree and every other cell's place kept | sign-off's frozen check passes: 16 port buffers moved, 10 buffers added, none resized; no clock wire moved (DEF comparison of 6,115 clock nets) | met |

Synthesis gives 39,756 cells (37,445 logic cells) with 9,718 flops, and the
routed layout holds 55,211. The locked limits allow 66,000 cells, about twice
the specification's estimate of 31,000; the design needs eight transform lanes
and the plan's storage, and no function was cut or padded to approach that
estimate.

## Power

Standard-cell and SRAM power from the bench's activity on the routed netlist
of the delivered layout, with the routed parasitics, at the typical corner
(1.20 V, 25 C) (`make power-figures`). SRAM figures are estimates, because the
kit's SRAM Liberty gives one energy per clock edge for each state of the
enables and the layout holds the SRAMs as abstracts. Release 1.1's figures are
from run r21, release 1.0.1's from runs r17 and r19.

| run | window | standard cells, 1.1 | standard cells, 1.0.1 | SRAMs (estimate) |
|---|---|---|---|---|
| idle | 331.5 to 501.7 us | 0.684 mW | 0.822 mW | 0.003 mW |
| 720p30 | 1.9 to 742.6 us | 9.113 mW | 11.640 mW | 1.854 mW |
| full load | 1.9 to 524.7 us | 15.731 mW | 19.380 mW | 4.859 mW |

Sign-off's own power check, on its workload run over 679 us, gives 19.702 mW
with 0.484 mW in the SRAMs (23.523 and 0.482 mW on release 1.0.1).

## Using it

The project needs the `signoff` command, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), with OpenROAD-flow-scripts and the IHP SG13G2 PDK.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants under sign-off, the flow through placement with its gates, equivalence and early sign-off, and the floorplan check's failing case |
| `make unit` | unit testbenches of every unit against the reference model |
| `make lanes` | the top-level testbench at 7, 8 and 12 transform lanes, with each run's throughput |
| `make link-frame` | the slow-link case of the testbench over a whole 720p frame (90 stripes), outside the sign-off bench's time limit |
| `make equivalence-netlists GOLDEN_NETLIST=FILE` | the synthesized netlist against another synthesis of the design, register by register |
| `make bench` | the top-level testbench under sign-off |
| `make final` | synthesis to GDS, then the ECO on the routed layout, which gives the delivered layout, with its picture; the ECO's checks (no clock wire moved, the committed frozen exceptions equal those of its report) run on every call |
| `make eco-frozen` | writes the sign-off configuration's frozen exceptions (`signoff/venc_eco_frozen.toml`) from the ECO's report, after a change to the design or the flow |
| `make base` | the flow's layout alone, before the ECO |
| `make views` | hand-off views from the delivered layout: GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, both SDC files |
| `make check-views` | the views as chip integration uses them: the LEF against the routed DEF and the outline, each Liberty file in a wrapper against the sign-off port slacks |
| `make check-views-bad` | the views check on three bad views, each of which it must name |
| `make signoff` | the delivered layout, then the whole sign-off run (`signoff/venc_eco.toml`) and the project checks on it; `SIGNOFF_FLAGS=--record` keeps its figures |
| `make signoff-base` | the whole sign-off run on the flow's layout before the ECO (`signoff/venc.toml`) |
| `make check-own` | the project's own checks (scan shift, four-state reset, gating, insertion delay, utilization, power with its breakdown by clock class and unit, multipliers) |
| `make power-figures` | standard-cell and SRAM power at idle, 720p30 and full load for hand-off |
| `python3 scripts/clock_network.py` | the clock network of a routed netlist and DEF by class, driver and place, with each class's power from the power check's reports |

`.ci/run` calls `make ci`. From a fresh clone of commit 5fb0bf9 with an
empty HOME and no other environment than the search path it passed in 5.9
minutes.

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

- The clock tree's insertion delay moves by up to 0.4 ns between neighbouring
  settings of the leaf gate groups and of the tree (`runs/r20_leaf_gate_grouping.rst`).
  The delivered layout has 2.398 ns against the limit of 2.7 ns, and a change
  to the design or the flow must take that figure again.
- The cell power goal of sign-off is met by 0.37 mW (19.218 of 19.584 mW).
- The signal pins moved against release 1.0.1 within their edges and regions,
  because the pin placer follows the placed logic (`doc/integration.rst`,
  Pins). A chip floorplan made for 1.0.1 must take the new LEF. With every pin
  held where 1.0.1 had it, the ECO's router moved one clock wire, so that
  layout was not taken.
- 410 flops still see every clock edge of their open root gate with no leaf
  gate. Among them are `u_apb`'s `config_current` and `config_staged` (134
  flops), whose load enables synthesis keeps as multiplexers; their clock pins
  take 0.57 mW at full load. Gating them needs an RTL change, which this
  release did not make.
- Below the leaf gates the tree builder still drives most flops through small
  inverters with one to four flops each (3,385 drivers of flops). A slower
  slew aim and a looser skew bound were tried and made both power and
  insertion worse (r20).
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
