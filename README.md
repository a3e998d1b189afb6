# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. One layout serves two speed grades, 117.5 MHz and 130 MHz, and
sustains one sample per cycle. It holds eight SRAMs and about 41,000 cells.

<img src="runs/venc_layout.png" alt="layout" width="360">

**Release 2.3**'s rate controller scales each stripe's estimate by what
the rate buffer's levels at the frame's earlier decisions show of the real
cost, starts each frame with the estimate doubled, and bounds what the
buffer takes after running empty within a stripe. Content whose cost the
activity measure of lines 0 to 6 does not see, such as strong grain on the
last line of each stripe, then codes without a refused input cycle at both
grades (`make link-line7`). Picture quality pays where the factor is high:
the bench's grain frame codes 49 of 90 stripes at level 3 or 4. The layout
misses two targets: idle power at 130 MHz by 0.001 mW, and one scan chain
end by 9 um (open items).

## Targets

| target | limit | 117.5 MHz | 130 MHz | run | status |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV | slack at least 0 | +1.334 ns (func), +2.860 ns (shift) | +0.514 ns (func), +2.040 ns (shift) | r50 | met |
| hold, every mode and corner | slack at least 0 | +0.122 ns (func, fast) | +0.122 ns (func, fast) | r50 | met |
| slack, grounded fill under a grounded TopMetal2 sheet | setup at least 0, hold at least +0.05 ns | setup +1.258 ns, hold +0.094 ns | setup +0.438 ns, hold +0.094 ns | r50 | met |
| clock insertion delay, slow corner | at most 2.7 ns | 2.125 ns; 2.199 ns with sign-off's extraction | the same | r50 | met |
| insertion, worst bound of `make fill-bound` | at most 2.5 ns | 2.275 ns | 2.275 ns | r50 | met |
| `clk` pin in the timing views | at most 0.03 pF | 0.010 pF (slow) | the same | r50 | met |
| clock nets marked CLOCK in the DEF | every net | 5,266 of 5,266 | the same | r50 | met |
| port budgets | slack at least 0 at every port | +2.164 ns setup (`tst_en`) | +1.475 ns setup (`msk_valid`) | r50 | met |
| outline and pins | 2241.1 x 1723.7 um and pin plan 2.0, frozen | as frozen, 59.4% utilization | the same | r50 | met |
| layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2 | the same | r50 | met |
| scan chain ends | within 400 um of their pins | 40 to 409 um | the same | r50 | missed, `scan_out[6]` at 409 um |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | 1.00003 | r50 | met |
| rate control at 250 Mb/s | no input stall within the operating limit | 0 stalls over frames of line-7 grain, of grain and of detailed tissue on a 1% slow link (`make link-line7`, `link-grain`, `link-frame`) | the same | r50 | met for the bench's content; not for unseen cost that starts within a frame (open items) |
| flops behind a clock gate | at least 90% | 98.4% of 9,970 | the same | r50 | met |
| full-load standard-cell power | at most 16.47 mW | 13.865 mW | 15.320 mW | r50 | met |
| sign-off cell power | at most 19.584 mW | 16.920 mW | 18.690 mW | r50 | met |
| idle standard-cell power | at most 15% of full load and 0.822 mW | 5.5% (0.765 mW) | 5.4% (0.823 mW) | r50 | missed at 130 MHz by 0.001 mW |
| 720p30 standard-cell power | at most 70% of full load and 11.640 mW | 55.8% (7.739 mW) | 52.7% (8.077 mW) | r50 | met |
| static IR drop per rail | at most 3% | 0.098% (VDD) | 0.109% (VDD) | r50 | met |
| DRC (main and extra rules, own fill rules), LVS | clean | clean | clean | r50 | met |
| density, kit rules | kit minima and maxima | all pass but TM2.c | all pass but TM2.c | r50 | TM2.c the chip's |
| Metal2 to Metal4 density | 40% aim | 37.41, 38.29, 38.04% | the same | r50 | missed, clock keep-outs |
| RTL coverage | 90% lines and branches | 98.6%, 97.7% | 98.6%, 97.7% | r50 | met |
| mutants | 85% of all, 70% of control | 86.7%, 85.0% | 86.7%, 85.0% | r50 | met |
| equivalence and crossings | pass | pass | pass | r50 | met |
| transform lanes | 7 to 12 accepted | not run at 8.51 ns | 7, 8 and 12 pass | r50 | met at 7.69 ns |
| hand-off views | ports within 50 ps of sign-off | 9.4 ps slow, 6.2 ps fast | 9.4 ps slow, 6.2 ps fast | r50 | met |
| spare cells | about 1.5%, within 200 um | 1.9%, farthest 198.5 um | the same | r50 | reach met, 1.9% |
| cells | at most 66,000 (lock) | 41,238 synthesized | the same | r50 | met |
| CI at the release commit | within 20 minutes | 26.3 minutes, beside the sign-off runs | | r50 | missed, idle machine not measured |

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
| `signoff/venc_release.toml`, `signoff/venc_130.toml` (`make signoff`) | every check of the block, DRC with the fill, LVS, frozen, power goal | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | r50 |
| the same with `--release` (`make signoff-release`) | the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | r50 |
| `signoff/venc_release_density.toml`, `signoff/venc_130_density.toml` (`make signoff-density`) | the kit's density rules, drc alone | drc open on TM2.c alone | drc open on TM2.c alone | r50 |
| the project checks (`make check-own`, part of `make signoff`) | scan, X propagation, gating, insertion, utilization, power and its targets, layers, clock nets | every check passes | every check but the idle power target passes, so `make signoff` fails at this grade | r50 |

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
| `make link-frame`, `make link-grain`, `make link-line7` | the testbench's slow-link and grain cases over a whole 720p frame, and the line-7 grain case over 24 stripes, at 250 Mb/s, outside sign-off |
| `make rate-tables`, `make check-rate`, `make rate-onset` | the rate controller's cost tables from the test pictures; the check that the model holds them and that the real level stays within RATE_TARGET's allowance over the rule's bound; the same pictures as if each started within a frame |

Check targets judge the grade that `GRADE` names (`130`, the default, or
`117_5`). Every make target is listed in `doc/release_notes.rst` (Make
targets). A stage is redone only when its inputs' content changes, and
targets that lead to `make final` may start side by side. Keep `build/` as a
link to a folder outside the checkout.

## Releases

| release | commit | delivered layout | how it is rebuilt | records |
|---|---|---|---|---|
| 2.3 | 90622cd | the rate controller's feedback and rise bound (RTL of 3913c5d), with the ECO moving its cells off pins under clock wires | `make final` on main | r49, r50 |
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

- Idle power at 130 MHz is 0.823 mW, 0.001 mW over the 0.822 mW target, so `make check-power-targets` and with it `make signoff` fail at that grade (0.765 mW at 117.5 MHz). On this layout's tree, trunk sizing took out only 4 of the buffers that delay the free-clock flops, and the `clk` trunk above the root gates draws 0.454 mW at idle.
- The last flop of scan chain 6 (`u_sramtest.bist_din[4]`) lies 409 um from `scan_out[6]`, over the specification's 400 um; every other chain end is within 370 um.
- The rate controller's feedback acts from the third stripe of new content. Content whose unseen cost starts within a frame, after the factor has fallen to 16, can exceed the rule's bound by more than RATE_TARGET keeps for it (up to 40,886 bits for line-7 grain of amplitude 48, `make rate-onset`) and can then stall the input. No bench case runs such content.
- The frame's doubled start and the feedback cost picture quality: over the bench's whole frames the slow-link frame codes 16 of 90 stripes above level 1, and the grain frame 49 at level 3 or 4 (release notes, Release 2.3).
- The mutants check leaves seven survivors at both grades, since it runs only the top-level testbench. Unit tests kill four of them: two new ones in the rate controller's feedback (`level_rose` stuck at 0, and bit 8 of the divider's remainder stuck at 0; 873 and 62 failed checks in its unit test), the `core_alive` synchronizer and the intake's root gate. The other three change no output.
- CI at the release commit took 26.3 minutes beside the sign-off runs, over its 20-minute target. No run on an idle machine was made.
- TM2.c stays open in the density run for the chip, as above. Its 'tool:' row was tried again on release 2.3's GDS at both grades, and TM2.c still fails there alone (r50).
- Metal2 to Metal4 fill reaches 37.4 to 38.3%, short of the 40% aim. The clock keep-outs limit it.
- Sign-off's extraction and the views' SPEF leave the fill out. The bound with grounded fill under a grounded TopMetal2 sheet holds, at 130 MHz with 0.438 ns of setup.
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
