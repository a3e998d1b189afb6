Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second review of the
plan, done the same way, added cases S1 to S5, and a review of the amendment
after the first full pass added A1 to A5. Later reviews of the leaf gate
grouping (G1 to G9), of the pin plan (P1 to P10), of the tape-out base
layers (S1 to S11), of the metal-only change (M1 to M9), of the metal
fill (F1 to F8), of the release 2.0 plan (V1 to V6) and of the release 2.1
plan (T1 to T6) were done the same way.
Each finding below has its failing case, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - MBs 10 and 11 masked. Line 1 of MB 10 ends at column 175, whose up-right neighbour lies in MB 11, which is coded about 196 cycles later. 21 of 256 samples of every such MB are affected.
     - medium
     - d is unavailable on an MB's right column below its first line, and d = b there, in the specification and the model.
     - bench ``masks`` (adjacent masked MBs whose d differs from b on the right column); predictive unit test
   * - R2
     - At full load stripe k+1's first sample is quantized before stripe k's last code reaches the packer, and the two paths cross the stripe boundary at different times.
     - medium
     - Stripe k+1 is set from the bit count at the end of stripe k-1. NEAR and scale travel with the data as a stripe tag, and each path switches with the first sample of the new stripe.
     - bench ``stripe_ends`` (NEAR and scale forced to change every stripe, MB 79 and MB 0 on opposite paths in both orders)
   * - R3
     - With one base and stride for both streams, stripe 0 MB 79 Y0 line 7 is read 2,535 at address 2,556. Once the stride steps to 40 the trailing predictive read computes 1,599.
     - medium
     - Each read stream keeps its own base and stride and steps them at its own stripe boundary.
     - bench ``stripe_ends`` and ``frames``; the line-store unit test checks every address against 320^(k+1) i mod 2559
   * - R4
     - A hold that stops only some stages lets a transform MB overtake a predictive one, and a 13-cycle hold moves reads onto the writer's slot phase.
     - high
     - One registered hold freezes the slot counter, the writer, both read streams and both coding paths in the same cycle. Missing data never freezes anything, because the sequencer inserts empty slots.
     - bench ``stalls`` (random ``out_ready`` stalls of 1 to 40 cycles, mixed masks); RTL assertion in the line store that no bank sees two accesses in one cycle
   * - R5
     - The SRAM test port breaks the macros' BIST_EN rule: no SRAM clock at idle, an access in the cycle before BIST_EN rises, BIST_EN toggling in scan shift, both CTX ports written at one address.
     - high
     - Two-step entry and exit with MEN and BIST_MEN low and the SRAM clock gates open first. MEN is low under ``scan_en``, BIST_MEN is decoded per macro and port, and the core restarts as after reset.
     - bench ``sramtest`` (every macro and both CTX ports, at idle and mid-traffic); RTL assertions in the test unit; ``make check-scan`` (no MEN or BIST_MEN high in any shift cycle of the routed netlist)
   * - R6
     - Mask words 0 and 1 of stripe 40 accepted, then ``rst_n``. Word 2 is taken as word 0 of stripe 0, so every later MB goes to the wrong path.
     - medium
     - ``msk_sof`` marks a frame's first mask word. After a reset the intake drops mask words until ``msk_sof`` and pixels until a ``pix_sof`` that follows it.
     - bench ``resets`` (core reset mid-frame with the sources not reset); line-store unit test
   * - R7
     - Seven lanes take 73.1 cycles per block against 64 of input, so the two-block transpose buffer overflows within two MBs.
     - medium
     - Lanes are shared between the passes. At 7 lanes transform MBs get 37 and 36 slots in turn, the extra ones empty. The transform queues arriving rows and finished columns, runs its jobs across MB ends so that no lane cycle is idle while work waits, keeps the one-block transpose buffer in place, and releases columns on a fixed schedule. No credit enters the common hold.
     - ``make lanes`` (workload, tail, all-transform and stalls runs of the bench at 7, 8 and 12 lanes), all bit-exact: workload 0.98765, 1.00003 and 1.00003 samples per cycle; all-transform exactly 0.875 at 7 lanes over stripes 2 to 8 and 1.0 at 8 and 12; transform unit test at 7, 8 and 12 lanes
   * - R8
     - A block with AC49 = 1 after 47 zeros owes two ZRL codes and (15,1) in one cycle, 62 zeros then AC63 owes 59 bits, and the stripe header has no free cycle at full load.
     - medium
     - One entry per coefficient of up to 64 bits, both paths into one FIFO in MB order, and a packer that takes 64 bits a cycle. The header drains through the same FIFO.
     - bench ``tail`` (tail-heavy blocks then dense blocks across stripe boundaries at full load)
   * - R9
     - About 6,400 scan flops take 0.41 mm2 alone, so the cell estimate and the core area are short.
     - medium
     - The first synthesis sets the planned size.
     - first synthesis: 53,108 cells and 8,636 flops; at the RTL freeze 39,923 cells and 8,956 flops (``build/venc/synth/units.txt`` lists each unit, run r09)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - A core reset after ``msk_sof`` of frame n+1 but before its ``pix_sof``. The intake waits for the next ``msk_sof`` but accepts pixels from the ``pix_sof`` of n+1, so every later frame is coded with its successor's mask.
     - high
     - Each ``msk_sof`` must transfer after the previous frame's ``pix_sof`` and before its own. After a reset the intake discards pixels until a ``pix_sof`` that follows an accepted ``msk_sof``.
     - bench ``resets``; line-store unit test (reset between ``msk_sof`` and ``pix_sof``, the next frame correct)
   * - S2
     - A flat masked picture turns into detailed tissue. The rate controller reacts two stripes late, RBUF holds 0.6 of a stripe of link data, and the input stalls for about 160 us.
     - medium
     - Each stripe is decided at its first read from the real RBUF level and its own estimated bits per group of 8 MBs, from the activity of lines 0 to 6, so that the estimated level stays within RATE_TARGET at every group boundary. The reads keep one line of read-ahead over the writer, so codes come at the input's pace, and the hold stops only the reads and the paths, for whole slots, so the input stalls only once the read-ahead is used up. Almost-full moves to 488 words for the slot of codes that the hold lets through. The stripe header carries the RBUF level, and the model takes NEAR and scale from the header.
     - ratectl unit test (400 decisions against the model's rule, at levels on each side of every limit; it fails on a model with two costs changed); line-store unit test (whole-slot holds of up to 800 slots that use up the read-ahead, the read-ahead at every MB start, MB 0 only after the decision, the activity sums of every stripe); every bench run checks each header's NEAR and scale against the rule at the header's level; bench ``link`` (no input stall at 720p50 and 250 Mb/s) and ``stalls``; output unit test (RBUF level at most 505)
   * - S3
     - The mask of stripe k arrives late and MB 0 is masked. A writer that counts reads releases writes 0 to 3, which destroy lines 1 to 3 of Y0 before the predictive stream reads them.
     - medium
     - Write j of stripe k+1 proceeds only when both streams have finished MB floor(j/32) of stripe k.
     - line-store unit test (every write checked against unread words; dropping the predictive stream from the rule fails it)
   * - S4
     - RBUF nearly full, ``out_ready`` low, a stripe starts. The FIFO and packer still deliver three words after almost-full rises with two places free.
     - high
     - The packer keeps running during the hold, and almost-full rises at 488 words, from a worked worst case of 17 more words once the hold waits for the end of its slot (S2), with a code FIFO of 5 entries.
     - output unit test (the level peaks at 505 of 512); bench ``stalls`` and ``link``
   * - S5
     - With seven lanes the block credit raises the common hold, which freezes the transform that must return the credit.
     - medium
     - No credit enters the common hold. The sequencer gives transform MBs extra empty slots instead, 37 and 36 in turn.
     - ``make lanes`` at 7 lanes, bit-exact, the ``stalls`` run among them (random ``out_ready`` stalls of 1 to 40 cycles raise the common hold); transform unit test at 7 lanes under random holds; line-store unit test at 7 lanes, which checks every MB start against the 37 and 36 slots

Review of the amendment
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - A1
     - After ``rst_n`` with no video every root gate is closed, the SRAM test unit's and the SRAM gates included. ``tst_en`` is never captured, and a test unit that did wake would see the SRAM gates close because their units are empty, so the macros get no BIST clock and every one fails its test.
     - high
     - The ``tst_en`` port register is in the always-on group and opens the SRAM test unit's root gate. Every SRAM root gate is held open from the first cycle of test entry until the core leaves the restart.
     - bench ``sramtest``: ``tst_en`` first sampled at the first and at the second edge after a core reset with the encoder idle, then at idle after a frame and mid-traffic, every macro and both CTX ports written and read back; RTL assertion that every SRAM gate is open during the test. Passes on the merged design.
   * - A2
     - Bounding only the level at the stripe's end lets RBUF overflow inside the stripe. At 720p50 the reads take 174.3 us of a 213.3 us stripe, so a stripe at exactly its link share raises RBUF by 9,760 bits, and 24,576 + 9,760 > 32,768. With MBs 0 to 39 masked at 4.5 bits per sample, the first half of the reads alone adds 24,293 bits, and at 720p30 the same reads add 45,315 bits.
     - high
     - The reads keep one line of read-ahead over the writer, so codes leave the paths at the input's pace. The decision bounds the estimated level at every group of 8 MBs. The specification derives RATE_TARGET (14,912 bits).
     - bench ``link``: cases ``turn50`` (the S2 picture) and ``half50`` (MBs 0 to 39 detailed and masked) at 720p50 timing and 250 Mb/s, and ``turn30`` and ``half30`` at 720p30 timing, each with no refused pixel cycle and STALL_COUNT 0; case ``limit`` (masked noise beyond the link) stalls, and STALL_COUNT matches the testbench's 15,668 refused cycles. Passes on the merged design.
   * - A3
     - A virtual buffer with a fixed drain never sees the real one. With RATE_DRAIN at the frame average (55,556 bits per stripe) the link drains only 53,333 bits during active lines, so the real level gains 2,222 bits a stripe on the virtual one, and the margin is gone after 4 stripes while the virtual level still reads low. An ``out_ready`` 1% short does the same in 16 stripes.
     - medium
     - The decision takes the real RBUF level of the cycle before the stripe's first read, and the stripe header carries that level. The model takes NEAR and scale from the header, and a unit test and a bench monitor check the rule.
     - bench ``link`` case ``slow``: ``out_ready`` 1% below 250 Mb/s over a 20-stripe frame at 720p50 timing, the settings coarsen up to NEAR 3 and scale 96, no refused pixel cycle and STALL_COUNT 0; ratectl unit test: 400 decisions against the model's rule with the controller on a clock gated by its own request, which fails with two of the model's costs changed. Passes on the merged design. The run covers 20 stripes, not a whole 90-stripe frame.
   * - A4
     - The activity measure takes the second mask buffer. While lines 0 to 6 of stripe k arrive, one buffer serves stripe k-1's trailing reads and the other stripe k's measure, so stripe k+1's mask can enter only during line 7 (21.8 us). A source that sends a stripe's mask as the stripe's first line begins, which the old plan allowed, makes the intake hold ``pix_ready`` low.
     - medium
     - A third mask buffer (3 x 80 mask bits in all). The interface states by which pixel each mask word must have been transferred.
     - bench ``masks``: cases ``early`` (the mask of stripe k+1 offered from the first pixel of stripe k) and ``late`` (each stripe's mask started 4 pixels before the stripe's first pixel), two frames each at full rate, with no refused pixel cycle and no refused mask cycle. Passes on the merged design. The late case completes all three words before the stripe's first pixel, so the later deadlines of words 1 and 2 (pixels 512 and 1024) are not exercised.
   * - A5
     - With 37 slots for every transform MB, seven lanes give 256 samples per 296 cycles, which is 0.865 samples per cycle and not 0.875.
     - low
     - Transform MBs take 37 and 36 slots in turn, four of 37 and three of 36 in every seven (256 slots for seven MBs), and the transform runs its jobs across MB ends.
     - ``make lanes``, all-transform run at 7 lanes: 143,360 samples in 163,840 cycles over stripes 2 to 8, exactly 0.875 samples per cycle, bit-exact (whole 10-stripe frame from idle 0.89507)

Review of the leaf gate grouping
--------------------------------

Release 1.1 changes what is gated where: synthesis gives each enable one leaf
gate, and the layout groups each enable's flops by location, with a copy of
the gate for each group (specification, section "Clock gating and idle"). A
reviewer who had no part in the change got only the specification and the
change, read the built layout, and tried to break it on insertion, port
register skew, idle and 720p30 power, scan shift and fast-corner hold, and on
hazards of the grouping itself. The reviewer ran no sign-off or simulation,
and found that the project's check outputs in the build folder belonged to an
earlier layout. Run r21 is the clean-checkout sign-off of the delivered
layout that settles the measured items.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - case tried
     - severity
     - fix, or reason for none
     - test or run
   * - G1
     - Insertion. Copies at the centre of groups up to 400 um wide put a deeper tree behind each gate. The reviewer read 2.340 ns at ``u_linestore.address_q[41]`` from the flow's own timing, 2.457 ns with the late derate.
     - none
     - The group limit of 64 clock pins keeps the deepest tree inside the limit (r20, rows g and q).
     - r21: insertion check 2.398 ns at the same pin (limit 2.7 ns), sign-off clocks check passes
   * - G2
     - Skew between port registers. The pixel and mask port registers sit behind three gates on the free clock.
     - none
     - Within 65 ps of the mean at every corner in the reviewer's reading, against 300 ps.
     - r21: sign-off ``port_skew_ns`` 0.147 ns, clocks check passes
   * - G3
     - Idle and 720p30 power were not measured on this layout when the reviewer read it. A model from the extracted wiring estimated 0.69 and 9.43 mW.
     - medium
     - Measured.
     - r21: ``make check-own`` power 0.684 mW idle (4.4%), 9.113 mW at 720p30 (57.9%), 15.731 mW full load
   * - G4
     - Scan shift. Every gate and copy must take ``scan_en`` as its test enable, and every flop must stay on a chain.
     - none
     - All 628 gates take ``scan_en`` through buffers only, and the eight chains hold all 9,718 flops.
     - r21: ``make check-scan`` shifts all eight chains in the routed netlist
   * - G5
     - Hold at the fast corner. Copies of one enable differ in mean clock arrival by up to 66 ps at the fast corner, and 40 of the 2,363 endpoints under 150 ps of hold slack lie between copies of one enable.
     - low
     - Hold repair after the tree covers them; the worst hold path lies between two units, not between copies.
     - r21: hold slack +0.070 ns in both modes at the fast corner (``u_packer.stripe_bits[0]`` to ``u_dct.g_lane[1].u_lane.accumulator_sum[12]``)
   * - G6
     - The grouping took every gate but the root gates, so an SRAM wrapper's gate could be split and an SRAM clock pin moved under a copy, against the rule that every SRAM keeps its wrapper's gate.
     - medium
     - The script stops if a set that clocks an SRAM would be split. Each wrapper's set is one group in r21, so the delivered layout is unchanged; the wrapper gate is still placed at the centre of its pins.
     - the script stopped as it must on the placed database of r21 with groups of 1 pin within 1 um (``u_ctx.u_clock_gate.u_cell``); the delivered DEF rebuilt byte for byte with the guard (md5 ``abe02a45...``)
   * - G7
     - A gate whose gated clock is unconnected could be reused for a group and left on a null net.
     - low
     - Such gates are never reused; a copy is made instead and the gate is removed.
     - no such gate in the netlist of r21; not exercised
   * - G8
     - The group limits hold at global placement. After detailed placement five gates span more than 400 um (410 um at most).
     - low
     - The specification states the limits at global placement.
     - r21 clock network analysis: worst span 409.7 um (``u_linestore.clockgate$_17``)
   * - G9
     - The placed netlist carries 253 copies, and no equivalence run of it was seen in the build.
     - medium
     - Equivalence is checked on the routed netlist.
     - r21: sign-off equivalence and rtl checks pass on the delivered netlist; ``make ci`` runs the equivalence check of the placed netlist (passed from a fresh clone of e43aa6f)

Review of the pin plan
----------------------

The reviewer got the specification with its new pin plan, the integration
notes, the plan's script and table, and the first routed layout made with it
(the layout of r25), and measured it with their own timing scripts on the
flow's extraction scaled as sign-off scales it. No port budget, no insertion
limit and no pin of the table was found broken. Checked without a fault: the
worst port slack of every group at the slow corner (lowest ``scan_en``,
+1.582 ns), the clock spread over the port flops of each bus (at most 13 ps
on the data buses, every port flop within 0.102 ns of the mean), every pin's
layer, centre, size, pitch, gap, track and bus order against the table, and
the script's independence from the placed logic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - Every signal pin lay inside the LEF's obstruction on its own layer, which covered the die on Metal1 to TopMetal1. A chip router that honours obstructions could reach no pin.
     - medium
     - The views step opens the obstruction on each pin's layer over the pin and 0.21 um beside it along the edge, up to the pin's inner end (``scripts/lef_pin_access.py``). The views check fails a pin under an obstruction, or an obstruction that leaves more of the die open than the pins' openings.
     - r30: ``make check-views`` passes on the opened LEF; ``make check-views-bad`` fails the unopened abstract, naming ``apb_paddr[0]``. No chip-level route of the LEF was run.
   * - P2
     - The room on the south edge was misstated ("455 um of the spine's 632 um"). The spine is 652 um, 632 um inside the halos, and since the south groups are placed from ``clk`` only 24 um (12 pins) remain east of the span.
     - low
     - The specification gives the spine, the halos and the room on each side.
     - the plan with 12 pins added to ``tst_bm`` places 413 pins, and with 13 it stops with its span error (a scratch run on the floorplan of r30)
   * - P3
     - The script took the south edge's clearance from row A and the top of band 2 from a west macro. Both were right only because the rows line up.
     - low
     - Each edge's region is taken from the macros on that edge (row D and the spine for the south edge, the east macros for band 2). The table did not change.
     - ``make pin-plan`` wrote the same table; ``make flow-check`` passes
   * - P4
     - The text said the trunk runs straight north. The root buffer stood 68 um east of the pin, and the trunk took 1,233 um of wire against 897 um in a straight line.
     - low
     - The specification now says that ``clk`` stands at the bank's x so that a straight trunk can reach it, and that the tree builder places the trunk's buffers up to about 100 um off that line. The trunk was not built by hand.
     - r30: insertion within the limit (project check)
   * - P5
     - The scan chains are stitched by location and end in the north, so the wires from the chain ends to the south scan pins are 1.8 to 2.7 mm long, and the ECO adds a buffer on each. Chain 7 (``apb_pclk``, along the north edge) has its pins on the south edge. Nothing fails.
     - low
     - None in this release. Folding each chain back towards its pins, or moving chain 7's pins north, would change the stitching or the pin plan; it is listed as open.
     - r30: sign-off slack and electrical checks pass; ``make check-scan`` shifts every chain
   * - P6
     - The pins lie on the block's tracks (Metal4 at x = 0.48 k um, Metal3 at y = 0.42 k um). On the platform's stock tracks, which swap the two pitches, 350 of the 401 pins are off a track.
     - low
     - The integration notes give the pin grid and what the chip's tracks must meet.
     - none; no chip-level route was run
   * - P7
     - No input has a diode at its pin, so a long chip wire into a ``sg13g2_buf_1`` input breaks the antenna ratio beyond about 180 um of minimum-width metal on one layer.
     - low
     - The LEF carries ``ANTENNAGATEAREA`` on every input and ``ANTENNADIFFAREA`` on every output, and the integration notes give the limit.
     - the LEF of r30 holds both keywords; the block's own antenna check passes at sign-off
   * - P8
     - The integration notes still gave release 1.1's pins and port figures outside the Pins table.
     - low
     - The notes give the pin plan and the figures of r30.
     - ``doc/integration.rst``
   * - P9
     - ``pix_valid``, ``msk_valid``, ``out_ready`` and ``apb_psel`` end on clock gate enables, and ``tst_en`` reaches root gate enables through logic, against "every port is registered at the boundary".
     - low
     - The interface description states these exceptions. The budgets hold.
     - r30: ``make port-paths``; sign-off slack passes
   * - P10
     - The ECO gave ``test_mode`` a buffer beside its pin but left the pin's diode 564 um away, so the pin presents about 0.06 pF.
     - low
     - When the ECO adds a buffer to an input that had none, it moves the port's diodes beside the pin with it. In r29 the same fault had left 1,244 um of wire on ``scan_in[0]`` (0.117 pF in the slow view).
     - r30: every port net that the ECO buffered is under 15 um (``test_mode`` 13.9 um, ``scan_in[0]`` 14.8 um); the largest input capacitance in the slow view is that of ``scan_en``

Review of the tape-out base layers
----------------------------------

Release 1.3 adds decap cells, spare cells and a new scan chain order to the
base layers. Before the first layout with them, a reviewer who had no part
in the plan got the specification with its new sections (fill and
decoupling, spare cells, scan chain order), the integration notes of release
1.2 and the plan's scripts, and tried to break the plan against the kit's
LEF, Liberty and rule decks, sign-off's documented checks, and the spares
that the script placed on the floorplan of r30. One finding was of high
severity: the spare flops' and clock gates' clock pins were left open.
Checked without a fault: the 52 groups of that version and their names, the
APB supplement against the 134 configuration flops, the groups' clearance
from the capture rows (72 to 80 um), the decaps' sites and class, the
smallest Metal1 gap from a decap to an abutting cell (0.235 um against
0.18 um), the hook's place in the route step, the decaps' leakage against
the idle limit (at most 0.090 mW more), hold repair of the shift paths, the
synchronizer name pattern, and the tie fanout. Not checked by the review:
the Activ density of the decaps, the clock tree builder and repair with the
spares, and antenna ratios after a rewiring.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - The clock pins of ``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1`` have the signal type CLOCK, and the script tied only SIGNAL inputs, so 108 clock pins of spares had no net. The flops were not held with their clock low, and the text's tie count for the APB groups was wrong.
     - high
     - Every input that is not a supply pin is tied, clock pins included. A group now has four ties and an APB group eight.
     - r31: the floorplan check's spare ties pass on the floorplan, the placement and the delivered layout (``make check-spares``), and its failing case names a floating mux select
   * - S2
     - Every spare has a constant output, which the structure check allows only when listed.
     - medium
     - None needed: the structure check passed with the spares in the final netlist, so no entry was added, since an entry that matches nothing fails.
     - r31 and r33: sign-off ``structure`` passes (7 of 7)
   * - S3
     - The 56 spare flops are in the final netlist and not in the synthesized netlist or the RTL.
     - medium
     - None needed: both checks pass with them.
     - r31 and r33: sign-off ``equiv`` (6 of 6) and ``rtl`` (7 of 7) pass; the project's own equivalence check of the placed netlist lets off the 112 spare diodes and passes
   * - S4
     - With their clocks open the spare registers would be unclocked endpoints.
     - medium
     - Fixed by S1. Their clocks are tied low.
     - r31 and r33: sign-off ``slack`` (39 of 39) and ``constrained`` (19 of 19) pass
   * - S5
     - Each antenna round after routing and the ECO take the decaps out and put them back, and a gap that a diode or cell changed gets other decaps than the router saw.
     - medium
     - Kept: the router runs after every such placement, so it sees the new decaps. The decaps only change inside the gaps that the change touched.
     - r31 and r33: the ECO put the decaps back around its one new cell, and sign-off ``drc`` (862 rules) and ``routing`` (0 violations, 0 shorts) pass. Taking the decaps and fill out of the routed database of r31 and placing them again with the same list gave the same 132,778 cells in the same places (a scratch run). No antenna round after routing was needed, so a round that inserts diodes has not run on a layout; it is listed as open.
   * - S6
     - A metal-only change that breaks an antenna rule could only be repaired by inserting a diode, which changes the base layers.
     - medium
     - Every group holds two ``sg13g2_antennanp`` with their pins tied, for a later metal-only change to rewire. Such a change must skip the ECO's removal and placement of fill and decaps.
     - the floorplan check counts the diodes in every group; no metal-only change is part of this release
   * - S7
     - The text claimed every register within 200 um of a group, but the staggered phases left up to 254 um at the band ends, and the strip above the CTX macro lay in no region.
     - low
     - The lower line holds groups at the middles of the pitches and the upper line at their ends, the single-line regions take a pitch from the reach, and the strip above the CTX macro is a region of its own (56 groups). The floorplan check fails a register more than 220 um from every group.
     - r31: farthest register 204.7 um from a group, 165 of 9,718 beyond 200 um
   * - S8
     - The sectors were cut at ceil(N/7), so the last chain could be up to six flops short.
     - low
     - The first N mod 7 sectors take one flop more.
     - r31: chains of 1,367 (three) and 1,366 (four)
   * - S9
     - The stitching swapped the last flop once, so a chain could still end on a synchronizer's first stage where two lie together, as in ``u_apb``.
     - low
     - The nearest flop before the end that is not a first stage moves to the end, and the stitching stops with an error if none is left.
     - r31 and r33: the floorplan check's scan chains and sign-off ``crossings`` (5 of 5) pass; no chain ends on a first stage
   * - S10
     - The text said FIXED where the script sets FIRM, and said the ECO leaves the spares alone although it lifted every dont_touch mark.
     - low
     - The text says fixed (FIXED in the DEF). The ECO keeps the mark on spares and their tie nets.
     - r31: the floorplan check finds every spare fixed and dont_touch on the delivered layout
   * - S11
     - The netlist leaves out the decaps, which hold transistors, so a chip LVS that reads the block's netlist would not match its GDS.
     - low
     - The integration notes say so, and that chip LVS must take ``venc`` as a black box or extract it from its GDS.
     - none; no chip-level LVS was run

Review of the metal-only change
-------------------------------

Release 1.4 puts ``u_apb``'s ``config_staged`` and ``config_current`` behind
spare clock gates by a change of the metal layers alone (specification,
Metal-only change, now in the release notes under Release 1.4). A reviewer who had no part in the plan got the
requirements, the specification, the integration notes, the change's RTL
patch, edit and stage scripts, settings and sign-off configuration, and
release 1.3's delivered layout with sign-off's extraction of it. The change
itself was not run. The reviewer replayed the edit script's choice of leaves,
distribution buffers, spares and nets on release 1.3's placement, which gives
the 72 moved register clocks of the specification's table, and ran timing
queries on release 1.3's layout.

Checked without a fault:

- The gate enables. The hold nets that the edits take are the inverted
  ``capture`` (``u_apb._0364_`` and its buffered copies) and the inverted
  ``commit`` (``u_apb._0202_``), so ``nand(hold, joint reset)`` is the
  patched RTL's gate enable. Both syntheses hold the same registers outside
  the copies.
- The registers that reset to 1. Each of the 18 in each copy takes its data
  from a register with the same reset value, so its complement needs no
  inverter.
- The latch's enable timing. In release 1.3 the enable logic meets setup into
  the copies by 5.15 ns at the slow corner and the joint reset meets recovery
  by 6.48 ns, while the tap clock leads the copies' clocks by 0.74 ns (1.69
  against 2.43 ns). At the fast corner the tap leads by about 0.33 ns, which
  adds to the 0.33 ns of hold slack that the enable logic had into the copies.
- The data path from ``config_staged`` to ``config_current`` loses the
  multiplexer's 0.070 ns at the fast corner (hold slack 0.210 to about
  0.140 ns), which stays above the 0.138 ns between the copies in the windows
  table.

Not checked by the review: the clock arrivals and hold of the new branches in
either mode, which need the routed change, and the crossings check on the
gated load enable. Run r34 settles both: the copies' clocks lie within their
windows with at least 0.072 ns to spare, and sign-off ``crossings`` passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - M1
     - The change's ``[frozen]`` table holds Via3 to TopMetal1, but the stage routes anew every net that lost a pin, and the rewired clock nets run on those layers in release 1.3. ``clknet_3_0__f__1793_`` loses ``clkbuf_4_0_0__1793_/A`` and has 110 um of Metal4 and four Via3. ``clknet_5_0_0__1793_`` and ``clknet_5_1_0__1793_`` lose their distribution buffers and have 37 and 36 um of Metal4 and 6 and 13 um of Metal5. The three distribution nets ``clknet_6_0__f__1793_`` to ``clknet_6_2__f__1793_`` lose leaves and have 50 to 76 um of Metal4 and 62 to 142 um of Metal5 each, and ``clknet_leaf_3__1793_`` has 34 um of Metal4 and 36 um of Metal5. The stage also routes on Metal2 to TopMetal1 with Metal2 and Metal3 derated, its antenna bridges jump to the layer above, and the router may move other nets' wires to make way. Nothing keeps the change on the lower layers as the specification says.
     - high
     - The masks that change are Via1 to Metal5, and Metal1 too if pin access adds a patch. The ``[frozen]`` layers hold TopVia1 and TopMetal1, which no rewired net uses in release 1.3. The stage keeps the changed nets below TopVia1 and stops when a net outside its own list has a changed wire. The specification's Masks paragraph names the masks that change.
     - Run r34: sign-off ``frozen`` passes with TopVia1 and TopMetal1 held. ``make check-masks`` counts Metal1 to Metal5 and Via1 to Via4 changed, TopVia1 and TopMetal1 not, and no net outside the 319 of the change. The stage keeps every changed net's wire, holds the nets on Metal3 and below and the new ones to Metal2 and Metal3, and fixes the wire of every other net for the route, since the router had moved one other net. The specification's Masks paragraph names the masks.
   * - M2
     - The gates' test enables and the NANDs' reset inputs go to the nearest copy of their net by distance alone, whatever its load. With release 1.3's pins the gate of ``config_staged`` (``spare_1244_1431_slgcp_1_0``) takes ``net8313``, the gate of ``config_current`` takes ``net11959`` (the next three candidates also have 8 loads), and the NAND of ``config_staged`` takes the reset net ``net1233``. Each has 8 loads and gets a ninth, against the fanout limit of 8. With that one pin added on release 1.3's layout, the timer reports fanout 9 at ``load_slew1233/X`` in both modes. It passes over the two scan enable nets, which are constant in both modes, but each of them still drives nine inputs.
     - medium
     - Each such pin takes the nearest copy with fewer than 8 loads (for the NAND, ``net1232`` at 16 um with 5). The stage stops when a net that gained a pin has more than 8 loads.
     - Fixed as proposed: each pin takes the nearest copy with fewer than eight loads, and the stage stops on a changed net above eight. Run r34: sign-off ``electrical`` passes.
   * - M3
     - The tie cell that the edits free for the retired buffers is written to the used-spare list, with ``L_LO`` on ``metal_eco_retired``, which drives ``clkbuf_4_0_0__1793_/A``. The floorplan check rejects a list row that names a tie cell as not a spare, and then holds that tie to the rule for unused ties, where its load outside its group is a fault. The spare list and the spare ties both fail, so ``make metal-eco``, which runs the check after every build, fails on its own result, and ``make final`` with it.
     - medium
     - The floorplan check accepts a listed tie cell whose output drives a net that is not a tie net, holds it to its row, and still fails an unlisted tie with a load outside its group. A case with a freed tie joins the check's cases.
     - Fixed as proposed. Run r34: ``make check-spares`` passes with ten used spares, the freed tie among them; the used-spare case in ``make check-cases`` now frees a tie.
   * - M4
     - Registers join leaves farthest first, so those next to a leaf come last and can find it full. The three west leaves of ``config_current`` (``clkbuf_leaf_15__1793_``, ``16`` and ``18``) have 24 places for the 27 registers nearest them. In the replay ``config_current[48]``, 4 um from leaf 16, goes to ``clkbuf_leaf_12__1793_`` 218 um away, and ``config_current[3]``, 5 um from leaf 18, goes there at 163 um. That leaf is a ``sg13g2_buf_2`` and ends with 8 clock pins on a 236 um spanning tree (6 pins and 53 um in release 1.3), about 0.125 ns of typical slew at its output and close to the estimate's worst clock-pin slew of 0.137 ns (limit 0.150 ns). Leaves join distribution buffers in name order in the same way, so ``clkbuf_6_1__f__1793_`` takes eight leaves up to 190 um away and leaf 5 goes alone to the spare ``sg13g2_buf_4`` 212 um away.
     - low
     - Registers and leaves are assigned by least total distance under the fanout limit (a matching, or nearest first with swaps), and the edits stop when a register lies more than 60 um from its leaf (32 um at most in release 1.3). Leaves 21 to 23 (M5) can serve as three more leaves.
     - Fixed: nearest pairs within the fanout limit with swaps that shorten the longer wire, the leaves beside the subtree used too, and the distribution split with the least wire. The farthest register lies 89 um from its leaf, so the stop is at 100 um, not 60. Run r34: sign-off ``clocks`` passes (clock-pin slew at typical within 0.150 ns).
   * - M5
     - 19 of the 134 registers hang on ``clkbuf_leaf_21__1793_``, ``22`` and ``23`` below ``clkbuf_6_3__f__1793_``, outside the retired subtree. The edits move all 19 to the subtree's leaves and leave these three buffers on the clock with no load, so they still switch in every cycle in which the APB root gate is open. The power paragraph counts them among the 27 buffers that stop.
     - low
     - The three buffers serve as leaves of the copies (M4), or their inputs move to the retired tie net. The power estimate counts the buffers that still switch.
     - Fixed: the three buffers are leaves of the copies. Run r34: full load and 720p30 fell by 0.565 and 0.564 mW, against about 0.55 mW expected.
   * - M6
     - The stage runs ``check_antennas`` after the route and goes on whatever the count, so a violation that the metal bridges leave reaches the delivered GDS. No step connects a group's ``sg13g2_antennanp``, although the specification and the integration notes (both in Spare cells) say that a rewired net takes one. Every driver on a changed net has over 0.16 um2 of diffusion, so only a wire cut off from its driver on its own layer can break the ratio. The longest new wires are the tap's extensions of about 136 and 415 um to the two gates and the 212 um from the spare distribution buffer to leaf 5.
     - low
     - The stage stops on a nonzero count. A net that still breaks the rule takes the nearest free diode of its group, which the used-spare list then names. A bridge over a Metal3 violation also changes Metal4 (M1).
     - Fixed: the stage stops on a nonzero count. Run r34: no violation, so no diode was used; sign-off ``antenna`` passes.
   * - M7
     - With its input tied, ``clkbuf_4_0_0__1793_`` drives a constant into ``clkbuf_5_0_0__1793_`` and ``clkbuf_5_1_0__1793_``, whose outputs are constant as well. Sign-off's structure check fails a constant output that is not listed, and the change's configuration lists none. Release 1.3 passed with constant outputs only on spares whose outputs are open (S2 of the review of the tape-out base layers).
     - low
     - If the check names them, an ``[[allow]]`` entry for ``constant_output`` lists the three buffers with the reason. It is added only once the check has named them, since an entry that matches nothing fails.
     - Run r34: sign-off ``structure`` passes with no entry, so none was added.
   * - M8
     - The tap ``clknet_0__1793_`` (0.06 pF and one load in release 1.3) gains about 550 um of wire to the two gates, and ``clknet_3_0__f__1793_`` is routed anew. Both move the clock of the other ten cells on ``_1793_`` (``confirm``, ``config_ack``, ``status_ack``, ``core_alive``, ``sof_error`` and the four leaf gates of the status counters), which the windows table does not cover. The tightest of them is the hold from ``u_config_req_sync.second_q`` into ``config_ack``, 0.112 ns at the fast corner.
     - low
     - The windows table covers every register and gate on ``_1793_``, and the change's timing is compared with it.
     - Run r34, ``make metal-eco-compare``: the other 110 sinks of the tree lose at most 0.024 ns of hold at the fast corner, least hold slack 0.066 ns, in both modes; sign-off ``slack`` passes.
   * - M9
     - The specification and the integration notes (both in Spare cells) say that ``spare_1042_1612`` and ``spare_1200_1612`` hold what gating the copies needs. The change takes none of their 40 extra cells. It uses the only clock gate, ``sg13g2_inv_1``, ``sg13g2_inv_4`` and ``sg13g2_nand2_1`` of ``spare_1244_1431`` and ``spare_1358_1612``, the latter's ``sg13g2_buf_4`` and a tie of the former. After the change the nearest free clock gate to the copies' centre is in ``spare_1491_1431``, 216 um away against 106 um before.
     - low
     - The documents say that the change takes its gates from the groups nearest the copies' distribution buffers, and what the APB groups' extra cells are left for.
     - Fixed in the specification and the integration notes, section Spare cells.

Review of the metal fill
------------------------

A reviewer who had no part in the plan got the requirements, the
specification's metal fill section, the integration notes on the outline and
density, and the density figures of run r36 before any fill run. The
reviewer could read release 1.4's layout and ran measurements on it,
including a fill of the free area with the plan's keep-outs.

Checked without a fault: the 401 pin openings are the pin widened by 0.21 um
and end at the pin's inner end, on Metal3 and Metal4 only; the SRAMs draw no
Metal5, TopMetal1 or TRANS and reach past their footprint on NWell alone;
the deck checks 20 windows; no maximum or slit rule fires before fill.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - F1
     - With the plan's keep-outs, shapes and spacings, a fill of the free area gives 37.1, 38.5 and 37.9% on Metal2 to Metal4 and 6, 4 and 2 windows under 30% (least 26.3%). The kit's minima pass by 2 to 3 points, and the aims of 40% global and 30% a window are missed.
     - medium
     - The aims stay as stated, and the specification gives the measured figures against them. The kit's minima are the rule.
     - Run r37: 37.53, 38.37 and 38.09% global on Metal2 to Metal4, every window over the kit's 25% minimum (density deck of sign-off, only TM2.c fails). The 40% aim is missed by 1.6 to 2.4 points, a listed miss.
   * - F2
     - The metal-only change's seven new clock nets (``metal_eco_current_gclk``, ``_first``, ``_second``, the three ``staged`` ones and ``metal_eco_distribution_4``) are marked signal, so fill would come 0.5 um from trunk wire above four subtrees.
     - high
     - The stage traces the clock network from the clock ports and every clock-marked net through buffers, inverters and gates' clock pins.
     - Run r37: 6,098 clock nets, 7 of them marked signal, get the clock keep-out. ``make fill-bound``: clock arrivals rise by at most 2.3 ps with the fill as the flow's extraction takes it.
   * - F3
     - Every diagonal (DIAGUNDER) table of Metal1 to Metal5 in the extraction rules is zero, so no extraction can show what fill beside and above a clock wire adds, and the 1 um cover halo has no derivation. A plane above raises other layers by 33 to 58%, not within 10% of Metal4.
     - medium
     - The cover halo is stated as an assumption of the specification, and the figures of the other layers are corrected. The insertion margin is kept.
     - ``make fill-bound`` with every fill shape grounded: insertion 2.617 ns (limit 2.7). The diagonal coupling stays unmodelled, a listed weakness.
   * - F4
     - Grounded fill is no bound for hold, since added capacitance slows the data too.
     - medium
     - Hold is bounded by sign-off's hold slack less the largest rise of any register's early clock arrival. Setup is bounded by sign-off's setup slack less the fall of the worst setup slack and the rise of the late clock arrival.
     - ``make fill-bound``: least hold bound 0.059 ns with grounded fill (sign-off 0.065 ns, fast corner, functional mode).
   * - F5
     - The block draws no TopMetal2, so the density deck's TM2.c marker (0% of 25%) fails sign-off's DRC on every run.
     - high
     - TM2.c stays open in ``signoff/pending`` as the chip's rule, and the integration notes tell the chip what to draw. Every other density rule is judged by sign-off. In release 1.5.1 the release configuration leaves the density rules to a configuration of its own (``make signoff-density``), whose TM2.c row is a 'tool:' row, and ``make check-chip-layers`` shows that the block draws nothing on TopVia2 or TopMetal2.
     - Runs r37 and r38: DRC with the density deck fails on TM2.c alone. Run r40: the release configuration and the density run, from a clean checkout.
   * - F6
     - The frozen check counts fill on a frozen layer as a change, and the kit's MFil.c does not flag fill that overlaps a wire, which Magic would merge into the net.
     - high
     - The fill configuration excepts the fill alone from the frozen layers, which stay listed for wires and vias. ``make check-fill-masks`` holds the filled DEF outside its FILLS section to release 1.4's, line for line. An own rule deck (``rules/fill.drc``) fails on fill that touches drawn metal.
     - Run r37: frozen fails with five 'fill new' lines without the exception and passes with it. ``rules/fill.drc`` gives one ``Metal2.fill_touch`` marker on a copy with one fill square over a wire, none on r37. ``check-fill-masks-bad`` fails on a moved strap.
   * - F7
     - The chip's TopMetal2 over the block is not extracted. A TopMetal2 layer raises a TopMetal1 wire's capacitance by about 25%, and the block has 143 mm of signal and 5.2 mm of clock wire on TopMetal1.
     - medium
     - The integration notes state the effect and its bound. ``make fill-bound`` extracts a copy with a grounded TopMetal2 sheet over the die.
     - ``make fill-bound``, sheet variant: insertion 2.652 ns, least hold bound 0.037 ns, least setup bound 0.804 ns.
   * - F8
     - TopMetal1 fill keeps exactly 3.0 um from other shapes, not one grid step more, and sign-off leaves out the kit's fill width and spacing rules (MFil.a1, MFil.b, TM1Fil.a, TM1Fil.b) above 10,000 cells.
     - low
     - TopMetal1 fill keeps 3.05 um. ``rules/fill.drc`` checks the fill widths (1 um, TopMetal1 5 um) and fill-to-fill spacing (0.42 um, 3.0 um) in sign-off's DRC.
     - Run r38: sign-off's DRC ran the kit's extra rule decks (which only a release run leaves out at this size) and ``rules/fill.drc`` on the filled layout, with no marker.

Review of the release 2.0 plan
------------------------------

A reviewer who had no part in the plan got the requirements, the
specification, the integration notes and the release 2.0 plan
(``doc/release_2_0_plan.rst``) with its RTL, pin plan, scan stitching and
constraints, and release 1.5.1's delivered layout, sign-off parasitics and
the split of its insertion delay. The reviewer timed that layout again with
sign-off's parasitics.

Checked without a fault: the new pin centres (1243.68 and 1245.60 um, 16 and
20 Metal4 tracks east of ``apb_prdata[31]``, inside the spine's halo, every
other pin in place); the RTL against the patch that it replaces, line for
line; the loads of ``config_staged`` and ``config_current`` behind their
gates (a closed APB root gate in the capture cycle, an APB reset alone, the
joint reset release, ``scan_en`` in shift); the copies' spread (67 flops each
within a 304 um half perimeter, so two leaf gates each); the fold around each
domain's own pins (the 153 ``apb_pclk`` flops lie within 316 um of the new
pins); and shift hold at the new chain 7 ends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - V1
     - The plan's clock figures come from the flow's extraction. With sign-off's own slow parasitics of release 1.5.1 (capacitance scaled by 1.12) and the late derate, ``u_dct.transpose[4][3][6]/CLK`` arrives at 2.700 ns, at the 2.7 ns limit, against the 2.611 ns that the insertion check and the plan quote. ``make fill-bound`` took its insertion from its own nominal extraction, so its 2.652 ns with the TopMetal2 sheet was not a figure of sign-off's corner either.
     - high
     - ``make fill-bound`` bounds insertion from sign-off's own slow extraction of the layout without fill, plus the largest rise of a late clock arrival that a fill variant gives, and holds that bound to 2.5 ns. The README gives both the insertion check's figure and this bound.
     - ``make fill-bound`` on release 2.0: sign-off's extraction gives 2.077 ns, the bound with grounded fill under the TopMetal2 sheet 2.173 ns (r41, r42). On release 1.5.1's layout the same target fails (r41).
   * - V2
     - Nothing checked the plan's clock targets. ``make fill-bound`` passed with any bound of 0 or more and an insertion within 2.7 ns, timed the slow and fast corners only, and left out the typical corner that sign-off times. Release 1.5.1 gives a least hold bound of 0.037 ns against the plan's +0.05 ns.
     - medium
     - ``make fill-bound`` takes the plan's aims as settings (insertion 2.5 ns, hold 0.05 ns, setup 0) and fails below them, and times the typical corner too. The ECO on the routed layout raises every fast-corner hold endpoint under 0.12 ns with a delay cell, which leaves room for the 0.036 ns that the sheet takes. The bound runs in every release run.
     - ``make fill-bound`` on release 2.0: least hold bound 0.084 ns (fast, func, TopMetal2 sheet), least setup bound 0.937 ns (r41, r42). On release 1.5.1's layout it fails (r41).
   * - V3
     - The trunk switches at idle (0.392 mW of release 1.5.1's 0.773 mW), with 0.049 mW of room to the 0.822 mW cap. Strong cells only in the tree builder's list would change the always-on branch's 29 weak cells too, for about +0.079 mW, which breaks the cap.
     - medium
     - The buffer list is left as it was. The insertion delay is cut at its cause, the 410 um wire bound that added levels to every long branch (release 2.0 plan, Clock tree), and trunk sizing stays, with an arrival window widened from 30 to 80 ps late, which took idle power from 0.821 to 0.778 mW. A layout with strong cells only was built and rejected, with 20% more clock capacitance than the same wire bound without that list. The idle figure of the 2.0 layout decides.
     - Run r41: the clock tree variants with their insertion and clock capacitance. ``make power-figures`` idle run on release 2.0 (r42).
   * - V4
     - The pin move was not announced and the chip's changes not stated. A chip built on release 1.5.1 ends chain 7's wires at two south slots that have no pin and no LEF opening in 2.0. The pin plan and the integration notes' tables and pin counts change (north 118 to 120, south 229 to 227), and chain 7's flop order changes, so the chip's scan patterns must be made again.
     - medium
     - The README names release 2.0 as a release that moves pins, with both pins' old and new positions. The specification's pin plan section, the integration notes (Pins, Pin plan 2.0, Test) and the open items follow, and the integration notes tell the chip to route the two wires to the north pins and to remake its scan patterns.
     - ``make flow-check`` and ``make check-views`` on the 2.0 layout and LEF (120 north and 227 south pins), and the floorplan check's case with ``scan_out[7]`` one track off (r42).
   * - V5
     - At 225 um the bands hold 60 spare groups, 880 spare cells and 248 ties, about 2% of the cells, not about 1.5%. A reach of 200 um needs more groups, not fewer.
     - low
     - The specification states 2.0% with the 200 um reach. About 1.5% and 200 um can't both hold with groups of this size.
     - ``make check-spares-base`` on the 2.0 layout: 60 groups, farthest register 198.5 um from a group (r42).
   * - V6
     - The plan said that synthesis groups the copies' gates. The leaf gate grouping after global placement does, and these are the first gates instantiated in the RTL that it copies (``u_staged_gate.u_cell_copy1`` and its twin), which no equivalence run had covered.
     - low
     - The specification's Configuration copies section names the stage.
     - The equivalence run of CI on the placed netlist after the grouping (r42, CI).

Not checked by the review: a layout or sign-off run of the plan, the typical
corner with fill, and the idle power of a rebuilt trunk. The reviewer's power
figures were estimates from the kit's typical Liberty energies.

Review of the release 2.1 plan
------------------------------

A reviewer who had no part in the plan got the requirements, the
specification, the integration notes and the release 2.1 plan
(``doc/release_2_1_plan.rst``) with its constraints, sign-off configurations,
grade design description, make targets and clock tree scripts, and release
2.0's delivered layout with its sign-off results and sign-off's timing of
that layout with the 130 MHz constraints. The reviewer timed that layout
again at 7.69 ns with sign-off's slow extraction (every SRAM pin, every port
group, the crossings and the endpoints under 0.5 ns) and ran no layout,
sign-off run or simulation.

Checked without a fault: every SRAM read and write at 7.69 ns with the 5%
derates and 0.26 ns of uncertainty (line store reads +0.62 to +0.74 ns, REC
+0.67 ns, RBUF +0.75 ns, CTX into the SRAM test unit +0.34 ns, the 512x64
access 6.80 ns with the late derate, every write pin +1.55 ns or more, hold
into the SRAMs +0.27 ns at the slow corner and +0.120 ns at the fast one);
the port budgets in ns (inputs +1.01 ns or more, at ``msk_valid`` into the
intake's clock gate, outputs +2.01 ns or more, at ``msk_ready``, test ports
+1.84 ns with 3.076 ns outside); the crossings bounded to 7.69 ns (``clk`` to
``apb_pclk`` +6.47 ns, back +5.26 ns, ``apb_presetn`` +6.94 ns) and the reset
tree (+0.858 ns recovery in functional mode, +0.832 ns from ``rst_n`` in
shift mode); the claim that 8.51 ns is looser everywhere, since release 2.0
has no multicycle path, no latch but the clock gates and no falling-edge
register; the repair aim of 0.5 ns at 7.69 ns, which 14 endpoints miss on
release 2.0 with sign-off's extraction; the luma loop, whose stages are single
cycles and whose forwarding is counted in cycles; the plan's power arithmetic
(16.46 and 19.89 mW, and 357 ``sg13g2_buf_16`` cells with 1.683 mW in
sign-off's per-cell report); the place of the ``clk`` pin buffer (the pin is
at x 1120.8 um on the south edge, and the rows at y 11.34 and 15.12 um reach
it) and its input of 0.0159 pF in the slow Liberty; the new configurations,
which the command reads as valid; ``designs/venc_130.json`` against
``design.json``; and the 130 MHz pending row for TM2.c. The SRAM read slack
rests partly on the SRAM clock, which arrives about 0.35 ns before its output
registers. With no such lead the reviewer's arithmetic leaves about +0.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - T1
     - Idle power at 130 MHz. Release 2.0 draws 0.778 mW at idle at 117.5 MHz (r42), nearly all of it in the trunk, the root gates and the always-on group, which switch in every cycle. At 130 MHz that is about 0.850 mW with the 0.101 mW of leakage held, and the ``clk`` pin buffer adds about 0.04 mW (the plan's tree table, 5.70 against 5.74 mW), so about 0.89 mW against the 0.822 mW that the specification (Power) allows at idle. The plan and ``checks.mk`` hold the 130 MHz grade to 15% of full load alone, which relaxes that target. At 117.5 MHz the buffer takes about 0.036 mW of the 0.044 mW left. The builder's choice of root cells gives nothing back at idle, because the 357 strong buffers sit below leaf gates. ``make signoff`` holds only the shares of full load, so the 16.47 mW limit at 130 MHz (16.46 mW before the tree change) is held only when ``make check-power-targets`` is run by hand.
     - medium
     - Kept as the reviewer proposed: ``make check-own`` runs ``check-power-figures`` and ``check-power-targets`` at each grade, with idle at most 0.822 mW, 720p30 at most 11.640 mW and full load at most 16.47 mW at both. The tree's new roots took idle at 130 MHz to 0.737 mW, below the estimate, because the trunk above the root gates draws 0.357 mW at 130 MHz, against release 2.0's 0.399 mW at 117.5 MHz.
     - ``make signoff`` at both grades in r44 (its check-own: idle 0.737 mW at 130 MHz, full load 15.436 mW, 720p30 8.049 mW). ``make check-power-targets-bad`` fails as it must on a figures file with idle over the target.
   * - T2
     - SRAM test exit at 130 MHz. The specification (Registers, resets and SRAM test, Resets) holds ``core_reset_req`` for 20 ``clk`` cycles (``RESTART_CYCLES`` in ``rtl/venc_sramtest.sv``), 170 ns, to cover the 4 ``apb_pclk`` cycles of 40 ns that ``rst_n`` needs, so that the APB side has withdrawn its status request before the core leaves reset. At 7.69 ns the 20 cycles last 153.8 ns, 6.2 ns short of 160 ns. No document argues whether the release cycles of the core reset synchronizer cover the gap, so the core side can see a withdrawn request after the restart, which the specification's own count excludes.
     - medium
     - No RTL change. The specification (Speed grades, Restart after the SRAM test) derives the margin: the core's request synchronizer first samples 23 cycles after the restart begins, 176.9 ns at 7.69 ns, against at most 120 ns for the request to fall, so 20 cycles hold down to a ``clk`` period of about 5.3 ns. The testbench is locked, so the case went into the control unit test.
     - ``make unit-control`` at 8.51 and 7.69 ns: a STATUS read whose request is up when the restart begins, swept over three ``apb_pclk`` periods in 1 ns steps (120 points), with a monitor that fails on any stale request served after a core reset. ``make unit-control-bad`` cuts the restart to 12 cycles and sees 5 stale serves at 7.69 ns, as it must. 13 cycles still pass.
   * - T3
     - A 720p60 source on the 130 MHz grade, which the plan gives as the grade's use. RATE_DRAIN defaults to 55,555, the link's bits per stripe at 720p50 (interface, Registers). At 720p60 the link drains 44,444 bits during a stripe's input (177.8 us), so term (c) of RATE_TARGET in the specification (Entropy coding and output, Rate controller) becomes 11,111 bits against the 2,304 bits it allows. With RATE_DRAIN at 46,296 the term is 1,852 bits and fits, but the operating limit falls from 2.60 to 2.17 bits per sample, and the ``link`` cases have run only at 720p50 and 720p30 timing. Active lines of 720p60 need 0.886 samples per cycle at 130 MHz, which 8 lanes carry and the accepted minimum of 7 (0.875) does not.
     - medium
     - The integration notes (Frame rates) give RATE_DRAIN for 720p30, 720p50 and 720p60 (46,296), the 1,852 bits of term (c) at 720p60, and the eight lanes that 720p60 needs. The specification (Speed grades) points there.
     - Not run: the locked testbench has link cases at 720p50 and 720p30 timing only, and no 720p60 case was added. Listed as an open item.
   * - T4
     - The plan says that the timing views' ``clk`` pin must stay at most 0.03 pF, but nothing holds it. ``scripts/check_views.py`` reads no pin capacitance, and the integration notes still give 0.126 pF for ``clk`` and tell the chip to size its clock driver for it (LVS netlist), and name ``venc_func.sdc`` and ``venc_shift.sdc`` (Hand-off views), where the views now carry one SDC for each grade and mode. The expected value is the buffer's 0.0159 pF and about 15 um of wire.
     - low
     - Done as proposed. The integration notes give 0.010 pF in the slow view and the new SDC names, and the driver sizing is gone.
     - ``make check-views`` at both grades on r44 (``clk`` 0.0100 pF in the slow view), and ``make check-views-bad`` with the case at 0.126 pF, which the check names.
   * - T5
     - Configurations left at 117.5 MHz. CI's early run (``make ci-flow``) takes ``signoff/venc.toml``, the 117.5 MHz grade, on a placement built with the 130 MHz constraints, and the CI sign-off runs of the plan leave out the SDC checks. No CI run therefore holds the 130 MHz constraints to their locked limits, and an edit that bounds their crossings at 8.51 ns again would pass CI and fail only in ``make signoff``. A later metal-only change would likewise be judged at 8.51 ns alone by ``signoff/venc_metal_eco.toml``, while ``make metal-eco-compare`` compares at the default grade of 130.
     - low
     - ``make ci-flow`` runs the early check at both grades. The metal-only change's configuration stays at 117.5 MHz, because no metal-only change is part of release 2.1. A later change brings a configuration for each grade.
     - CI at the release commit with the early run of each grade (r44). No case with a crossing bound of 8.51 ns was added, since that check is sign-off's own.
   * - T6
     - The build lock covers ``make final`` alone. ``make eco``, ``fill``, ``base``, ``place``, ``image``, ``ci-flow`` and ``metal-eco-windows`` depend on the stage files directly and build them outside the lock, so ``make fill`` or ``make ci`` started beside ``make signoff`` in one build folder can run one stage twice into one results folder.
     - low
     - Not changed. ``make final`` and the targets that lead to it take the lock, which is what a release run starts side by side. The stage targets are for work on one build at a time, and the release notes (Make targets) say so.
     - The release run r44 started its targets side by side with every stage up to date. No run of ``make fill`` beside ``make signoff`` was made.

Not checked by the review: a layout run of the plan (the new tree, the pin
buffer, repair at 7.69 ns), so the insertion delay, hold and fill bound of the
rebuilt tree; sign-off's power and the idle figure at 130 MHz, which are the
reviewer's estimates from run r42 and the plan's own table; any simulation,
so the bench at 7.69 ns, the SRAM test exit and the link at 720p60 were not
run; and whether two sign-off runs side by side at 8 threads each on one
15-processor machine stay within the command's time-outs.

The layout, the sign-off runs at both grades and the unit test that the
review could not make came afterwards, in runs r43 and r44, and each row
names its own.
