# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. One layout serves two speed grades, 117.5 MHz and 130 MHz, and
sustains one sample per cycle. It holds eight SRAMs and about 40,000 cells.

<img src="runs/venc_layout.png" alt="layout" width="360">

**Release 2.1** adds the 130 MHz grade (`clk` at 7.69 ns) to the 117.5 MHz
one on the same function, outline, pin plan 2.0 and modes, so one GDS serves
both. The flow closes the layout at 7.69 ns. The clock tree builder now sizes
each tree's root by its load, which takes 0.8 mW off the tree below the root
gates at full load at 130 MHz, and a buffer beside the `clk` pin drives the
trunk, so the pin presents 0.010 pF. No pin moves. A 720p60 source loads the
130 MHz grade to 85% (integration notes, Frame rates).

## Targets

| target | limit | 117.5 MHz | 130 MHz | run | status |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +1.351 ns (func), +1.686 ns (shift) | +0.531 ns (func), +0.866 ns (shift) | r44 | met |
| hold, every mode and corner | slack at least 0 | +0.121 ns (func, fast) | +0.121 ns (func, fast) | r44 | met |
| slack, grounded fill under a grounded TopMetal2 sheet | setup at least 0, hold at least +0.05 ns | setup +1.259 ns, hold +0.089 ns | setup +0.439 ns, hold +0.089 ns | r44 | met |
| clock insertion delay, slow corner | at most 2.7 ns | 1.978 ns; 2.043 ns with sign-off's extraction | the same | r44 | met |
| insertion, worst bound of `make fill-bound` | at most 2.5 ns | 2.128 ns | 2.128 ns | r44 | met |
| `clk` pin in the timing views | at most 0.03 pF | 0.010 pF (slow) | the same | r44 | met |
| clock nets marked CLOCK in the DEF | every net | 5,205 of 5,205 | the same | r44 | met |
| port budgets | slack at least 0 at every port | +2.129 ns setup (`msk_valid`) | +1.309 ns setup (`msk_valid`) | r44 | met |
| outline and pins | 2241.1 x 1723.7 um and pin plan 2.0, frozen | as frozen, 58.6% utilization, 401 pins at the plan | the same | r44 | met |
| layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2 | the same | r44 | met |
| scan chain ends | within 400 um of their pins | 28 to 379 um | the same | r44 | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | r44 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,718 | the same | r44 | met |
| full-load standard-cell power | at most 16.47 mW | 13.971 mW | 15.436 mW | r44 | met |
| sign-off cell power | at most 19.584 mW | 17.000 mW | 18.777 mW | r44 | met |
| idle standard-cell power | at most 15% of full load and 0.822 mW | 4.9% (0.688 mW) | 4.8% (0.737 mW) | r44 | met |
| 720p30 standard-cell power | at most 70% of full load and 11.640 mW | 55.2% (7.712 mW) | 52.1% (8.049 mW) | r44 | met |
| static IR drop per rail | at most 3% | 0.170% (VDD) | 0.188% (VDD) | r44 | met |
| DRC (main and extra rules, own fill rules), LVS | clean | clean | clean | r44 | met |
| density, kit rules | kit minima and maxima | all pass but TM2.c | the same | r44 | TM2.c the chip's |
| Metal2 to Metal4 density | 40% aim | 37.80, 38.69, 38.52% | the same | r44 | missed, clock keep-outs |
| RTL coverage | 90% lines and branches | 98.6%, 97.7% | 98.6%, 97.7% | r44 | met |
| mutants | 85% of all, 70% of control | 86.7%, 85.0% | 86.7%, 85.0% | r44 | met |
| equivalence and crossings | pass | pass | pass | r44 | met |
| transform lanes | 7 to 12 accepted | 7, 8 and 12 pass (r42) | 7, 8 and 12 pass | r44 | met |
| rate control at 250 Mb/s | no input stall | 0 stalls over a frame (r42) | 0 stalls over a frame | r44 | met |
| hand-off views | ports within 50 ps of sign-off | 9.2 ps slow, 6.3 ps fast | the same | r44 | met |
| spare cells | about 1.5%, within 200 um | 2.0%, farthest 198.5 um | the same | r44 | reach met, 2.0% |
| cells | at most 66,000 (lock) | 39,599 synthesized | the same | r44 | met |
| CI at the release commit | within 20 minutes | 12.9 minutes | | r44 | met |

Sign-off times the layout without fill, since its extraction leaves the fill
out, and `make fill-bound` bounds the fill's effect from sign-off's own
extraction. The specification estimates about 31,000 cells. The design needs
eight transform lanes and the plan's storage, and no function was cut or
padded to approach that figure.

## Sign-off

The project's sign-off is the `signoff` command. Each grade has a release
configuration and a density configuration, and both judge the one delivered
layout (`signoff/venc_delivered.toml`):

| configuration | what it judges | 117.5 MHz | 130 MHz | run |
|---|---|---|---|---|
| `signoff/venc_release.toml`, `signoff/venc_130.toml` (`make signoff`) | every check of the block, DRC with the fill, LVS, frozen, power goal | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | r44 |
| the same with `--release` (`make signoff-release`) | the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | r44 |
| `signoff/venc_release_density.toml`, `signoff/venc_130_density.toml` (`make signoff-density`) | the kit's density rules, drc alone | drc open on TM2.c alone | drc open on TM2.c alone | r44 |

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
| `make ci` | the test command (`.ci/run` calls it): testbench, coverage and mutants at 7.69 ns and the testbench at 8.51 ns, the flow through placement with its checks, equivalence, early sign-off at both grades and the check cases |
| `make final` | `rtl/` to the delivered GDS, closed at 7.69 ns: synthesis, floorplan with spares, placement with scan chains, clock tree, routing with decaps, the ECO on the routed layout, metal fill, and the picture |
| `make signoff` | `make final`, then the whole sign-off run and the project checks (`make check-own`) of both grades side by side; `SIGNOFF_FLAGS=--record` keeps the figures |
| `make signoff-release`, `make signoff-density` | the release bars, and the kit's density rules with each layer's density, at both grades |
| `make fill-bound`, `make insertion-parts` | slack and insertion with the fill grounded and under a TopMetal2 sheet; where each sink's insertion delay goes |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, LVS netlist, Liberty, SPEF, an SDC for each grade and mode) and their check against the layout and sign-off |

Check targets judge the grade that `GRADE` names (`130`, the default, or
`117_5`). Every make target is listed in `doc/release_notes.rst` (Make
targets). A stage is redone only when its inputs' content changes, and
targets that lead to `make final` may start side by side. Keep `build/` as a
link to a folder outside the checkout.

## Releases

| release | commit | delivered layout | how it is rebuilt | records |
|---|---|---|---|---|
| 2.1 | 6d2a666 | one flow from `rtl/`, closed at 7.69 ns, two grades | `make final` on main | r43, r44 |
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

- TM2.c stays open in both grades' density runs for the chip, as above.
- Metal2 to Metal4 fill reaches 37.8 to 38.7%, short of the 40% aim. The clock keep-outs limit it.
- Sign-off's extraction and the views' SPEF leave the fill out. The bound with grounded fill holds.
- The 1 um that the fill keeps clear over each clock wire is an assumption (review F3).
- Release 1.4's idle target of 0.67 mW is not met (0.688 mW at 117.5 MHz), though 0.822 mW is at both grades.
- Spare cells are 2.0% of the cells, not about 1.5%, to keep every register within 200 um (review V5).
- No 720p60 link case has run: the testbench's link cases cover 720p50 and 720p30 timing (review T3).
- Only `make final` and the targets that lead to it take the build lock. The stage targets are for one build at a time (review T6).
- The pixel wires run 1.4 mm. No chip-level route or LVS of the views was run.
- The 7-lane build passes the testbench but was not laid out.
- The rate controller's cost tables come from synthetic test pictures.
- The mutants check leaves the same seven survivors at both grades, three of them killed by unit tests.
- DRC takes the SRAMs as black boxes, and SRAM power figures are estimates.
- The locked cells limit of 66,000 stands against the specification's 31,000.
