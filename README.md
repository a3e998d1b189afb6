# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. One layout serves two speed grades, 117.5 MHz and 130 MHz, and
sustains one sample per cycle. It holds eight SRAMs and about 40,000 cells.

<img src="runs/venc_layout.png" alt="layout" width="360">

**Release 2.2.1** is release 2.2's RTL on a new layout that meets the idle
power target of 0.822 mW at both grades (0.746 mW at 117.5 MHz, 0.802 mW at
130 MHz). After the clock tree is built, the flow now takes out the chains of
buffers that delayed the free-clock flops to the latest register and sizes
the `apb_pclk` trunk as well as the `clk` one, both of which switch in every
cycle. The flow also gives `scan_en` a branch of its own to the early-clocked
root gates and free-clock flops, and times the test-mode reset bound from the
tree on, which the ECO had closed alone. Release 2.2 mended three faults of
release 2.1: two reads of one CTX port in consecutive cycles of the SRAM
test return both words, rate control no longer stalls the input on grainy
content within the operating limit, and STALL_COUNT counts a refused cycle
once after a core reset.

## Targets

| target | limit | 117.5 MHz | 130 MHz | run | status |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +1.101 ns (func), +2.299 ns (shift) | +0.281 ns (func), +1.479 ns (shift) | r48 | met |
| hold, every mode and corner | slack at least 0 | +0.119 ns (func, fast) | +0.119 ns (func, fast) | r48 | met |
| slack, grounded fill under a grounded TopMetal2 sheet | setup at least 0, hold at least +0.05 ns | setup +0.920 ns, hold +0.090 ns | setup +0.100 ns, hold +0.090 ns | r48 | met |
| clock insertion delay, slow corner | at most 2.7 ns | 2.120 ns; 2.198 ns with sign-off's extraction | the same | r48 | met |
| insertion, worst bound of `make fill-bound` | at most 2.5 ns | 2.276 ns | 2.276 ns | r48 | met |
| `clk` pin in the timing views | at most 0.03 pF | 0.010 pF (slow) | the same | r48 | met |
| clock nets marked CLOCK in the DEF | every net | 5,218 of 5,218 | the same | r48 | met |
| port budgets | slack at least 0 at every port | +2.458 ns setup (`msk_valid`) | +1.638 ns setup (`msk_valid`) | r48 | met |
| outline and pins | 2241.1 x 1723.7 um and pin plan 2.0, frozen | as frozen, 58.7% utilization | the same | r48 | met |
| layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2 | the same | r48 | met |
| scan chain ends | within 400 um of their pins | 23 to 370 um | the same | r48 | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | r48 | met |
| rate control at 250 Mb/s | no input stall within the operating limit | 0 stalls over a frame of grain (`make link-grain`) | 0 stalls over a frame of detailed tissue on a 1% slow link and over a frame of grain (`make link-frame`, `make link-grain`) | r46, RTL unchanged since | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,750 | the same | r48 | met |
| full-load standard-cell power | at most 16.47 mW | 13.972 mW | 15.439 mW | r48 | met |
| sign-off cell power | at most 19.584 mW | 17.141 mW | 18.934 mW | r48 | met |
| idle standard-cell power | at most 15% of full load and 0.822 mW | 5.3% (0.746 mW) | 5.2% (0.802 mW) | r48 | met |
| 720p30 standard-cell power | at most 70% of full load and 11.640 mW | 55.1% (7.693 mW) | 52.0% (8.025 mW) | r48 | met |
| static IR drop per rail | at most 3% | 0.096% (VDD) | 0.106% (VDD) | r48 | met |
| DRC (main and extra rules, own fill rules), LVS | clean | clean | clean | r48 | met |
| density, kit rules | kit minima and maxima | not run on r48's GDS; all passed but TM2.c on r46's | the same | r46 | TM2.c the chip's; not judged on r48 |
| Metal2 to Metal4 density | 40% aim | 38.08, 38.91, 38.03% | the same | r48 | missed, clock keep-outs |
| RTL coverage | 90% lines and branches | 98.7%, 97.8% | 98.7%, 97.8% | r48 | met |
| mutants | 85% of all, 70% of control | 86.7%, 85.0% | 86.7%, 85.0% | r48 | met |
| equivalence and crossings | pass | pass | pass | r48 | met |
| transform lanes | 7 to 12 accepted | not run at 8.51 ns | 7, 8 and 12 pass | r46, RTL unchanged since | met at 7.69 ns |
| hand-off views | ports within 50 ps of sign-off | 6.2 ps slow, 3.5 ps fast | 6.2 ps slow, 3.5 ps fast | r48 | met |
| spare cells | about 1.5%, within 200 um | 2.0%, farthest 198.5 um | the same | r48 | reach met, 2.0% |
| cells | at most 66,000 (lock) | 39,744 synthesized | the same | r48 | met |
| CI at the release commit | within 20 minutes | 22.8 minutes, beside the release runs | | r48 | missed, idle machine not measured |

Sign-off times the layout without fill, since its extraction leaves the fill
out, and `make fill-bound` bounds the fill's effect from sign-off's own
extraction. The specification estimates about 31,000 cells. The design needs
eight transform lanes and the plan's storage, and no function was cut or
padded to approach that figure.

Release 2.2 missed the idle target at both grades (0.825 and 0.886 mW,
run r46): its `clk` trunk delayed the 36 free-clock flops to the latest
register through chains of single buffers, and the `apb_pclk` trunk kept
the tree builder's 16- and 8-drive buffers. Release 2.2.1 takes 10 of those
buffers out and sizes both trunks, and the two trunks draw 0.479 mW at idle
at 130 MHz against 0.562 mW (runs r47, r48).

## Sign-off

The project's sign-off is the `signoff` command. Each grade has a release
configuration and a density configuration, and both judge the one delivered
layout (`signoff/venc_delivered.toml`):

| configuration | what it judges | 117.5 MHz | 130 MHz | run |
|---|---|---|---|---|
| `signoff/venc_release.toml`, `signoff/venc_130.toml` (`make signoff`) | every check of the block, DRC with the fill, LVS, frozen, power goal | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | r48 |
| the same with `--release` (`make signoff-release`) | the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | r48 |
| `signoff/venc_release_density.toml`, `signoff/venc_130_density.toml` (`make signoff-density`) | the kit's density rules, drc alone | not run on r48's GDS (r46: drc open on TM2.c alone) | not run | r46 |
| the project checks (`make check-own`, part of `make signoff`) | scan, X propagation, gating, insertion, utilization, power and its targets, layers, clock nets | every check passes | every check passes | r48 |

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
| 2.2.1 | 7c9f854 | release 2.2's RTL, with the free-clock flops' delay chains taken out of the `clk` trunk, both trunks sized, a `scan_en` branch to the trunk's sinks and the test-mode resets timed from the tree on | `make final` on main | r47, r48 |
| 2.2 | 80eeb70 | one flow from `rtl/` with the three faults mended, closed at 7.69 ns, two grades | `make final` at 80eeb70 | r45, r46 |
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

- Idle power keeps 0.020 mW of room to the 0.822 mW target at 130 MHz (0.802 mW) and 0.076 mW at 117.5 MHz.
- The free-clock flops at the gate bank now take their clock about 0.4 ns earlier than in release 2.2. The root gate enables among them take `tst_en`, so they count as port registers, and `rbuf_on` lies 0.373 ns from the mean arrival that the port budgets count from, against sign-off's bound of 0.5 ns (0.115 ns in release 2.2). The `tst_en` budget keeps +1.717 ns at 130 MHz (integration notes, Clocks).
- The functional setup slack at 130 MHz is +0.281 ns, against +0.381 ns in release 2.2, on a path inside the predictor.
- At 117.5 MHz the record run of the sign-off command was killed for memory beside the other release runs and was run again on its own (SIGNOFF PASS), so `make signoff` passed there in two runs, not in one (r48).
- CI at the release commit took 22.8 minutes beside the release runs, over its 20-minute target. The bench's runs take about 48 s, and the mutants check repeats them for each mutant (844 s of the CI run). No run on an idle machine was made.
- TM2.c stays open in the density run for the chip, as above. The density configuration was not run on release 2.2.1's GDS; r48 gives the density figures by layer from `scripts/density_figures.py` alone. Its last run is release 2.2's at 117.5 MHz (r46).
- Metal2 to Metal4 fill reaches 38.0 to 38.9%, short of the 40% aim. The clock keep-outs limit it.
- Sign-off's extraction and the views' SPEF leave the fill out. The bound with grounded fill under a grounded TopMetal2 sheet holds, at 130 MHz with 0.100 ns of setup.
- The 1 um that the fill keeps clear over each clock wire is an assumption (review F3).
- Spare cells are 2.0% of the cells, not about 1.5%, to keep every register within 200 um (review V5).
- No 720p60 link case has run: the testbench's link cases cover 720p50 and 720p30 timing (review T3).
- The rate estimate counts steps along the line only. Flat lines at random levels code to 23,688 bits a stripe at level 0 against an estimate of 3,840 (`make rate-probe`), beyond the 12,288 bits that RATE_TARGET leaves for the estimate's error, though still under the link's 53,333. No bench case runs such content.
- The rate controller's cost tables come from synthetic test pictures, grain among them.
- Release 1.4's idle target of 0.67 mW is not met.
- Only `make final` and the targets that lead to it take the build lock. The stage targets are for one build at a time (review T6).
- The pixel wires run 1.4 mm. No chip-level route or LVS of the views was run.
- The 7-lane build passes the testbench but was not laid out.
- The mutants check leaves the same seven survivors at both grades, three of them killed by unit tests.
- DRC takes the SRAMs as black boxes, and SRAM power figures are estimates.
- The locked cells limit of 66,000 stands against the specification's 31,000.
- The metal-only change's scripts (`flow/metal_eco.tcl`, `flow/metal_eco_edits.tcl`, `tools/metal_eco_route.tcl`, `make eco-rtl`, `eco-synth` and `metal-eco`) are outside `make final` and CI. They built release 1.4 at d94b3be.
