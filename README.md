# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. It runs at 117.5 MHz, sustains one sample per cycle, and holds
eight SRAMs and about 40,000 cells.

![layout](runs/venc_layout.png)

The sign-off command gives **SIGNOFF PASS** on the current layout (run r10,
`runs/r10_signoff_pass.rst`). **The block is not signed off yet**, because the
project's own idle-power check still fails; the open items are listed below
and in `signoff/pending`.

## Targets

Figures are from the whole sign-off run r10 (commit 513bccd) and the project
checks (`make check-own`) of run r09 on the same layout, which is byte for
byte the one of r10. The records are `runs/r09_signoff.rst` and
`runs/r10_signoff_pass.rst`.

| target | limit | measured | status |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +1.102 ns, hold slack +0.052 ns (both modes, three corners) | met |
| clock insertion delay, slow corner | at most 2.7 ns | 2.348 ns (project check); sign-off's mean clock arrival 2.128 ns | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | met |
| flops behind a clock gate | at least 90% | 95.9% | met |
| lane multipliers at rest without data | no toggles | 0 toggles (idle and all-masked runs) | met |
| idle standard-cell power | at most 15% of full load | 21.3% (3.810 of 17.888 mW) | **open** |
| 720p30 standard-cell power | at most 70% of full load | 56.6% (10.119 mW) | met |
| static IR drop per rail | at most 3% | 0.046% (0.55 mV, fed at assumed TopMetal2 crossings) | met |
| outline | 1.3:1, 54% starting utilization | 2241.1 x 1723.7 um die, 53.6% at the floorplan, 57.4% after routing | met |
| layers | Metal1 to TopMetal1 | signals Metal2 to TopMetal1, supply pins on TopMetal1 | met |
| DRC and LVS (kit decks) | clean | DRC clean, LVS clean (SRAMs as the kit's black boxes), r10 | met |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches (r10) | met |
| transform lanes | 7 to 12 accepted | 7, 8 (delivered) and 12 pass `make lanes` bit-exact; with every MB on the transform path 7 lanes take exactly 0.875 samples per cycle | met |

## Using it

The project needs the `signoff` command, which is its sign-off, and the tools
named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), with OpenROAD-flow-scripts and the IHP SG13G2 PDK.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants under sign-off, the flow through placement with its gates, equivalence and early sign-off, and the floorplan check's failing case |
| `make unit` | unit testbenches of every unit against the reference model |
| `make lanes` | the top-level testbench at 7, 8 and 12 transform lanes, with each run's throughput |
| `make equivalence-netlists GOLDEN_NETLIST=FILE` | the synthesized netlist against another synthesis of the design, register by register |
| `make bench` | the top-level testbench under sign-off |
| `make final` | synthesis to GDS, with the layout picture |
| `make views` | hand-off views from the routed results: GDS, LEF, netlist, Liberty and SPEF at the slow and fast corners, both SDC files |
| `make check-views` | the views as chip integration uses them: the LEF against the routed DEF and the outline, each Liberty file in a wrapper against the sign-off port slacks |
| `make check-views-bad` | the views check on three bad views, each of which it must name |
| `make signoff` | the layout, then the whole sign-off run |
| `make check-own` | the project's own checks (scan shift, four-state reset, gating, insertion delay, utilization, power with its breakdown by clock class and unit, multipliers) |
| `make power-figures` | standard-cell and SRAM power at idle, 720p30 and full load for hand-off |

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

- Idle power is 21.3% of full load against 15%. At idle every gate is closed,
  but the clock tree up to the leaf gates and the few hundred flops that stay
  on the free clock still switch. Run r11 breaks it down: the trunk above the
  first gates takes 61% of idle power and the free-clock flops 16%
  (`runs/r11_power_breakdown.rst`). The fix needs fewer, earlier gates on the
  idle paths, inside the 2.7 ns insertion limit.
- The 7-lane build passes the bench but is larger than the 8-lane one
  (44,199 against 39,923 cells at synthesis), because its row and column
  queues cost more than the lane it saves, so the delivered build keeps 8
  lanes. Its queue sizes and release delay rest on simulation, not on a
  bound, and it has not been laid out.
- The slow-corner timing view differs from sign-off by 56 ps at
  `pix_data[15]` (50 ps allowed), because that input runs about 1.4 mm to its
  buffer and the view lumps the net on the pin (`doc/integration.rst`).
- The rate controller's estimate of a stripe's bits comes from cost tables
  measured on the project's synthetic test pictures. On them it errs by up to
  12,300 bits at a group boundary, and RATE_TARGET leaves room for that figure
  only (`doc/spec/output.rst`, Rate controller).
- Five mutants of the r07 run still survive the sign-off check, which runs
  only the top-level testbench. Unit tests now kill two of them and show that
  the other three change no output (`runs/mutants_r07_survivors.rst`).
- The mutants check on the release candidate leaves eight survivors. Four are
  those of r07. Of the other four, unit tests kill two (one of them a root gate
  that never closes) and show that two change no port
  (`runs/mutants_release_survivors.rst`).
- The band straps of Metal5 that the plan asks for were taken out after they
  broke the TopVia1 spacing rule; the bands are fed from the TopMetal1 straps.
