run,stage,cells,flops,gated_pct,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r01,placed,40089,8618,95.8,-2.88,-158.10,,,,953751,first real RTL; slack by the flow with ideal clocks; worst path is test_mode into the reset tree
r02,gds,53853,8626,85.2,0.510,0.0,-0.004,460,0,,sign-off timing; electrical misses on SRAM BIST pins and one port without a buffer
r03,gds,53151,8634,85.7,0.592,0.0,0.091,,0,,sign-off timing; three SRAM pin slews and one capacitance over their limits
r04,gds,38441,8636,95.7,0.749,0.0,0.073,90,0,982480,sign-off timing and layout; two SRAM input slews and one scan port left
r05,gds,38441,8636,95.7,0.894,0.0,0.021,,0,987180,sign-off timing and layout groups pass; DRC and LVS pass with the SRAMs as black boxes
r06,gds,38441,8636,95.7,0.883,0.0,0.019,,0,981057,band straps and row gap; one Metal5 short between band straps and rail via stacks
r07,gds,38406,8636,95.7,0.603,0.0,0.038,,0,987850,skew bounded in the tree; clock arrival 2.28 ns; three SRAM input slews over their limit
r08,signoff,38406,8636,95.7,0.603,0.0,0.038,,6952,987850,"first whole sign-off on r07; crossings unlisted, LS4 write-data slew, TopVia1 spacing at the band straps, branch coverage 87.4%"
r09,signoff,39923,8956,95.9,1.102,0.0,0.052,,0,1019776,"whole sign-off: 27 checks pass, coverage with the older bench fails; idle power 21.3% of full load"
r10,signoff,39923,8956,95.9,1.102,0.0,0.052,,0,1019776,whole sign-off PASS on the main line; project power check still fails at idle (21.3%)
r11,power,39923,8956,95.9,1.102,0.0,0.052,,0,1019776,power breakdown of the r10 layout: idle 3.810 mW of which clk trunk above the gates 2.330 and free-clock flops 0.628 and first gates 0.421; nothing below a gate switches
r12,gds,38857,8973,98.3,0.574,0.0,0.073,,,,root gates in a bank at the centre of the spine with strong drivers and a strong trunk root; insertion 2.566 ns; idle 4.4% of full load (r12c)
r13,gds,38857,8973,98.3,0.860,0.0,0.061,0,,,port buffers beside their pins; timing repair to a 0.5 ns setup margin rebuffers the reset chain
r14,signoff,41678,9718,98.4,0.965,0.0,0.073,0,0,1097932,clean-checkout make signoff of 71363e0: SIGNOFF PASS and every project check passes; idle 4.2% of full load; 74 tracks over the adjusted capacity on 72 edges and none short
r15,signoff,41678,9718,98.4,1.154,0.0,0.071,0,,,scan-input buffers beside their pins: sign-off fails one SRAM pin capacitance (u_ctx B_DOUT[19] 68.84 fF against 64); stopped and not released
r16,signoff,41678,9718,98.4,0.965,0.0,0.073,0,0,1097932,clean-checkout make signoff of 75db68d: same routed DEF as r14; SIGNOFF PASS with the record check against r14 and every project check passes
r17,signoff,41678,9718,98.4,0.938,0.0,0.072,0,0,1098039,clean-checkout make signoff of 8c677b7: ECO on the released layout (16 port buffers beside their pins and 11 buffers added); SIGNOFF PASS and every project check passes; views check passes at every port
r18,signoff,41678,9718,98.4,0.938,0.0,0.072,0,0,1098039,clean-checkout make signoff of 862d299: ECO DEF identical to r17; SIGNOFF PASS with the record check against r17 and every project check passes; views check passes
r19,power,41678,9718,98.4,0.938,0.0,0.072,0,0,1098039,power baseline of release 1.0.1 (layout of r17 rebuilt from 82753d7): full load 19.380 mW; clk network without flops 10.608 mW; 1941 leaf gates for 331 enables; sign-off cell power 23.040 mW
r20,power,39764,9718,98.4,1.101,0.0,0.068,,,,leaf gate grouping: 17 layouts of gate counts from 335 to 2337; synthesis with a power weight and groups of at most 64 clock pins within 400 um gave 15.728 mW full load and 2.395 ns insertion (flow layout; sign-off slack and power only)
r21,signoff,39756,9718,98.4,1.102,0.0,0.070,0,0,1059664,clean-checkout make signoff of 0715a30 (release 1.1): SIGNOFF PASS with the cell power goal (19.218 of 19.584 mW) and every project check; full load 15.731 mW; views check passes; no clock wire moved by the ECO
r22,signoff,39756,9718,98.4,1.102,0.0,0.070,0,0,1059664,clean-checkout make signoff of 9bdb1f6: delivered DEF identical to r21; SIGNOFF PASS with the record check against r21 and every project check; views check passes; the flow layout before the ECO signed off alone and recorded
r23,gds,39756,9718,98.4,0.620,0.0,0.078,,0,,"first layout with the pin plan (south order write data, clock, scan, read data; not committed): setup and hold by sign-off's slack check only; insertion 2.471 ns; no clock wire moved by the ECO"
r24,gds,39756,9718,98.4,0.934,0.0,0.048,,0,,SRAM read data west of clk (5166708): setup recovered but insertion 3.336 ns over the 2.7 ns limit; the builder kept its 151 um wire bound and chained small inverters along the line-store branch 25 levels deep
r25,gds,39756,9718,98.4,1.135,0.0,0.069,,0,,tree wire bound 410 um (e1d4544): insertion 2.283 ns; full load 15.792 mW; idle 0.872 mW over the 0.822 mW of release 1.0.1 (trunk 0.580 mW); reviewed layout of the pin plan
r26,gds,39756,9718,98.4,1.227,0.0,0.076,,0,,trunk sizing: with a 5 ps window 12 buffers smaller and idle 0.833 mW; with 30 ps 19 smaller and insertion 2.327 ns but the ECO moved clknet_leaf_9_clk beside a scan output wire through the root gate bank
r27,gds,39756,9718,98.4,0.673,0.0,0.032,67,0,,scan pins at the east end of the south edge with 30 ps trunk sizing: insertion 2.481 ns; full load 15.459 mW; 720p30 8.750 mW; idle 0.662 mW; no clock wire moved
r28,signoff,39756,9718,98.4,0.673,0.0,0.032,67,0,,clean-checkout make signoff of 4450c7e: layout of r27 byte for byte; sign-off's frozen check failed an exception for a cell resized in place (load_slew1813); stopped during DRC
r29,signoff,39756,9718,98.4,0.673,0.0,0.032,67,0,1065760,clean-checkout make signoff of b1b57a1: SIGNOFF PASS and every project check; views check passes; scan_in[0] kept 1244 um of wire to a diode the ECO left behind (0.117 pF in the slow view)
r30,signoff,39756,9718,98.4,0.673,0.0,0.032,67,0,1065760,clean-checkout make signoff of 5597ee5 (release 1.2): SIGNOFF PASS with the cell power goal (18.993 of 19.584 mW) and every project check; pins at the frozen plan; views check 9.1 / 5.0 ps; full load 15.459 mW; idle 0.662 mW; no clock wire moved by the ECO
r31,signoff,39756,9718,98.4,1.043,0.0,0.065,45,0,1086601,first layout with 56 spare groups; decaps before detailed routing (113450) and scan chains folded to their pins; 30 sign-off checks pass and record fails on the changed figures; check-own passes after three fixes to the project checks
r32,drc,39756,9718,98.4,0.673,0.0,0.032,67,0,1065760,layout of r30 with decaps placed after routing by the fill step (8911 decaps): sign-off drc and lvs pass; the Metal1 claim is not reproduced
r33,signoff,39756,9718,98.4,1.043,0.0,0.065,45,0,1086601,clean-checkout make signoff of ae20a37 (release 1.3): SIGNOFF PASS with the cell power goal (19.098 of 19.584 mW) and every project check; layout of r31 byte for byte; views check 4.9 / 2.6 ps; idle 0.773 mW; no ECO buffer on a scan port
r34,signoff,39560,9718,98.4,1.043,0.0,0.065,,0,1086601,metal-only change on r33's layout: copies behind two spare gates; 319 nets rerouted and no cell changed; masks Metal1 to Metal5 and Via1 to Via4 changed; 30 sign-off checks pass and record fails for want of rows; router moved one other net until the others were fixed; full load -0.565 mW and 720p30 -0.564 mW; idle 0.773 mW
r35,signoff,39560,9718,98.4,1.043,0.0,0.065,,0,1086601,clean-checkout make signoff of c3e642b (release 1.4): SIGNOFF PASS with the change's configuration (30 checks) and every project check; release 1.3's DEF and r34's rebuilt byte for byte; idle target of 0.67 mW missed (0.773 mW)
r36,drc,39560,9718,98.4,,,,,,1086601,density deck on release 1.4's layout: Metal2 to Metal5 and TopMetal1 under the kit's minima; Activ GatPoly and Metal1 pass; TM2.c the chip's
r37,fill,39560,9718,98.4,,,,,,1086601,first fill run: every density rule passes but TM2.c; frozen passes with the fill excepted; LVS clean; sign-off's extraction leaves the fill out
r38,signoff,39560,9718,98.4,1.043,0.0,0.065,,0,1086601,metal fill on release 1.4's layout (r37): 29 sign-off checks pass; drc open on TM2.c (the chip's); record fails for want of venc-fill rows; every project check passes; insertion 2.611 ns with fill; full load 15.072 mW
r39,signoff,39560,9718,98.4,1.043,0.0,0.065,,0,1086601,r38's layout again with --record: SIGNOFF OPEN with drc open on TM2.c alone (the chip's); 19 figures written for venc-fill
r40,signoff,39560,9718,98.4,1.043,0.0,0.065,,0,1086601,clean-checkout release run of ae3236a (release 1.5.1): SIGNOFF PASS with the release configuration (30 checks) and every project check; density run open on TM2.c alone (tool row); DEFs of 1.3 1.4 and 1.5 rebuilt byte for byte; lanes and link-frame pass on the patched RTL
r41,routed,39560,9718,98.4,1.096,0.0,0.120,,0,1089233,release 2.0 layout study: insertion split of 1.5.1; tree wire bound 410 to 1200 um takes insertion 2.57 to 2.05 ns; hold ECO delay cells; trunk sizing window 80 ps takes idle 0.821 to 0.778 mW; fill-bound fails on 1.5.1 and passes on 2.0
r42,signoff,39560,9718,98.4,1.096,0.0,0.120,,0,1089233,clean-checkout release run of f02fa6a (release 2.0): SIGNOFF PASS with the release configuration (30 checks) and every project check; fill-bound 2.173 ns and 0.084 ns; 1.5.1's DEFs rebuilt byte for byte from ae3236a
r43,routed,39599,9718,98.4,0.531,0.0,0.121,,0,1068261,release 2.1 study: release 2.0's layout meets 7.69 ns by 0.276 ns; eight tree variants on its placement; the builder's own root cells take the tree below the root gates from about 5.87 to 5.04 mW at 130 MHz; clk pin buffer; first layout at 7.69 ns +0.531 ns and 8.51 ns +1.351 ns
r44,signoff,39599,9718,98.4,0.531,0.0,0.121,,0,1068261,clean-checkout release run of 6d2a666 (release 2.1): SIGNOFF PASS at 117.5 MHz and 130 MHz with every project check (30 checks each) and with --release (31 each); density runs open on TM2.c alone; 2.0's DEFs rebuilt byte for byte from f02fa6a; CI at the release commit 12.9 minutes
r45,routed,39744,9750,98.4,0.381,0.0,0.119,,0,1076161,"release 2.2 faults: tests of the CTX read-back, the grain link case and STALL_COUNT fail on 2.1's RTL and pass on the mends; first layout: ECO keeps clock wires with rerouted nets on Metal2 to Metal4; test-mode reset bound -0.073 ns and an SRAM input slew mended by the ECO; sign-off slack and electrical pass at both grades"
r46,signoff,39744,9750,98.4,0.381,0.0,0.119,,0,1076161,clean-checkout release run of 80eeb70 (release 2.2): SIGNOFF PASS at 117.5 MHz and 130 MHz (30 checks each) and with --release (31 each); density open on TM2.c alone at 117.5 MHz; make signoff fails at both on the idle power target (0.825 and 0.886 mW against 0.822 mW); 2.1's DEFs rebuilt byte for byte from 6d2a666
r47,routed,39744,9750,98.4,0.281,0.0,0.119,,0,1071668,idle trunk on release 2.2's placement: tree builder asked for early free-clock flops drew more (0.585 mW); trunk sizing takes out 10 free-flop buffers and sizes both trunks (clk 0.475 -> 0.426 mW and apb_pclk 0.092 -> 0.057 mW by estimate); scan_en branch to the trunk's sinks after repair left -0.97 ns; test_mode free from the tree so the ECO upsizes no reset buffer and keeps the clock wires; idle 0.802 mW at 130 MHz and 0.746 mW at 117.5 MHz
r48,signoff,39744,9750,98.4,0.281,0.0,0.119,,0,1071668,"clean-checkout release run of 7c9f854 (release 2.2.1): SIGNOFF PASS at 117.5 MHz and 130 MHz (30 checks each) and every project check, idle 0.746 and 0.802 mW; the record run at 117.5 MHz was killed for memory and run again; release bars SIGNOFF PASS at both grades (31 each); density configuration not run; CI 22.8 minutes beside the release runs"
r49,routed,41238,9970,98.4,0.514,0.0,0.122,,0,1096150,rate controller feedback from the RBUF levels and the rise bound (RTL 3913c5d): line-7 frame 0 refused cycles at both grades (292 to 4044 on release 2.2.1); first layout stopped at check-clock-wires (a resized buffer's pins under a clock leaf's Metal2 wire); the ECO now moves its cells off pins under clock wires (90622cd) and no clock net changes
r50,signoff,41238,9970,98.4,0.514,0.0,0.122,,0,1096150,clean-checkout release run of 90622cd (release 2.3): SIGNOFF PASS at 117.5 MHz and 130 MHz (30 checks each); make signoff fails at 130 MHz on the idle target alone (0.823 mW against 0.822 mW); scan_out[6] chain end 409 um against 400; link-line7 link-grain link-frame and lanes pass; release bars SIGNOFF PASS at both grades (31 checks each); density configuration open on TM2.c alone at both grades; check-views-bad names all nine faults; CI 26.3 minutes beside the sign-off runs
r51,routed,41376,9983,98.4,0.541,0.0,0.107,,0,1102056,"rate controller: feedback from the header's level and tag, predictive lines 7 and 0 at the costliest class, q = 16 at each frame start (RTL e67f9dd); scan chain ends set aside nearest the pins (5962852); error run 10166 bits over the bound; onset case 0 refused cycles (release 2.3 with the feedback's inputs mended: 4132 and 2797); idle 0.728 mW at 130 MHz; chain ends 47 to 250 um; slack from the flow before the ECO"
r52,signoff,41376,9983,98.4,0.542,0.0,0.122,,0,1102056,clean-checkout release run of 44996a7 (release 2.4): make signoff passes at 117.5 MHz and 130 MHz (30 checks each and every project check); idle 0.678 and 0.728 mW; chain ends 47 to 250 um; link-line7 link-onset link-grain link-frame and lanes pass; release bars SIGNOFF PASS at both grades (31 checks each); check-views-bad names all nine faults; density configuration not run; CI 35.9 minutes beside the sign-off runs
r53,signoff,41376,9983,98.4,0.542,0.0,0.122,,0,1102056,"release 2.4 rebuilt from 4a0a389 on a new machine: its three DEFs byte for byte in 298 s; density configuration at both grades open on TM2.c alone under its tool: row; CI at 44996a7 15.7 minutes on the idle machine; rate controller unit test with tags in the first ready cycle (8099 checks)"
