# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. It runs at 117.5 MHz, sustains one sample per cycle, and holds
eight SRAMs and about 42,000 cells.

![layout](runs/venc_layout.png)

**Release 1.0.1** is the commit that carries this page. It delivers the
layout of release 1.0 (commit 235b989, runs r14 and r16) after a scripted ECO
on its routed database, which moved the scan ports' buffers beside their pins
and buffered the drivers near their limits, so that the hand-off timing views
agree with sign-off at every port. Its design, constraints, flow and tool
settings are those of commit 8c677b7. A clean checkout with an
empty `build/` rebuilds the flow's layout of r14 byte for byte, applies the
ECO and gives **SIGNOFF PASS** on the delivered layout, with every project
check and the views check passing under `make signoff`, `make views` and
`make check-views` (run r17, `runs/r17_eco_views.rst`). Run r18 repeated it
from a clean checkout of commit 862d299, whose build inputs are those of
8c677b7: the same delivered DEF byte for byte, SIGNOFF PASS with the record
check against r17, every project check and the views check passing
(`runs/r18_release_repeat_eco.rst`). The block is signed off at its targets. The open items are listed at the end of this page.

## Targets

Every figure below is from run r17: `make signoff` of commit
8c677b7 from a clean checkout, which rebuilt synthesis, the flow's
layout and the ECO, ran the whole sign-off command on the delivered layout and
then `make check-own` on the same layout, followed by `make views` and
`make check-views`. The lane counts come from `make lanes` and the whole-frame
link from `make link-frame`, both on the RTL of this release, which the ECO
leaves as it is. Release 1.0's figures (runs r14 and r16, the flow's layout
before the ECO) are in their records.

| target | limit | measured | status |
|---|---|---|---|
| core clock, 117.5 MHz, slow corner 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +0.938 ns, hold slack +0.072 ns (both modes, three corners) | met |
| clock insertion delay, slow corner with OCV | at most 2.7 ns | 2.333 ns (project check); sign-off's mean clock arrival 2.119 ns | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,718 | met |
| lane multipliers at rest without data | no toggles | 0 toggles (idle and all-masked runs) | met |
| idle standard-cell power | at most 15% of full load | 4.2% (0.822 of 19.380 mW) | met |
| 720p30 standard-cell power | at most 70% of full load | 60.1% (11.640 mW) | met |
| static IR drop per rail | at most 3% | 0.082% (0.99 mV) (fed at assumed TopMetal2 crossings) | met |
| outline | frozen at 2241.1 x 1723.7 um (1.3:1, 54% at the RTL freeze) | die as frozen, 55.27% at the floorplan, 59.43% after routing and the ECO | met |
| layers | Metal1 to TopMetal1 | signals Metal2 to TopMetal1, supply pins on TopMetal1 | met |
| DRC and LVS (kit decks) | clean | DRC clean, LVS clean (SRAMs as the kit's black boxes) | met |
| RTL coverage | 90% of lines and branches | 98.6% of lines, 97.7% of branches | met |
| transform lanes | 7 to 12 accepted | 7, 8 (delivered) and 12 pass `make lanes` bit-exact; with every MB on the transform path 7 lanes take exactly 0.875 samples per cycle | met |
| rate control at 250 Mb/s | no input stall at 720p50 and 720p30 | bench `link`: flat-to-detailed and half-masked pictures at both timings and a link 1% slow over 20 stripes, 0 stalled cycles; `make link-frame`: the 1% slow link over a whole frame, 0 stalled cycles, bit-exact | met |
| hand-off views | LEF and Liberty agree with the layout and sign-off | `make check-views` passes: the LEF matches the delivered DEF, and every port of both Liberty views is within 22.7 ps (slow) and 11.7 ps (fast) of sign-off, 50 ps allowed | met |
| ECO on the released layout | logic, ports, pins, outline, clock tree and every other cell's place kept | sign-off's frozen check passes: 17 cells moved (16 port buffers and one resized buffer), 11 buffers added, 1 resized, 92 nets rerouted | met |

Synthesis gives 41,678 cells (39,105 logic cells) with 9,718 flops. The
locked limits allow 66,000 cells, about twice the specification's estimate of
31,000; the design needs eight transform lanes and the plan's storage, and no
function was cut or padded to approach that estimate.

## Power

Standard-cell and SRAM power from the bench's activity on the routed netlist
of r17, the delivered layout, with the routed parasitics, at the typical corner (1.20 V, 25 C)
(`make power-figures`). SRAM figures are estimates, because the kit's SRAM
Liberty gives one energy per clock edge for each state of the enables and the
layout holds the SRAMs as abstracts.

| run | window | standard cells | SRAMs (estimate) |
|---|---|---|---|
| idle | 331.5 to 501.7 us | 0.822 mW | 0.003 mW |
| 720p30 | 1.9 to 742.6 us | 11.640 mW | 1.854 mW |
| full load | 1.9 to 524.7 us | 19.380 mW | 4.859 mW |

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
| `make final` | synthesis to GDS, then the ECO on the routed layout, which gives the delivered layout, with its picture |
| `make base` | the flow's layout alone, before the ECO |
| `make views` | hand-off views from the delivered layout: GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, both SDC files |
| `make check-views` | the views as chip integration uses them: the LEF against the routed DEF and the outline, each Liberty file in a wrapper against the sign-off port slacks |
| `make check-views-bad` | the views check on three bad views, each of which it must name |
| `make signoff` | the delivered layout, then the whole sign-off run (`signoff/venc_eco.toml`) and the project checks on it; `SIGNOFF_FLAGS=--record` keeps its figures |
| `make signoff-base` | the whole sign-off run on the flow's layout before the ECO (`signoff/venc.toml`) |
| `make check-own` | the project's own checks (scan shift, four-state reset, gating, insertion delay, utilization, power with its breakdown by clock class and unit, multipliers) |
| `make power-figures` | standard-cell and SRAM power at idle, 720p30 and full load for hand-off |

`.ci/run` calls `make ci`. From a fresh clone of commit 7fe9ea8 with an
empty HOME and no other environment than the search path it passed in 6.8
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

- The ECO's frozen check lists the cells that it moved by name. They follow
  from the flow's layout, so a change to the design or the flow needs that
  list written again from the ECO's report (`6_eco.txt`).
- The ECO's detailed routing moved the wires of two clock nets beside its new
  routes, which raised the latest clock arrival from 2.310 to 2.333 ns. The
  frozen check keeps the clock tree's cells and sinks but not its wires.
- After the ECO the CTX SRAM's read pin `A_DOUT[22]` carries 51.86 fF against
  its limit of 64 fF at the slow corner, 81% of it. It passes, but it is above
  the 80% at which the ECO buffers a driver, since the ECO's own new wires lie
  beside it (`runs/r17_eco_views.rst`).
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
  passes (37 s in the session of r18), but it is not part of sign-off.
- The sign-off mutants check leaves eight survivors, since it runs only the
  top-level testbench. Unit tests kill four of them, among them a root gate
  that never closes, and the records show that the other four change no
  output (`runs/mutants_r07_survivors.rst`, `runs/mutants_release_survivors.rst`).
- The band straps of Metal5 that the plan asks for were taken out after they
  broke the TopVia1 spacing rule; the bands are fed from the TopMetal1 straps.
- The locked limits give `cells = 66000`, about twice the specification's
  estimate of about 31,000 cells. The size check passes either way.
