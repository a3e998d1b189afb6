# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. One layout serves two speed grades, 117.5 MHz and 130 MHz, and
sustains one sample per cycle. It holds eight SRAMs and about 41,000 cells.

<img src="runs/venc_layout.png" alt="layout" width="360">

**Release 2.4**'s rate controller prices the lines that the activity
measure of lines 0 to 6 does not see, line 7 and the line 0 predicted from
it, at the costliest class on the predictive path, and takes its feedback
from the level and tag that each stripe's header records. Strong detail on
the last line of each stripe then codes without a refused input cycle at
both grades, whether it starts a frame or starts within one (`make
link-line7`, `make link-onset`). Picture quality pays: the bench's slow-link
frame codes at levels 2 and 3, where release 2.3 coded 74 of 90 stripes at
level 1. The layout meets the idle target and every scan chain end again.

## Targets

| target | limit | 117.5 MHz | 130 MHz | run | status |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +1.362 ns (func), +3.301 ns (shift) | +0.542 ns (func), +2.481 ns (shift) | r52 | met |
| hold, every mode and corner | slack at least 0 | +0.122 ns (func, fast) | +0.122 ns (func, fast) | r52 | met |
| slack, grounded fill under a grounded TopMetal2 sheet | setup at least 0, hold at least +0.05 ns | setup +1.283 ns, hold +0.094 ns | setup +0.463 ns, hold +0.094 ns | r52 | met |
| clock insertion delay, slow corner | at most 2.7 ns | 2.109 ns; 2.170 ns with sign-off's extraction | the same | r52 | met |
| insertion, worst bound of `make fill-bound` | at most 2.5 ns | 2.249 ns | 2.249 ns | r52 | met |
| `clk` pin in the timing views | at most 0.03 pF | 0.0100 pF (slow) | the same | r52 | met |
| clock nets marked CLOCK in the DEF | every net | 5,320 of 5,320 | the same | r52 | met |
| port budgets | slack at least 0 at every port | +2.101 ns setup (`msk_valid`) | +1.281 ns setup (`msk_valid`) | r52 | met |
| outline and pins | 2241.1 x 1723.7 um and pin plan 2.0, frozen | as frozen, 59.5% utilization | the same | r52 | met |
| layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2 | the same | r52 | met |
| scan chain ends | within 400 um of their pins | 47 to 250 um | the same | r52 | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | r52 | met |
| rate control at 250 Mb/s | no input stall within the operating limit | 0 stalls over frames of line-7 grain from a frame's start and from its stripe 16, of grain, and of detailed tissue on a 1% slow link (`make link-line7`, `link-onset`, `link-grain`, `link-frame`) | the same | r52 | met for the bench's content |
| flops behind a clock gate | at least 90% | 98.4% of 9,983 | the same | r52 | met |
| full-load standard-cell power | at most 16.47 mW | 14.004 mW | 15.474 mW | r52 | met |
| sign-off cell power | at most 19.584 mW | 17.032 mW | 18.814 mW | r52 | met |
| idle standard-cell power | at most 15% of full load and 0.822 mW | 4.8% (0.678 mW) | 4.7% (0.728 mW) | r52 | met |
| 720p30 standard-cell power | at most 70% of full load and 11.640 mW | 55.3% (7.740 mW) | 52.2% (8.080 mW) | r52 | met |
| static IR drop per rail | at most 3% | 0.122% (VDD) | 0.135% (VDD) | r52 | met |
| DRC (main and extra rules, own fill rules), LVS | clean | clean | clean | r52 | met |
| density, kit rules | kit minima and maxima | all pass but TM2.c | all pass but TM2.c | r53 | open: TM2.c, the chip's TopMetal2, under its 'tool:' row |
| Metal2 to Metal4 density | 40% aim | 37.59, 38.51, 37.88% | the same | r52 | missed, clock keep-outs |
| RTL coverage | 90% lines and branches | 98.6%, 97.8% | 98.6%, 97.8% | r52 | met |
| mutants | 85% of all, 70% of control | 86.7%, 85.0% | 86.7%, 85.0% | r52 | met |
| equivalence and crossings | pass | pass | pass | r52 | met |
| transform lanes | 7 to 12 accepted | not run at 8.51 ns | 7, 8 and 12 pass | r52 | met at 7.69 ns |
| hand-off views | ports within 50 ps of sign-off | 8.8 ps slow, 4.8 ps fast | 8.8 ps slow, 4.8 ps fast | r52 | met |
| spare cells | about 1.5%, within 200 um | 1.9%, farthest 198.5 um | the same | r52 | reach met, 1.9% |
| cells | at most 66,000 (lock) | 41,376 synthesized | the same | r52 | met |
| CI at the release commit | within 20 minutes | 15.7 minutes at 44996a7 on an idle machine; 35.9 minutes beside the sign-off runs (r52) | | r53 | met on an idle machine |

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
| `signoff/venc_release.toml`, `signoff/venc_130.toml` (`make signoff`) | every check of the block, DRC with the fill, LVS, frozen, power goal | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | r52 |
| the same with `--release` (`make signoff-release`) | the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | r52 |
| `signoff/venc_release_density.toml`, `signoff/venc_130_density.toml` (`make signoff-density`) | the kit's density rules, drc alone | drc open on TM2.c alone | drc open on TM2.c alone | r53 |
| the project checks (`make check-own`, part of `make signoff`) | scan, X propagation, gating, insertion, utilization, power and its targets, layers, clock nets, scan chain ends | every check passes | every check passes | r52 |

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
| `make link-frame`, `make link-grain`, `make link-line7`, `make link-onset` | the testbench's slow-link and grain cases over a whole 720p frame, and the line-7 grain cases over 24 stripes, from the frame's start and from stripe 16, at 250 Mb/s, outside sign-off |
| `make bench-decisions` | the testbench's `stripe_ends` run with the probe that counts decisions whose rate buffer level moved in the decision cycle |
| `make rate-tables`, `make check-rate` | the rate controller's cost tables from the test pictures; the check that the model holds them and that the real level stays within RATE_TARGET's allowance over the rule's bound |

Check targets judge the grade that `GRADE` names (`130`, the default, or
`117_5`). Every make target is listed in `doc/release_notes.rst` (Make
targets). A stage is redone only when its inputs' content changes, and
targets that lead to `make final` may start side by side. Keep `build/` as a
link to a folder outside the checkout.

## Releases

| release | commit | delivered layout | how it is rebuilt | records |
|---|---|---|---|---|
| 2.4 | 44996a7 | the rate controller's feedback from the header's level and tag, and the predictive path's unseen lines at the costliest class (RTL of e67f9dd), with scan chain ends set aside nearest the pins (5962852) | `make final` on main (r53: its three DEFs byte for byte) | r51 to r53 |
| 2.3 | 90622cd | the rate controller's feedback and rise bound (RTL of 3913c5d), with the ECO moving its cells off pins under clock wires | `make final` at 90622cd | r49, r50 |
| 2.2.1 | 7c9f854 | release 2.2's RTL, with the free-clock flops' delay chains taken out of the `clk` trunk, both trunks sized, a `scan_en` branch to the trunk's sinks and the test-mode resets timed from the tree on | `make final` at 7c9f854 | r47, r48 |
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

- The unseen lines' allowance costs picture quality: over the bench's whole frames the slow-link frame codes 68 stripes at level 2 and 22 at level 3, where release 2.3 coded 74 of 90 at level 1, and the grain frame 65 of 90 at level 3 or 4 (release notes, Release 2.4).
- Line-7 grain stronger than amplitude 48, up to the operating limit, exceeds the rule's bound by more than RATE_TARGET keeps for it in the error run (up to 20,915 bits at amplitude 72). The bench's onset case at amplitudes 56 to 72 refuses no cycle, so there the absence of a stall rests on the bench alone (r51).
- The sign-off bench may not reach inside the design, so it reports decisions whose rate buffer level moved in the decision cycle as not counted; `make bench-decisions` counts and requires them.
- The mutants check leaves seven survivors at both grades, since it runs only the top-level testbench. Unit tests kill three of them: bit 8 of the rate controller's divider remainder stuck at 0 (98 of its unit test's 8,099 checks fail), the `core_alive` synchronizer and the intake's root gate. The other four change no output.
- TM2.c stays open for the chip, as above. Its 'tool:' row was tried again on release 2.4's GDS at both grades, where TM2.c failed alone (r53).
- Metal2 to Metal4 fill reaches 37.6 to 38.5%, short of the 40% aim. The clock keep-outs limit it.
- Sign-off's extraction and the views' SPEF leave the fill out. The bound with grounded fill under a grounded TopMetal2 sheet holds, at 130 MHz with 0.463 ns of setup.
- The 1 um that the fill keeps clear over each clock wire is an assumption (review F3).
- Spare cells are 1.9% of the cells, not about 1.5%, to keep every register within 200 um (review V5).
- No 720p60 link case has run: the testbench's link cases cover 720p50 and 720p30 timing (review T3).
- The rate estimate counts steps along the line only. Flat lines at random levels code to 23,688 bits a stripe at level 0 against an estimate of 3,840 (`make rate-probe`). They stay far under the link's 53,333 bits, and the real level exceeds the rule's bound by at most 1,992 bits for them, even when they start within a frame. No bench case runs such content.
- The rate controller's cost tables come from synthetic test pictures, grain among them.
- Release 1.4's idle target of 0.67 mW is not met.
- Only `make final` and the targets that lead to it take the build lock. The stage targets are for one build at a time (review T6).
- The pixel wires run 1.4 mm. No chip-level route or LVS of the views was run.
- The 7-lane build passes the testbench but was not laid out.
- DRC takes the SRAMs as black boxes, and SRAM power figures are estimates.
- The locked cells limit of 66,000 stands against the specification's 31,000.
- The metal-only change's scripts (`flow/metal_eco.tcl`, `flow/metal_eco_edits.tcl`, `tools/metal_eco_route.tcl`, `make eco-rtl`, `eco-synth` and `metal-eco`) are outside `make final` and CI. They built release 1.4 at d94b3be.
