run,commit,revision,grade,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,placed_cells,cell_area_um2,note
r01,b576fd6,A,1.125 GHz,placement,+134.6,0,,,,21917,,first synthesis of the full RTL (23243 cells; 5507 flops); placed with the functional constraints and ideal clocks
r02,b2244e0,A,1.125 GHz,GDS,+143,0,+7.6,not recorded,0,,,"register names kept in synthesis (16800 cells); first routed layout; sign-off partial: structure, rtl and parasitics failed"
r03,9578b2f,A,1.125 GHz,GDS,+141.5,0,+7.4,"0 (14 edges over the adjusted capacity, all with free tracks)",0,21358,3821,memories split into registers; scan port buffers renamed; first whole sign-off: all checks pass but record (no recorded run yet)
r04,5188acf,A,1.125 GHz,GDS,+118.0,0,+5.6,"0 (37 edges over the adjusted capacity, all with free tracks)",0,20783,3777,"designed clock trees: LVT BUFx12f under an SLVT root, SRAM clock gates sized to drive their pins, ctrl_clk root padded; power judged over the full-load window; SIGNOFF PASS with --record"
r05,c79a8a4,A,1.125 GHz,GDS,+96.3,0,+8.5,"0 (31 edges over the adjusted capacity, all with free tracks)",0,20966,3824.8,readies from flops and the reset order behind each port (RTL change after the freeze); core held at the frozen size; M5 pin escapes over the macros; design-rule ECO after routing (3 buffers on the scan enable); SIGNOFF PASS with --record
r06,8406980,A,1.125 GHz,GDS,+89.8,0,+8.3,28 gcell edges over the adjusted capacity at global route,0,21268,3839.9,"closure under the updated limits: core stops at the 2nd clk edge of a core reset and macro enables cut from the 3rd (R3-3); gate-rule assertions (R3-1); design repair with the test pins free before routing, ECO found nothing (R3-4); SIGNOFF PASS with --record"
r07,0958b79,A,1.125 GHz,GDS,+89.8,0,+8.3,28 gcell edges over the adjusted capacity at global route,0,21268,3839.9,"release run from a fresh clone: make signoff 1613 s, make handoff 68 s; final DEF identical to r06; record 21 of 21 within 2%; SIGNOFF PASS"
r08,c563a13,A,1.125 GHz,GDS,+89.8,0,+8.3,not recorded,0,21268,3839.9,"power of release 1.0 by unit and kind, measured before any change: 12.354 mW of standard cells at full load (flops 43%, clock network 29%, the parity solve toggling with every word 0.97 mW)"
r09,9353715,A,1.125 GHz,GDS,+116.4,0,+8.9,not recorded,,21888,,attempt 1: the parity solve reads a hold register of syndromes (RTL); 10.434 mW at full load; kept
r10,60e859c,A,1.125 GHz,GDS,+111.0,0,+9.5,not recorded,,21905,,"attempt 2: clock tree cells sized by load (BUFx4f to BUFx12f, roots BUFx12f to BUFx24); 10.159 mW; kept"
r11,60e859c,A,1.125 GHz,GDS,+47.2,,,not recorded,,22029,,attempt 3: power recovery after global routing (hook not committed); 10.143 mW for 55 ps of setup slack; not kept; setup is the flow's own report
r12,a5918eb,A,1.125 GHz,GDS,+64.5,0,+9.7,48 gcell edges over the adjusted capacity at global route,0,21700,3766.3,"release 1.1 recorded: pins frozen as release 1.0, abstract obstructing every layer; 10.210 mW own check, 10.233 mW sign-off (goal 11.14); SIGNOFF PASS with --record"
r13,43dea10,A,1.125 GHz,GDS,+64.5,0,+9.7,48 gcell edges over the adjusted capacity at global route,0,21700,3766.3,"release run of 1.1 from a fresh clone with the release bars: make signoff 1712 s, make handoff 62 s, abstract comparison 259 s; final DEF, LEF and Liberty identical to r12; record 22 of 22 within 2%; SIGNOFF PASS"
r14,fcdef92,A,1.125 GHz,GDS,+64.5,0,+9.7,not recorded,0,,,"first functional ECO round (round scripts not yet committed; b485c56 holds the next version): 256 changed outputs, 260 cells copied and 4 buffers; new cells drove the ports and the sign-off failed port_buffers; frozen, equiv and slack passed"
r15,612ffb5,A,1.125 GHz,GDS,+64.5,0,+9.7,not recorded,0,21966,3789.7,"ECO round kept: port buffers kept, dont-use list set; 266 cells added, 0 moved or removed, 624 nets rerouted on M2 to M7, no neighbour moved; symbol paths +95.7 ps at SS; sign-off logic, timing, layout and decks 22 passed; own checks passed (10.244 mW, half 56.0%)"
r16,afe4341,A,1.125 GHz,GDS,+64.5,0,+9.7,not recorded,0,21966,3789.7,"release 1.2 recorded: make signoff with --record in 55 min; SIGNOFF PASS on the base (28 checks, release 1.1's figures) and on the ECO (29 checks; frozen 6 of 6; goals 10 of 10: 0 moved, 266 added, 0 removed, 624 nets rerouted, 10.267 mW); own checks passed on both layouts"
r17,b28ea08,A,1.125 GHz,GDS,+64.5,0,+9.7,not recorded,0,21966,3789.7,"release run of 1.2 from a fresh clone without tags, release bars: make signoff 3811 s (base 29 passed, ECO 30 passed, record 22 of 22 each), handoff 74 s, abstract comparison against 5ff7e0b built from its commit 293 s, base DEF equal to 5ff7e0b's; final DEFs identical to r16; CI 11 passed, 0 failed"
r18,1f51575+,B,1.125 GHz,GDS,+60.7,0,+9.5,not recorded,0,22475,3894.8,"first layout of revision B (working tree over 1f51575): registers loading zeros, 36 spare groups with enables tied low, spares inside the chains; SIGNOFF FAIL: equiv (42 spare flops undecided), constrained (45 unconstrained scan endpoints), gatesim (0 of 24, random starts), record"
r19,1f51575+,B,1.125 GHz,GDS,,,,not recorded,0,,,"spare flops at the chains' ends and the spare enables unknown in the constraints: equiv and rtl passed; SIGNOFF FAIL: constrained (36 spare enables unconstrained), gatesim, record; the constraints change was not kept"
r20,6bbf873,B,1.125 GHz,GDS,+61.2,0,+10.2,not recorded,0,,,"spare enables tied high (aaa77dc: constrained and seven more timing checks passed), then the mapper back on release 1.2's mask: SIGNOFF PASS, 28 checks; arcs sym_data 378.3 ps, sym_valid 379.1 ps at SS"
r21,1c45870,B,1.125 GHz,GDS,,,,not recorded,0,,,"trial layouts with a tighter symbol-port budget for repair: 40 ps gave arcs of 372.7 and 354.8 ps, 80 ps 374.2 and 355.0 ps; 40 ps kept"
r22,1c45870,B,1.125 GHz,GDS,+74.9,0,+10.3,not recorded,0,22180,3852.7,"release 1.3 recorded: make signoff with --record; SIGNOFF PASS, 28 checks; own power check stopped on a spare output without a net, fixed in cc8ad84 and run again (10.518 mW, idle 6.6%, half 57.7%); 35 spare groups, 525 cells"
r23,47fc1cc,B,1.125 GHz,GDS,+74.9,0,+10.3,not recorded,0,22180,3852.7,"release run of 1.3 from a fresh clone without tags, release bars: make signoff 1696 s (SIGNOFF PASS, 29 checks, lock 3 of 3, record 22 of 22), handoff 70 s, abstract comparison against b28ea08 built from its commit 263 s; final DEF, LEF, Liberty and netlist identical to r22; CI 9 passed, 0 failed in 11.0 min"
r24,5a86e26+,B,1.125 GHz,ECO route,,,,not recorded,,,,four scratch-session routings of the change on release 1.3's DEF: with M2 to M5 the three nets that reach V5 and above were routed again in full and lost their M6 and M7 wiring; M2 to M7 put new shapes on M6; obstructions gave 37947 markers; the taps on each net's own M2 to M5 wire were kept
r25,5a86e26+,B,1.125 GHz,ECO round,+2.8,0,+10.3,not recorded,0,22180,3852.7,"first ECO round, read-back at the AO21's A2: read data bit 3 +2.8 ps at SS (base +83.5 by the same script); the script's shift hold misses came from reading the constraints before marking the tree built"
r26,5a86e26+,B,1.125 GHz,ECO round,+69.2,0,+10.3,not recorded,0,22180,3852.7,"read-back at the AO21's B; sign-off --only logic,timing,layout: 20 passed (equiv, rtl, frozen 15 of 15, slack +73.6 ps); five new wires in the keep-out, found by the floorplan check"
r27,42a9217,B,1.125 GHz,ECO round,+69.2,0,+10.3,not recorded,0,22180,3852.7,"keep-out obstructions in the scratch session: floorplan check 0 faults (11 spares in use, 33 of 35 groups whole), masks M2 to M5 and V1 to V4 changed; the bit's D +142.0 ps setup at SS, +60.0 ps hold at FF"
r28,ff06ee6,B,1.125 GHz,GDS,+73.6,0,+10.3,not recorded,0,22180,3852.7,"release 1.4 recorded: make signoff with --record signs off both layouts; base SIGNOFF PASS 28 checks (equal to r22), ECO SIGNOFF PASS 29 checks (frozen 15 of 15, nets_rerouted 25, cells added, removed, moved, resized 0); own checks and bad inputs passed on both; masks M2 to M5 and V1 to V4 changed; then handoff 9 of 9, abstract equal to 47fc1cc's, arcs within 0.01 ps; 65 min"
r29,cfad94d,B,1.125 GHz,GDS,+74.9,0,+10.3,not recorded,0,22180,3852.7,"first release run of 1.4 from a fresh clone: base SIGNOFF PASS 29 checks with the release bars; ECO SIGNOFF FAIL, no patched copy or synthesized netlist (make signoff did not ask for eco-src and eco-synth); CI 12 of 12 in 20.3 min, then 14.7 min on 61d8769 with the ECO mutants in the flow lane"
r30,af74f91,B,1.125 GHz,GDS,+73.6,0,+10.3,"27 gcell edges over the adjusted capacity, none short of tracks (af74f91 built again for the abstract comparison in r33)",0,22180,3852.7,"release run of 1.4 from a fresh clone without tags, release bars: make signoff 79.1 min (base SIGNOFF PASS 29 checks, ECO SIGNOFF PASS 30 checks, record 22 of 22 each, frozen 15 of 15), handoff 100 s, abstract equal to 47fc1cc's (296 s), arcs within 0.01 ps; DEFs, netlists, abstract and models identical to r28; CI 12 passed, 0 failed in 15.3 min"
r31,d23c42a,C,1.25 GHz,GDS,+78.9,0,+7.7,not recorded,0,22966,3903.6,"revision C trial from synthesis at 800 ps, 8 threads, about 3 min to GDS; sign-off --only timing at 800 ps: slack 45 of 45 (setup +78.9 ps SS, hold +25.8 SS, +7.7 FF); no unit group misses at placement (worst CSR read data +53.0, parity hold to mapper +54.0); payload gates +148.0 ps, tready +153.1 ps; floorplan check failed its utilization band (54.59% against 54 +- 0.5) on the frozen core"
r32,0319249,C,1.125 GHz,GDS,+167.7,0,+7.7,"44 gcell edges over the adjusted capacity, none short of tracks (the same global route rebuilt in r36)",0,22966,3903.6,"release 2.0 recorded: make signoff --record builds revision C once and signs it off at both grades, 55.7 min; SIGNOFF PASS witherite_psm 28 checks; std power 10.516 mW sign-off, own 10.491 (idle 6.2%, half 57.4%); IR 0.78%; own checks and bad inputs passed"
r32,0319249,C,1.25 GHz,GDS,+78.9,0,+7.7,"44 gcell edges over the adjusted capacity, none short of tracks (the same global route rebuilt in r36)",0,22966,3903.6,"same run: SIGNOFF PASS witherite_psm-1250 28 checks; std power 11.671 mW sign-off (goal 12.38), own 11.644 (idle 6.2%, half 57.4%); throughput 40 per ns, ratio 1.000; IR 0.87%; every SRAM analysed at 2.0 or 2.67 mW or more (make macro-power)"
r33,bd3c87d,C,both,GDS,,,,"44 gcell edges over the adjusted capacity, none short of tracks (the same global route rebuilt in r36)",,22966,3903.6,"rebuild after the build folder was lost: same final DEF as r32; own checks of both grades with r32's figures and each bad input failing (the four-state STATUS item's new one included); make handoff 13 of 13 read-backs, arcs at SS sym_data 361.9, sym_valid 329.9, tready 348.1 ps; compare-abstract equal to af74f91's (541 pins, 578 shapes, every obstruction kept), its bad inputs fail"
r34,57e38f0,C,both,GDS,+78.9,0,+7.7,"44 gcell edges over the adjusted capacity, none short of tracks (the same global route rebuilt in r36)",0,22966,3903.6,"release run of 2.0 from a fresh clone without tags, release bars: make signoff 37.4 min (SIGNOFF PASS witherite_psm 29 checks, setup +167.7 ps; SIGNOFF PASS witherite_psm-1250 29 checks, setup +78.9 ps, 11.671 mW; lock, record 22 and 23 of 23), own checks and bad inputs at both grades, macro-power; handoff 13 of 13 in 63 s; abstract equal to af74f91's (166 s); same DEF and views as r32/r33; CI 9 of 9 in 8.7 min; a first attempt on 1a44dc0 outside the locked files' reach was stopped"
r35,1f8e984,D,both,GDS,+85.3,0,+6.3,"16 gcell edges over the adjusted capacity, none short of tracks",0,,,"revision D trial, the paired SRAM row with channels A and B of 10.26 um in a 117.558 x 93.960 um die (11045.8 um2), utilization 64.4% at the floorplan; slack and electrical pass at both grades (+85.3 ps at 800, +174.2 at 888.9); no region more than 2.3 points above the block density of 61.4% at placement; own power 11.597 mW at 1.25 GHz (idle 4.8%, half 56.6%); kept as the floorplan; hand-off 13 of 13, arcs at SS sym_data 387.6 ps, tready 349.5 ps; pins equal to revision C in names, edges, layers and order"
r36,1f8e984,C,both,GDS,,,,"44 gcell edges over the adjusted capacity, none short of tracks",0,,,revision C rebuilt from flow/revision_c.mk with the revision D cases of the scripts and the corrected strobe_error_q comment: final DEF equal to release 2.0's (sha256 d0d4ba3f...)
r37,8de0657,C,1.125 GHz,GDS,+167.7,0,+7.7,"44 gcell edges over the adjusted capacity, none short of tracks (global route of r36)",0,22966,3903.6,"release 2.1 recorded: make signoff --record builds both revisions and signs each off at both grades, 67.7 min; SIGNOFF PASS witherite_psm 28 checks; std power 10.516 mW; IR 0.78%; DEF equal to release 2.0's"
r37,8de0657,C,1.25 GHz,GDS,+78.9,0,+7.7,"44 gcell edges over the adjusted capacity, none short of tracks (global route of r36)",0,22966,3903.6,"same run: SIGNOFF PASS witherite_psm-1250 28 checks; std power 11.671 mW; IR 0.87%; SRAMs 5.22 to 9.10 mW in the drop analysis; hand-off 13 of 13, sym_data 361.9 ps; abstract equal to af74f91's"
r37,8de0657,D,1.125 GHz,GDS,+174.2,0,+6.3,"16 gcell edges over the adjusted capacity, none short of tracks (global route of r35)",0,23084,3915.8,same run: SIGNOFF PASS witherite_psm-compact 28 checks; die 11045.75 um2 (goal 11046); std power 10.473 mW; IR 1.29%; own checks and bad inputs passed
r37,8de0657,D,1.25 GHz,GDS,+85.3,0,+6.3,"16 gcell edges over the adjusted capacity, none short of tracks (global route of r35)",0,23084,3915.8,"same run: SIGNOFF PASS witherite_psm-compact-1250 28 checks; std power 11.623 mW; IR 1.44%; SRAMs 5.23 to 9.12 mW; hand-off 13 of 13, sym_data 387.6 ps; pins equal to revision C's"
r38,bce7463,C and D,both,GDS,"+78.9 (C), +85.3 (D) at 800 ps",0,"+7.7 (C), +6.3 (D)","44 (C) and 16 (D) gcell edges over the adjusted capacity, none short of tracks",0,,,"release run of 2.1 from a fresh clone without tags, release bars: make signoff 74.1 min, SIGNOFF PASS in all four configurations with 29 checks each (lock, goals, record among them), own checks and bad inputs, macro-power, floorplan checks, revision C's DEF equal to release 2.0's; handoff 13 of 13 for each revision in 111 s; abstract equal to af74f91's (214 s); revision D's pins equal to revision C's; every bad input fails; all DEFs and views equal to r37's; CI 14 of 14 in 11.1 min"
r39,3bfd489,E,1.25 GHz,GDS,+47.1,0,+7.3,"34 gcell edges over the adjusted capacity, none short of tracks (30 on M6 over the bank columns)",0,23046,3914.0,"revision E's trial = its floorplan (bank columns around a 10 um channel); placement -26.9 ps on two parity-to-mapper paths, +27.8 ps after the tree; read data +340.6 ps (C +319.4); sign-off slack and electrical passed"
r39,3bfd489,E,1.125 GHz,GDS,+136.0,0,+7.3,"34 gcell edges over the adjusted capacity, none short of tracks",0,23046,3914.0,"whole sign-off: 25 checks passed; power, ir and the power goal stopped on the locked limits' macro power for fakeregfile_128x64, record had no row; drop analysis with that entry left out: 0.94% at 1.25 GHz, every bank above its floor; own checks passed (10.428 mW, idle 5.3%, half 57.1%)"
r40,0c881cf,C,both,GDS,"+167.7 (1.125 GHz), +78.9 (1.25 GHz)",0,+7.7,"44 gcell edges over the adjusted capacity, none short of tracks (global route of r36)",0,22966,3903.6,"make signoff --record, 79.2 min: SIGNOFF PASS witherite_psm and witherite_psm-1250, 28 checks each; own checks and bad inputs; final DEF equal to release 2.0's"
r40,0c881cf,D,both,GDS,"+174.2 (1.125 GHz), +85.3 (1.25 GHz)",0,+6.3,"16 gcell edges over the adjusted capacity, none short of tracks (global route of r35)",0,23084,3915.8,"same run: SIGNOFF PASS witherite_psm-compact and witherite_psm-compact-1250, 28 checks each; final DEF equal to release 2.1's"
r40,0c881cf,E,both,GDS,"+136.0 (1.125 GHz), +47.1 (1.25 GHz)",0,+7.3,"34 gcell edges over the adjusted capacity, none short of tracks (global route of r39)",0,23046,3914.0,"same run: SIGNOFF OPEN witherite_psm-1p and witherite_psm-1p-1250, 25 passed, power, ir and the power goal open on the locked limits' macro power for fakeregfile_128x64; drop-1p failed on the pending pattern, renamed and passed on the same build (10.462 and 11.611 mW, IR 0.85% and 0.94%); own checks, unit bench, floorplan check passed; hand-off 13 of 13, sym_data 377.0 ps; abstract equal to revision C's"
r41,583d49a,"C, D and E",both,GDS,"+78.9 (C), +85.3 (D), +47.1 (E) at 800 ps",0,"+7.7 (C), +6.3 (D), +7.3 (E)","44 (C), 16 (D) and 34 (E) gcell edges over the adjusted capacity, none short of tracks",0,,,"release run of 2.2 from a fresh clone without tags, release bars: make signoff 76.8 min, SIGNOFF PASS in the four configurations of revisions C and D with 29 checks each; revision E FAIL on power, ir and the power goal alone (locked macro power for fakeregfile_128x64), 26 passed; drop-1p, own checks, floorplan checks, unit bench, macro-power passed; C and D DEFs equal to releases 2.0's and 2.1's; handoff 13 of 13 each in 121 s; abstracts as r40; every bad input fails; DEFs and views equal to r40's (GDS and SPEF up to time stamps); CI 23 of 23 in 8.8 min on 986f7a0"
r42,fe789c9,C,1.125 GHz,GDS,"+136.0 (clk, 4-thread layout)",0,+8.3,not recorded,0,,,"first sign-off attempts on the mended RTL: bench of 14 runs over the limit of 12 and an assertion that the bench build does not elaborate (fixed); shift removal at the catch flops short by up to 51.6 ps with the 100 ps bound (reset pins' minimum input delay in shift set to the tester's 2 ns); on fe789c9 SIGNOFF PASS witherite_psm and own checks, stopped for the clean-clone run; --release with --record refused"
r43,415d92c,C,both,GDS,"+136.2 (1.125 GHz), +47.3 (1.25 GHz)",0,+8.3,not recorded,0,22773,3912.5,"clean clone, make signoff --record: SIGNOFF PASS witherite_psm and witherite_psm-1250, 28 checks each; own checks, bad inputs, floorplan and macro-power passed; hand-off 13 of 13 but s_axis_tready arc 386.1 ps over 373 at 1.25 GHz; abstract equal to release 1.4's"
r43,415d92c,D,both,GDS,"+125.1 (1.125 GHz), +36.3 (1.25 GHz)",0,+9.6,not recorded,0,22970,3926.5,"same run: SIGNOFF PASS witherite_psm-compact and witherite_psm-compact-1250, 28 checks each; hand-off 13 of 13, every port arc within budget; pin order equal to revision C's"
r43,415d92c,E,both,GDS,"+116.3 (1.125 GHz), +27.4 (1.25 GHz)",0,+9.1,not recorded,0,23508,3973.4,"same run: SIGNOFF PASS witherite_psm-1p and witherite_psm-1p-1250, 28 checks each, power and IR on the 1P locked limits (10.924 and 12.124 mW, IR 0.87% and 0.97%); unit bench passed; hand-off 13 of 13 but s_axis_tready arc 376.7 ps over 373 at 1.25 GHz; abstract equal to revision C's; CI 23 of 23 on 415d92c"
r44,4463d90,C,both,GDS,"+136.2 (1.125 GHz), +47.3 (1.25 GHz)",0,+8.3,not recorded,0,22773,3912.4,"clean clone, make signoff --record: SIGNOFF PASS witherite_psm and witherite_psm-1250, 28 checks each; the ECO's port-arc repair resized the ready register (s_axis_tready arc 386.1 to 359.5 ps at SS); own checks, bad inputs, eco-arcs and its bad input, floorplan and macro-power passed; hand-off 13 of 13, every port arc within budget; abstract equal to release 1.4's"
r44,4463d90,D,both,GDS,"+125.1 (1.125 GHz), +36.3 (1.25 GHz)",0,+9.6,not recorded,0,22970,3926.5,"same run: SIGNOFF PASS witherite_psm-compact and witherite_psm-compact-1250, 28 checks each; the ECO resized 4 cells (slowest sym_data arc 379.5 to 366.5 ps); hand-off 13 of 13, every port arc within budget; pin order equal to revision C's"
r44,4463d90,E,both,GDS,"+116.3 (1.125 GHz), +27.4 (1.25 GHz)",0,+9.1,not recorded,0,23508,3973.3,"same run: SIGNOFF PASS witherite_psm-1p and witherite_psm-1p-1250, 28 checks each; the ECO resized 7 cells (s_axis_tready 376.7 to 338.3 ps, sym_data 378.7 to 373.6 ps); unit bench passed; hand-off 13 of 13, every port arc within budget; abstract equal to revision C's; CI 23 of 23 on 4463d90"
r45,c7454f6,"C, D and E",both,GDS,"as r44",0,"as r44",not recorded,0,,,"release bars on run r44's build: signoff run --release for each of the six configurations, SIGNOFF PASS with 29 checks each (lock and record against r44's runs/signoff.csv among them), 1 h 29 min"
