r52: release 2.4 from a clean checkout
======================================

Release 2.4 is the rate controller's repair (RTL commit e67f9dd), the scan
stitching that sets the chain ends aside near the pins (commit 5962852) and
the specification's sentence on RATE_DRAIN (44996a7). A fresh clone of
44996a7 with ``build/`` linked to a new, empty folder ran, in this order:

.. code-block:: text

   make final
   make link-line7, link-onset, link-grain, link-frame at both grades, then
     make lanes, unit-ratectl, check-rate and check-rate-bad
   .ci/run from another fresh clone, with an empty HOME (beside the above)
   make signoff SIGNOFF_FLAGS=--record   (both grades side by side)
   make views insertion-parts scan-ends decap-capacitance spare-map
     check-own-cases check-cases (beside the end of the above)
   make signoff-release   (both grades side by side), and beside it
     port-paths, fill-bound and check-views at each grade, then
     scripts/density_figures.py

``make check-views-bad`` ran after the release bars' runs had passed their
peak of memory. ``make bench-decisions`` (commit 26cfdfb, after the release
commit) ran on the working copy at both grades. The density configuration of
the sign-off command was not run: it needs the memory that the sign-off runs
took, and it did not fit the session after them.

The layout
----------

``make final`` took 523 s. Its DEFs equal those of the working copy of r51
byte for byte:

.. code-block:: text

   ffa4e0cbc426cc3e51d99140a437bb02  build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def
   7ebda26296bfac946cbfe712fadaaa59  build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def
   3286e1deb4247444551f1f91b60bb448  build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def

Synthesis gave 41,376 cells (41,238 in release 2.3) and 9,983 flops (9,970),
98.4% of them behind a clock gate. The 13 new flops are the feedback's copy
of the level and the choice. The flow's own steps reported:

.. code-block:: text

   Scan: chain 0 on clk, 1405 flops ... chain 6 on clk, 1404 flops, chain 7 on apb_pclk, 153 flops
   Trunk sizing of clk: 9 buffers taken out, free-clock flops no earlier than 1.509 ns, 12 of 39 made smaller (49 drive units), 63 sinks held
   Trunk sizing of apb_pclk: 0 buffers taken out, 29 of 30 made smaller (184 drive units), 121 sinks held
   ECO: hold: 4 delay cells for 6 endpoints under 0.12 ns at the fast corner
   ECO: reset bound: worst slack 2.480 ns from rst_n or apb_presetn in test mode
   ECO: cells moved 0 (port buffers and their diodes), added 4, resized 0, nets rerouted 7
   PASS clock-wires: 0 of 5320 clock nets changed (110026 wire and via statements compared)

Rate control
------------

Every link case passes at both grades, with every header following the rule
and the stream bit-exact:

.. code-block:: text

   PASS link-line7: 24 stripes at 7.69 ns in 44 s      levels 0 to 4: 0 24 0 0 0, highest RBUF level 40 words
   PASS link-line7: 24 stripes at 8.51 ns in 116 s     levels 0 to 4: 0 24 0 0 0, highest RBUF level 37 words
   PASS link-onset: 24 stripes at 7.69 ns in 48 s      levels 0 to 4: 16 1 7 0 0, highest RBUF level 189 words
   PASS link-onset: 24 stripes at 8.51 ns in 116 s     levels 0 to 4: 16 1 7 0 0, highest RBUF level 183 words
   PASS link-grain: 90 stripes at 7.69 ns in 207 s     levels 0 to 4: 0 0 25 39 26, highest RBUF level 38 words
   PASS link-grain: 90 stripes at 8.51 ns in 228 s     levels 0 to 4: 0 0 25 39 26, highest RBUF level 39 words
   PASS link-frame: 90 stripes at 7.69 ns in 217 s     levels 0 to 4: 0 0 68 22 0, highest RBUF level 0 words
   PASS link-frame: 90 stripes at 8.51 ns in 236 s     levels 0 to 4: 0 0 68 22 0, highest RBUF level 0 words
   PASS bench-decisions at 7.69 ns and at 8.51 ns      2 decisions with an RBUF write in the decision cycle

Over the grain and slow-link frames the factor stays at 16: the tables
with the unseen lines already estimate above the real bits. ``make lanes``
passes all twelve runs at 7.69 ns (7 lanes: 0.98759 samples per cycle on the
workload, 8 and 12 lanes: 1.00003). The rate controller's unit test passes
7,877 checks in the simulator and 7,714 in Verilator, its bad-model run
fails 157, ``make check-rate`` passes with 10,166 bits over the bound, and
release 2.1's tables fail it.

Sign-off with the record
------------------------

The sign-off command gives SIGNOFF PASS at both grades, and every project
check passes, so ``make signoff`` passes (7,433 s, both grades side by
side):

.. code-block:: text

   SIGNOFF PASS venc_130-release: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS venc-release: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS power: idle 4.7% of full load (at most 15%), paced 52.2% of full load (at most 70%), full load 15.474 mW
   PASS power-targets: 3 standard-cell figures within their targets
   PASS scan-ends: 16 chain ends within 400 um of their ports, farthest 250 um (scan_out[6])
   signoff: the sign-off command and every project check pass at grade 130
   signoff: the sign-off command and every project check pass at grade 117_5

==========================  =====================  =====================  =====================
figure                      release 2.3, 130 MHz   117.5 MHz              130 MHz
==========================  =====================  =====================  =====================
setup, functional           +0.514 ns              +1.362 ns              +0.542 ns
setup, shift                +2.040 ns              +3.301 ns              +2.481 ns
hold                        +0.122 ns              +0.122 ns              +0.122 ns
idle standard-cell power    0.823 mW               0.678 mW               0.728 mW
``clk`` trunk at idle       0.454 mW                                      0.360 mW
720p30 standard-cell power  8.077 mW               7.740 mW               8.080 mW
full-load power             15.320 mW              14.004 mW              15.474 mW
sign-off cell power         18.690 mW              17.032 mW              18.814 mW
static IR drop, VDD         0.109%                 0.122%                 0.135%
``clk`` port skew, slow     0.154 ns               0.141 ns               0.141 ns
insertion, slow corner      2.125 ns               2.109 ns               2.109 ns
scan chain ends             40 to 409 um           47 to 250 um           47 to 250 um
mutants, all and control    86.7%, 85%             86.7%, 85%             86.7%, 85%
coverage, lines, branches   98.6, 97.7%            98.6, 97.8%            98.6, 97.8%
==========================  =====================  =====================  =====================

The mutants check leaves seven survivors at both grades. The feedback's
``level_rose`` stuck at 0 (96 in r50's draw) is now killed by the bench's
new ``stripe_ends`` frame. Bit 8 of the divider's remainder stuck at 0 (9)
survives the bench, and the rate controller's unit test fails it with 83 of
7,877 checks on a copy of the RTL with that change. The others are those of
r50: the ``core_alive`` synchronizer (20), the intake's root gate (101) and
four that change no output (22, 27, 107, 109).

CI from a fresh clone of 44996a7 with an empty HOME passed in 2,151 s
(35.9 minutes), beside the sign-off runs, over the 20-minute target. After
every run above had ended, CI from a fresh clone of 242a6f3 (this record's
commit, which adds tests, comments and records to 44996a7) passed in 1,088 s
(18.1 minutes) on the idle machine.

Release bars and side checks
----------------------------

The release bars pass at both grades, with the record compared (4,225 s,
side by side):

.. code-block:: text

   SIGNOFF PASS venc_130-release: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc-release: 31 passed; not applicable: rebuilt, levels, faults


.. code-block:: text

   scan ends        183 to 250 um from the south pins, 48 and 47 um from chain 7's
   insertion parts  worst sink u_dct.transpose[0][3][6]/CLK, 2.109 ns: trunk 0.646, root gate 0.240,
                    root tree 0.837, leaf gate 0.163, leaf tree 0.223 ns
   decaps           103,873 sg13g2_decap_8 and 8,226 sg13g2_decap_4, 3.83 nF typical
   check-own-cases and check-cases pass, each check failing on its bad input
   fill bound, 130 MHz    insertion 2.249 ns, least hold 0.094 ns, least setup +0.463 ns
   fill bound, 117.5 MHz  insertion 2.249 ns, least hold 0.094 ns, least setup +1.283 ns
   port budgets           worst setup +1.281 ns (130 MHz) and +2.101 ns (117.5 MHz), msk_valid
   views check            PASS at both grades, worst difference 8.8 ps slow and 4.8 ps fast,
                          clk pin 0.0100 pF in the slow view
   density figures        Metal2 to Metal4 37.59, 38.51 and 37.88% with fill (r50: 37.41, 38.29,
                          38.04%), TopMetal1 33.47%
   check-views-bad        each of the nine bad views fails the views check (1,812 s)

Not run: the density configuration, as above. Its TM2.c 'tool:' row was
therefore not tried on this GDS.
