# Finlay-VENC

Finlay-VENC is the region-of-interest video encoder of an endoscope
transmitter, built as one hard macro (`venc`) on IHP SG13G2. It takes
1280x720 4:2:2 8-bit video and a tissue mask with one bit per 16x8 macroblock.
Masked macroblocks are coded near-lossless in the style of JPEG-LS, the others
with an 8x8 integer DCT and the standard Huffman tables, into one stream for a
250 Mb/s link. It runs at 117.5 MHz, sustains one sample per cycle, and holds
eight SRAMs and about 40,000 cells.

<img src="runs/venc_layout.png" alt="layout" width="360">

**Release 1.5.1** is the layout of release 1.5 (release 1.4's layout with the
block's own metal fill), signed off as a block. Nothing in the layout changed.
The figures below are those of the delivered layout.

## Targets

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, 117.5 MHz, slow corner, 5% OCV | slack at least 0 | +1.043 ns (shift), +1.106 ns (func) | r40 | met |
| hold, every mode and corner | slack at least 0 | +0.065 ns (func, fast) | r40 | met |
| slack with every fill shape grounded | at least 0 | setup +0.876 ns, hold +0.059 ns | r38 | met |
| clock insertion delay, slow corner | at most 2.7 ns | 2.611 ns (2.617 ns with fill grounded, r38) | r40 | met |
| port budgets | slack at least 0 at every port | +2.148 ns setup, +0.321 ns hold, slow corner | r40 | met |
| pin plan | frozen table | unchanged, 401 signal pins at the plan | r40 | met |
| outline | 2241.1 x 1723.7 um, frozen | as frozen, 59.1% utilization | r40 | met |
| layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2 | r40 | met |
| release 1.4's layout kept | only fill added | frozen passes, DEF equal outside fill | r40 | met |
| throughput, bench workload | at least 1.0 sample per cycle | 1.00003 | r40 | met |
| flops behind a clock gate | at least 90% | 98.4% of 9,718 | r40 | met |
| full-load standard-cell power | at most 16.47 mW | 15.072 mW | r40 | met |
| sign-off cell power | at most 19.584 mW | 18.199 mW | r40 | met |
| idle standard-cell power | at most 15% of full load | 5.1% (0.773 mW) | r40 | met |
| 720p30 standard-cell power | at most 70% of full load | 55.5% (8.368 mW) | r40 | met |
| static IR drop per rail | at most 3% | 0.090% | r40 | met |
| DRC (main and extra rules, own fill rules) | no marker | clean | r40 | met |
| LVS | clean | clean | r40 | met |
| density, kit rules | kit minima and maxima | all pass but TM2.c | r40 | TM2.c the chip's |
| RTL coverage, patched RTL | 90% lines and branches | 98.6%, 97.7% | r40 | met |
| mutants | 85% of all, 70% of control | 86.7%, 80.0% | r40 | met |
| equivalence and crossings | pass | pass | r40 | met |
| transform lanes | 7 to 12 accepted | 7, 8 and 12 pass | r40 | met |
| rate control at 250 Mb/s | no input stall | 0 stalls over a frame | r40 | met |
| hand-off views | ports within 50 ps of sign-off | 4.9 ps slow, 2.6 ps fast | r40 | met |
| spare cells | about 1.5%, within about 200 um | 1.9%, farthest 204.7 um | r40 | met |
| scan chain ends | near their pins | chain 7 at 1,673 um | r33 | open |
| cells | at most 66,000 (lock) | 39,560 synthesized | r40 | met |
| CI | within 20 minutes | 12.5 minutes | r40 | met |

Sign-off times the layout without fill, since its extraction leaves the fill
out, and `make fill-bound` bounds the fill's effect. The specification
estimates about 31,000 cells. The design needs eight transform lanes and the
plan's storage, and no function was cut or padded to approach that figure.

## Sign-off

The project's sign-off is the `signoff` command. It runs two configurations
on the delivered layout:

| configuration | what it judges | verdict | run |
|---|---|---|---|
| `signoff/venc_fill.toml` (`make signoff`) | every check of the block, DRC with the fill, LVS, frozen, power goal | SIGNOFF PASS, 30 checks | r40 |
| `signoff/venc_fill_density.toml` (`make signoff-density`) | the kit's density rules, drc alone | drc open on TM2.c alone | r40 |

The release configuration passes, so the delivered layout is signed off as
a block. TM2.c, the kit's TopMetal2 global minimum, can't be met over a block that
draws no TopMetal2, which the specification gives to the chip. Its row in
`signoff/pending` says so, and `make check-chip-layers` holds the block off
the chip's layers (integration notes, Density and fill).

## Using it

The project needs the `signoff` command, OpenROAD-flow-scripts, the IHP
SG13G2 PDK and the synthesis, router, simulator and equivalence tools that
`tools/README.rst` names.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): testbench, coverage and mutants, the flow through placement with its checks, equivalence, early sign-off and the check cases |
| `make final` | RTL to the delivered GDS: release 1.3's layout, 1.4's metal-only change, 1.5's fill, and the picture |
| `make signoff` | `make final`, the whole sign-off run and the project checks (`make check-own`); `SIGNOFF_FLAGS=--record` keeps the figures |
| `make signoff-density` | the kit's density rules on the delivered layout, with each layer's density |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, LVS netlist, Liberty, SPEF, SDC) and their check against the layout and sign-off |

Every make target is listed in `doc/release_notes.rst` (Make targets). Each
stage of the layout is redone only when the content of its inputs changes.
Keep `build/` as a link to a folder outside the checkout.

## Releases

| release | commit | delivered layout | records |
|---|---|---|---|
| 1.5.1 | ae3236a | release 1.5's, signed off as a block | r40 |
| 1.5 | 8a4060d | release 1.4's layout with metal fill | r36 to r39 |
| 1.4 | d94b3be | release 1.3's layout after the metal-only change | r34, r35 |
| 1.3 | 3f82fb3 | decaps, spares and folded scan chains, then the ECO | r31 to r33 |
| 1.2 | eeba7b5 | pins at the frozen pin plan, then the ECO | r23 to r30 |
| 1.1 | 8de539f | leaf gates grouped by location, then the ECO | r19 to r22 |
| 1.0.1 | 82753d7 | release 1.0's layout after the scan port ECO | r17, r18 |
| 1.0 | 235b989 | the flow's layout | r14, r16 |

Each release's changes and its targets against the one before are in
`doc/release_notes.rst`. `make final` still gives release 1.3's and 1.4's
delivered DEFs, and `signoff/venc_eco.toml` and `signoff/venc_metal_eco.toml`
are their sign-off configurations.

## Open items

The detail and the figures are in `doc/release_notes.rst` (Open items in
detail).

- TM2.c stays open in the density run for the chip, as above.
- Sign-off's extraction and the views' SPEF leave the fill out. The bound with grounded fill holds.
- The 1 um that the fill keeps clear over each clock wire is an assumption (review F3).
- The fill reaches 37.5 to 38.4% on Metal2 to Metal4, short of the specification's 40% aim.
- Release 1.4's idle target of 0.67 mW is missed, at 0.773 mW.
- Insertion delay moves by tenths of a nanosecond between placements, and 0.09 ns is left.
- Chain 7's scan pins lie on the south edge, 1.6 mm from its flops.
- The pixel wires run 1.4 mm. No chip-level route or LVS of the views was run.
- 276 flops see every clock edge of an open root gate.
- The 7-lane build passes the testbench but was not laid out.
- The rate controller's cost tables come from synthetic test pictures.
- The mutants check leaves eight survivors, four of them killed by unit tests.
- DRC takes the SRAMs as black boxes, and SRAM power figures are estimates.
- The locked cells limit of 66,000 stands against the specification's 31,000.
