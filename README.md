# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. One layout serves two speed grades, 117.5 MHz and 130 MHz, and
sustains one sample per cycle. It holds eight SRAMs and about 40,000 cells.

<img src="runs/venc_layout.png" alt="layout" width="360">

**Release 2.2** mends three faults of release 2.1 and is a new layout from
`rtl/` at both grades. Two reads of one CTX port in consecutive cycles of
the SRAM test now return both words, rate control no longer stalls the
input on grainy content within the operating limit, and STALL_COUNT counts
a refused cycle once after a core reset. The rate controller's cost tables
now cover grain at every activity class. The ECO on the routed layout also
closes the test-mode reset bound, which the flow does not time. The idle
power target of 0.822 mW is missed at both grades (below).

## Targets

| target | limit | 117.5 MHz | 130 MHz | run | status |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +1.201 ns (func), +1.280 ns (shift) | +0.381 ns (func), +0.460 ns (shift) | r46 | met |
| hold, every mode and corner | slack at least 0 | +0.119 ns (func, fast) | +0.119 ns (func, fast) | r46 | met |
| slack, grounded fill under a grounded TopMetal2 sheet | setup at least 0, hold at least +0.05 ns | setup +0.901 ns, hold +0.090 ns | setup +0.081 ns, hold +0.090 ns | r46 | met |
| clock insertion delay, slow corner | at most 2.7 ns | 2.138 ns; 2.209 ns with sign-off's extraction | the same | r46 | met |
| insertion, worst bound of `make fill-bound` | at most 2.5 ns | 2.286 ns | 2.286 ns | r46 | met |
| `clk` pin in the timing views | at most 0.03 pF | 0.018 pF (slow) | the same | r46 | met |
| clock nets marked CLOCK in the DEF | every net | 5,228 of 5,228 | the same | r46 | met |
| port budgets | slack at least 0 at every port | +2.467 ns setup (`msk_valid`) | +1.647 ns setup (`msk_valid`) | r46 | met |
| outline and pins | 2241.1 x 1723.7 um and pin plan 2.0, frozen | as frozen, 58.8% utilization | the same | r46 | met |
| layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2 | the same | r46 | met |
| scan chain ends | within 400 um of their pins | 23 to 370 um | the same | r46 | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | r46 | met |
| rate control at 250 Mb/s | no input stall within the operating limit | 0 stalls over a frame of grain (`make link-grain`) | 0 stalls over a frame of detailed tissue on a 1% slow link and over a frame of grain (`make link-frame`, `make link-grain`) | r46 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,750 | the same | r46 | met |
| full-load standard-cell power | at most 16.47 mW | 14.061 mW | 15.533 mW | r46 | met |
| sign-off cell power | at most 19.584 mW | 17.224 mW | 19.022 mW | r46 | met |
| idle standard-cell power | at most 15% of full load and 0.822 mW | 5.9% (0.825 mW) | 5.7% (0.886 mW) | r46 | 15% met, 0.822 mW missed |
| 720p30 standard-cell power | at most 70% of full load and 11.640 mW | 55.3% (7.774 mW) | 52.2% (8.110 mW) | r46 | met |
| static IR drop per rail | at most 3% | 0.102% (VDD) | 0.113% (VDD) | r46 | met |
| DRC (main and extra rules, own fill rules), LVS | clean | clean | clean | r46 | met |
| density, kit rules | kit minima and maxima | all pass but TM2.c | not run in r46 (the same GDS) | r46 | TM2.c the chip's |
| Metal2 to Metal4 density | 40% aim | 38.07, 38.79, 38.01% | the same | r46 | missed, clock keep-outs |
| RTL coverage | 90% lines and branches | 98.7%, 97.8% | 98.7%, 97.8% | r46 | met |
| mutants | 85% of all, 70% of control | 86.7%, 85.0% | 86.7%, 85.0% | r46 | met |
| equivalence and crossings | pass | pass | pass | r46 | met |
| transform lanes | 7 to 12 accepted | not run at 8.51 ns | 7, 8 and 12 pass | r46 | met at 7.69 ns |
| hand-off views | ports within 50 ps of sign-off | 5.7 ps slow, 3.2 ps fast | the same | r46 | met |
| spare cells | about 1.5%, within 200 um | 2.0%, farthest 198.5 um | the same | r46 | reach met, 2.0% |
| cells | at most 66,000 (lock) | 39,744 synthesized | the same | r46 | met |
| CI at the release commit | within 20 minutes | 20.5 and 22.5 minutes, beside the release runs | | r46 | missed, idle machine not measured |

Sign-off times the layout without fill, since its extraction leaves the fill
out, and `make fill-bound` bounds the fill's effect from sign-off's own
extraction. The specification estimates about 31,000 cells. The design needs
eight transform lanes and the plan's storage, and no function was cut or
padded to approach that figure.

Idle power misses the specification's 0.822 mW at both grades, so `make
signoff`, which runs the power targets among the project checks, ends in
FAIL at both grades although the sign-off command passes. The `clk` trunk
above the root gates switches in every cycle and drew 0.472 mW at idle at
130 MHz, against 0.357 mW in release 2.1. The clock tree builder made the
new layout's trunk 73 buffers and 16 levels deep (54 and 13 in release 2.1),
and the trunk sizing step could shrink only 4 of them (run r46). The
requirements' idle limit, 15% of full load, holds with 5.7 and 5.9%.

## Sign-off

The project's sign-off is the `signoff` command. Each grade has a release
configuration and a density configuration, and both judge the one delivered
layout (`signoff/venc_delivered.toml`):

| configuration | what it judges | 117.5 MHz | 130 MHz | run |
|---|---|---|---|---|
| `signoff/venc_release.toml`, `signoff/venc_130.toml` (`make signoff`) | every check of the block, DRC with the fill, LVS, frozen, power goal | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | r46 |
| the same with `--release` (`make signoff-release`) | the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | r46 |
| `signoff/venc_release_density.toml`, `signoff/venc_130_density.toml` (`make signoff-density`) | the kit's density rules, drc alone | drc open on TM2.c alone | not run in r46, stopped for memory (the same GDS and rules as at 117.5 MHz) | r46 |
| the project checks (`make check-own`, part of `make signoff`) | scan, X propagation, gating, insertion, utilization, power and its targets, layers, clock nets | every check passes but the idle power target | the same | r46 |

TM2.c, the kit's TopMetal2 global minimum, can't be met over a block that
draws no TopMetal2, which the specification gives to the chip. Its rows in
`signoff/pending` say so, and `make check-chip-layers` holds the block off
the chip's layers (integration notes, Density and fill).

## Using it

The project needs the `signoff` command, OpenROAD-flow-scripts, the IHP
SG13G2 PDK and the synthesis, router, simulator and equivalence tools that
`tools/README.rst` names.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): testbench, coverage and mutants at 7.69 ns and the testbench at 8.51 ns, the rate controller's tables and estimate error, the flow through placement with its checks, equivalence, early sign-off at both grades and the check cases |
| `make final` | `rtl/` to the delivered GDS, closed at 7.69 ns: synthesis, floorplan with spares, placement with scan chains, clock tree, routing with decaps, the ECO on the routed layout, metal fill, and the picture |
| `make signoff` | `make final`, then the whole sign-off run and the project checks (`make check-own`) of both grades side by side; `SIGNOFF_FLAGS=--record` keeps the figures |
| `make signoff-release`, `make signoff-density` | the release bars, and the kit's density rules with each layer's density, at both grades |
| `make fill-bound`, `make insertion-parts` | slack and insertion with the fill grounded and under a TopMetal2 sheet; where each sink's insertion delay goes |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, LVS netlist, Liberty, SPEF, an SDC for each grade and mode) and their check against the layout and sign-off |
| `make link-frame`, `make link-grain` | the testbench's slow-link and grain cases over a whole 720p frame at 250 Mb/s, outside sign-off |
| `make rate-tables`, `make check-rate` | the rate controller's cost tables from the test pictures, and the check that the model holds them and that the estimate's running error stays within RATE_TARGET's allowance |

Check targets judge the grade that `GRADE` names (`130`, the default, or
`117_5`). Every make target is listed in `doc/release_notes.rst` (Make
targets). A stage is redone only when its inputs' content changes, and
targets that lead to `make final` may start side by side. Keep `build/` as a
link to a folder outside the checkout.

## Releases

| release | commit | delivered layout | how it is rebuilt | records |
|---|---|---|---|---|
| 2.2 | 80eeb70 | one flow from `rtl/` with the three faults mended, closed at 7.69 ns, two grades | `make final` on main | r45, r46 |
| 2.1 | 6d2a666 | one flow from `rtl/`, closed at 7.69 ns, two grades | `make final` at 6d2a666 (r46: its three DEFs byte for byte) | r43, r44 |
| 2.0 | f02fa6a | one flow from `rtl/`, pin plan 2.0 | `make final` at f02fa6a (r44: its three DEFs byte for byte) | r41, r42 |
| 1.5.1 | ae3236a | release 1.5's, signed off as a block | `make final` at ae3236a (r42: its three DEFs byte for byte) | r40 |
| 1.5 | 8a4060d | release 1.4's layout with metal fill | `make final` at ae3236a or 8a4060d | r36 to r39 |
| 1.4 | d94b3be | release 1.3's layout after the metal-only change | `make final` at ae3236a or d94b3be | r34, r35 |
| 1.3 | 3f82fb3 | decaps, spares and folded scan chains, then the ECO | `make final` at ae3236a or 3f82fb3 | r31 to r33 |
| 1.2, 1.1, 1.0.1, 1.0 | eeba7b5, 8de539f, 82753d7, 235b989 | the flow's layout with its ECOs (frozen pins, leaf gates by location, scan ports) | `make final` at each commit | r14 to r30 |

Each release's changes and its targets against the one before are in
`doc/release_notes.rst`.

## Open items

The detail and the figures are in `doc/release_notes.rst` (Open items in
detail).

- Idle power is 0.825 mW at 117.5 MHz and 0.886 mW at 130 MHz, over the 0.822 mW target, from a deeper `clk` trunk (above). `make signoff` fails there alone.
- CI at the release commit took 20.5 and 22.5 minutes beside the release runs, over its 20-minute target. The bench's runs grew from 34.5 to about 42 s with the new cases, and the mutants check repeats them. No run on an idle machine was made.
- TM2.c stays open in the density run for the chip, as above. The density run at 130 MHz, on the same GDS, was stopped for memory in r46.
- Metal2 to Metal4 fill reaches 38.0 to 38.8%, short of the 40% aim. The clock keep-outs limit it.
- Sign-off's extraction and the views' SPEF leave the fill out. The bound with grounded fill holds, at 130 MHz with 0.081 ns of setup.
- The 1 um that the fill keeps clear over each clock wire is an assumption (review F3).
- Spare cells are 2.0% of the cells, not about 1.5%, to keep every register within 200 um (review V5).
- No 720p60 link case has run: the testbench's link cases cover 720p50 and 720p30 timing (review T3).
- The rate estimate counts steps along the line only. Flat lines at random levels code to 23,688 bits a stripe at level 0 against an estimate of 3,840 (`make rate-probe`), beyond the 12,288 bits that RATE_TARGET leaves for the estimate's error, though still under the link's 53,333. No bench case runs such content.
- The rate controller's cost tables come from synthetic test pictures, grain among them.
- Release 1.4's idle target of 0.67 mW is not met, nor is 0.822 mW (above).
- Only `make final` and the targets that lead to it take the build lock. The stage targets are for one build at a time (review T6).
- The pixel wires run 1.4 mm. No chip-level route or LVS of the views was run.
- The 7-lane build passes the testbench but was not laid out.
- The mutants check leaves the same seven survivors at both grades, three of them killed by unit tests.
- DRC takes the SRAMs as black boxes, and SRAM power figures are estimates.
- The locked cells limit of 66,000 stands against the specification's 31,000.
- The metal-only change's scripts (`flow/metal_eco.tcl`, `flow/metal_eco_edits.tcl`, `tools/metal_eco_route.tcl`, `make eco-rtl`, `eco-synth` and `metal-eco`) are outside `make final` and CI. They built release 1.4 at d94b3be.
