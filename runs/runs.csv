run,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),placement overflow,route overflow,DRC count,cell area (um2),SRAM area (um2),column area (um2)
r01_column_place,work tree on 72f2688 (NTAPS 4),bpr_acc_col,global placement + scan stitch + legalization,0.990,0.000,-0.592,0.0994,,,31150,186361,
r02_top_grid_columns,work tree on 72f2688 (NTAPS 4),bpr_top,power grid (failed: columns cut off; fixed),,,,,,,,,
r03_top_place,work tree on 72f2688..b7b7d73 (NTAPS 4),bpr_top,global placement + scan stitch + legalization,-0.233,-7.555,-0.454,0.0987,,,582791,186361,1065299.6
r04_sizing,work tree on 72f2688..b7b7d73 (NTAPS 4),all levels,synthesis at NTAPS 3 4 5 (25256 / 27543 / 30105 standard cells over all levels),,,,,,,,,
r05_top_equivalence,work tree on 72f2688..b7b7d73 (NTAPS 4),bpr_top,equivalence of the placed netlist (equivalent),,,,,,,,,
r06_top_place_ntaps5,work tree on b7b7d73 (NTAPS 5 copy),bpr_top,global placement + scan stitch + legalization,-0.232,-7.546,-0.478,0.0993,,,621633,186361,1065299.6
r07_top_read_region,work tree on 72f2688..b7b7d73 (NTAPS 4),bpr_top,global placement (failed trial; reverted),-4.569,-92.790,-0.430,,,,,,
r08_read_flops_at_pins,work tree on b7b7d73 (NTAPS 5),bpr_acc_col,global placement + scan stitch + legalization,0.746,0.000,-0.526,0.0994,,,31095,186361,
r08_read_flops_at_pins,work tree on b7b7d73 (NTAPS 5),bpr_top,global placement + scan stitch + legalization,-0.232,-7.545,-0.393,0.0989,,,622457,186361,1065299.6
r09_placement_repair,work tree on b7b7d73 (NTAPS 5),bpr_acc_col,global placement + scan stitch + legalization,0.053,0.000,-0.555,0.0994,,,32692,186361,
r09_placement_repair,work tree on b7b7d73 (NTAPS 5),bpr_top,global placement + scan stitch + legalization,-0.237,-8.374,-0.462,0.0992,,,525207,186361,1065299.6
r10_column_route,work tree on 6a0f217 (NTAPS 5),bpr_acc_col,routed + views + whole sign-off (layout checks pass; pending rows stale),0.936,0.000,0.062,,0,0,36863,186361,
r11_top_route,work tree on 6a0f217 (NTAPS 5),bpr_top,clock tree + routed (tree and reset trees rebuilt; global route capacity as drawn),0.683,0.000,0.095,,0,0,,,
r12_top_quick_signoff,work tree on 6a0f217 (NTAPS 5),bpr_top,routed + ECO; sign-off slack electrical clocks pass after six rounds,0.407,0.000,0.097,,0,0,,,
r13_signoff,work tree on c47d9af (NTAPS 5),bpr_acc_col,whole sign-off OPEN (mutants 25 of 30; record),0.543,0.000,0.054,,0,0,37460,186361,
r13_signoff,work tree on c47d9af (NTAPS 5),bpr_top,whole sign-off: 29 checks pass; FAIL on a stale pending row; levels and record open,0.110,0.000,0.108,,0,0,536362,186361,1065299.6
r14_signoff_pass,10482ff with the pending list emptied (NTAPS 5),bpr_acc_col,whole sign-off PASS (recorded),0.543,0.000,0.054,,0,0,37460,186361,
r14_signoff_pass,10482ff with the pending list emptied (NTAPS 5),bpr_top,whole sign-off PASS (recorded),0.110,0.000,0.108,,0,0,536362,186361,1065299.6
r15_shift_port_budgets,c513f53,bpr_acc_col,routed; sign-off slack electrical clocks pass,0.858,0.000,0.061,,0,0,,,
r15_shift_port_budgets,c513f53,bpr_top,routed + ECO; sign-off slack electrical clocks pass,0.765,0.000,0.119,,0,0,,,
r16_tclk_mux_input,36f9617 with the delay cell removed,bpr_top,routed + ECO; controller simulation 7 of 7; sign-off slack electrical clocks pass,0.776,0.000,0.111,,0,0,,,
r17_clean_signoff,4b7c5e7,bpr_acc_col,make signoff from a clean checkout: whole sign-off PASS (recorded),0.858,0.000,0.061,,0,0,36958,186361,
r17_clean_signoff,4b7c5e7,bpr_top,make signoff from a clean checkout: whole sign-off PASS (recorded); own checks pass,0.776,0.000,0.111,,0,0,531744,186361,1065299.6
r18_handoff,4b7c5e7,all levels,hand-off views built and read back (20 checks pass; 10 planted faults fail),,,,,,,,,
r19_release_signoff,b4dd331,bpr_acc_col,make signoff from a clean checkout: whole sign-off PASS (recorded),0.858,0.000,0.061,,0,0,36958,186361,
r19_release_signoff,b4dd331,bpr_top,make signoff from a clean checkout: whole sign-off PASS (recorded); own checks pass,0.776,0.000,0.111,,0,0,531744,186361,1065299.6
r20_release,b4dd331,bpr_acc_col,release sign-off PASS on the r19 build,0.858,0.000,0.061,,0,0,36958,186361,
r20_release,b4dd331,bpr_top,release sign-off PASS on the r19 build; hand-off views read back,0.776,0.000,0.111,,0,0,531744,186361,1065299.6
r21_eco_route_test,27beafd,bpr_top,ECO route on the stand-in input: 234 nets routed held; repair; fill; final files and GDS,0.704,0.000,0.120,,,0,,,
r22_select_timing,b2958c4 on the r19 build,bpr_top,occ-final at slow and fast 14 of 14 runs pass; select-timing 8 of 8 sessions pass (narrowest select margin 0.151 ns at fast); both bad cases fail; sign-off parasitics and slack pass,0.776,0.000,0.111,,,,,,
r23_eco_drops_clear,a46b40d,bpr_top,ECO of release 1.1 on release 1.0's routed top: 223 cells added; 81 swept; 339 + 3 nets routed held; 0 held nets changed; 0 DRC and antenna faults (flow timing),0.704,0.000,0.120,,,0,,,
r24_release_1_1_signoff,a46b40d,bpr_acc_col,make signoff from a clean checkout: whole sign-off PASS (recorded),0.858,0.000,0.061,,0,0,36958,186361,
r24_release_1_1_signoff,a46b40d,bpr_top,make signoff from a clean checkout: whole sign-off PASS of release 1.0 (recorded),0.776,0.000,0.111,,0,0,531744,186361,1065299.6
r24_release_1_1_signoff,a46b40d,bpr_top-eco,make signoff from a clean checkout: whole sign-off PASS (recorded); own checks pass on the ECO'd top,0.743,0.000,0.112,,0,0,533348,186361,1065299.6
r25_release_1_1,a46b40d,bpr_acc_col,release sign-off PASS on the r24 build,0.858,0.000,0.061,,0,0,36958,186361,
r25_release_1_1,a46b40d,bpr_top-eco,release sign-off PASS on the r24 build; hand-off views read back; Liberty within 5 ps of sign-off,0.743,0.000,0.112,,0,0,533348,186361,1065299.6
r26_s150_column,f2770cc,bpr_acc_col_s150,routed + whole sign-off OPEN (locked bench's sweep); recorded,0.587,0.000,0.164,,0,0,39323,186361,
r27_s150_top_first,75d5ab9,bpr_top_s150,routed + whole sign-off FAIL (frozen could not read its start; a fault on the open run),0.092,0.000,0.110,,0,0,538055,186361,1065299.6
r28_s150_top_pins,30fe56c,bpr_top_s150,routed on release 1.1's pins + whole sign-off OPEN (locked bench's sweep); recorded; clock report FAIL (sclk skew 0.640 ns),0.114,0.000,0.110,,0,0,534790,186361,1065299.6
r29_clean_signoff_s150,d711353,bpr_acc_col_s150,make signoff from a clean checkout: whole sign-off OPEN (locked bench's sweep); recorded,0.587,0.000,0.164,,0,0,39323,186361,
r29_clean_signoff_s150,d711353,bpr_top_s150,make signoff from a clean checkout: whole sign-off OPEN (locked bench's sweep); recorded; own checks pass,0.105,0.000,0.108,,0,0,535540,186361,1065299.6
r30_s150_handoff,d711353,bpr_top_s150,hand-off views of the grade built and read back on the r29 build; Liberty within 5 ps of sign-off,0.105,0.000,0.108,,0,0,535540,186361,1065299.6
r31_clean_signoff_release_1_2,1a51800,bpr_acc_col,make signoff from a clean checkout: whole sign-off PASS (recorded; figures equal r24's),0.858,0.000,0.061,,0,0,36958,186361,
r31_clean_signoff_release_1_2,1a51800,bpr_top,make signoff from a clean checkout: whole sign-off PASS of release 1.0 (recorded),0.776,0.000,0.111,,0,0,531744,186361,1065299.6
r31_clean_signoff_release_1_2,1a51800,bpr_top-eco,make signoff from a clean checkout: whole sign-off PASS with the patch's new drops_clear sweep; ECO netlists byte for byte as before; own checks pass,0.743,0.000,0.112,,0,0,533348,186361,1065299.6
r31_clean_signoff_release_1_2,1a51800,bpr_acc_col_s150,make signoff from a clean checkout: whole sign-off PASS (recorded; layout as r29),0.587,0.000,0.164,,0,0,39323,186361,
r31_clean_signoff_release_1_2,1a51800,bpr_top_s150,make signoff from a clean checkout: whole sign-off PASS (recorded; layout as r29); own checks pass; clock report over all 5266 sclk sinks,0.105,0.000,0.108,,0,0,535540,186361,1065299.6
r32_release_1_2,1a51800,bpr_acc_col_s150,release sign-off PASS on the r31 build,0.587,0.000,0.164,,0,0,39323,186361,
r32_release_1_2,1a51800,bpr_top_s150,release sign-off PASS on the r31 build; hand-off views read back; cell names and Liberty checked,0.105,0.000,0.108,,0,0,535540,186361,1065299.6
r33_clean_signoff_release_1_2_1,33b80e5,bpr_acc_col,make signoff from a clean checkout with the bank checks: whole sign-off PASS; figures and layout equal r31's; mutants 30/30 and 20/20,0.858,0.000,0.061,,0,0,36958,186361,
r33_clean_signoff_release_1_2_1,33b80e5,bpr_top,make signoff from a clean checkout with the bank checks: whole sign-off PASS; mutants 30/30 and 18/20,0.776,0.000,0.111,,0,0,531744,186361,1065299.6
r33_clean_signoff_release_1_2_1,33b80e5,bpr_top-eco,make signoff from a clean checkout: whole sign-off PASS with the saturated clear in drops_clear; ECO layout equal r31's; own checks pass,0.743,0.000,0.112,,0,0,533348,186361,1065299.6
r33_clean_signoff_release_1_2_1,33b80e5,bpr_acc_col_s150,make signoff from a clean checkout: whole sign-off PASS; layout equal r31's; mutants 30/30 and 20/20,0.587,0.000,0.164,,0,0,39323,186361,
r33_clean_signoff_release_1_2_1,33b80e5,bpr_top_s150,make signoff from a clean checkout: whole sign-off PASS; own checks pass; bench runs 43.8 s together (over the 40 s budget),0.105,0.000,0.108,,0,0,535540,186361,1065299.6
r34_release_1_2_1,5078d9f,bpr_acc_col,release sign-off PASS on the r33 build; mutants by the top's bench alone 29/30 and 18/20,0.858,0.000,0.061,,0,0,36958,186361,
r34_release_1_2_1,5078d9f,bpr_top-eco,release sign-off PASS on the r33 build; hand-off of release 1.1 equal to r25's and r32's but SPEF dates,0.743,0.000,0.112,,0,0,533348,186361,1065299.6
r34_release_1_2_1,5078d9f,bpr_acc_col_s150,release sign-off PASS on the r33 build; mutants by the top's bench alone 29/30 and 18/20,0.587,0.000,0.164,,0,0,39323,186361,
r34_release_1_2_1,5078d9f,bpr_top_s150,release sign-off PASS on the r33 build; bench runs 31.8 s together; hand-off equal to r32's but SPEF dates; cell names and Liberty checked,0.105,0.000,0.108,,0,0,535540,186361,1065299.6
r35_release_1_1_power_window,0eab4cd,bpr_acc_col,power check in release 1.3's window (140.0 to 216.8 us) on the r33 build: 6.523 mW (4.178 mW over the whole run),,,,,,,,,
r35_release_1_1_power_window,0eab4cd,bpr_top-eco,power check in release 1.3's window on the r33 build: 79.312 mW with four columns at 6.523 mW (64.307 mW over the whole run); load rates and gating plan priced at 15.60 mW,,,,,,,,,
r36_lp_first_layout,af68875,bpr_acc_col_lp,routed + views on release 1.1's RTL (empty patch); 19 gates for 112 of 350 bits; registers dealt out to gates by place and a buffer behind 7 gates (typical gate slew 243 to 128 ps); power 6.311 mW,0.894,0.000,0.160,,0,0,,186361,
r36_lp_first_layout,af68875,bpr_top_lp,routed + repair round + GDS on release 1.1's RTL (empty patch; no gate); starting utilization 52.92%,0.788,0.000,0.111,,0,0,,186361,
r37_lp_column,work tree on e81fbfb,bpr_acc_col_lp,column load enables: 61 gates for 344 of 350 bits; whole sign-off FAIL (goals: power 5.420 mW against 5.21; record); banks 3.586 mW,0.163,0.000,0.164,,0,0,39646,186361,
r37_lp_column,b59e28e,bpr_acc_col_lp,one buffer a gate (the tree builder had copied 17 gate buffers); sign-off slack and power only: 5.354 mW,0.559,0.000,0.160,,0,0,,186361,
r38_lp_top_first,c72725f,bpr_top_lp,top with 40 instantiated gates (2171 of 4364 bits): routed + repair round + GDS; whole sign-off FAIL (levels: column FAIL; goals: power 63.612 mW against 63.4; record),0.180,0.000,0.102,,0,0,556610,186361,1065299.6
r39_lp_top_second,851d3ff,bpr_top_lp,top on the column's views with the bins at the ports: whole sign-off FAIL (gatesim final test_modes: the bench's capture read of ID needs the register port idle after 36 shift cycles; levels; record); power 62.056 mW meets 63.4,0.598,0.000,0.035,,0,0,540971,186361,1065299.6
r40_lp_open_signoff,9332954,bpr_acc_col_lp,whole sign-off OPEN on fab5a67 (goals: power 5.355 mW against 5.21; record),0.624,0.000,0.166,,0,0,38828,186361,
r40_lp_open_signoff,9332954,bpr_top_lp,whole sign-off OPEN on fab5a67 (gatesim test_modes on the routed netlist; levels; record); power 62.543 mW meets 63.4,0.860,0.000,0.108,,0,0,543235,186361,1065299.6
r50_lp_handoff,3bb619e,bpr_acc_col_lp,hand-off views on the r37 column (one buffer a gate); sign-off slack only; Liberty +0.001 to +0.053 ns with 25 ps margins,0.559,0.000,0.160,,0,0,,186361,
r50_lp_handoff,3bb619e,bpr_top_lp,hand-off views of the first routed top built twice with equal manifests; read back; cell names against releases 1.1 and 1.2; Liberty +0.007 to +0.030 ns; frozen PASS,0.837,0.000,0.098,,0,0,,186361,
r41_lp_top_handshake,4df5b6d,bpr_top_lp,top laid out again with the register port's handshake flops off the chains (column stages run again with equal DEF); sign-off gatesim 22 of 23 with test_modes passing (the 23rd: its stale pending row),0.780,0.000,0.111,,0,0,540185,186361,38828
r42_clean_signoff_seven,0178d16,bpr_acc_col_lp,make signoff from a clean checkout: seven configurations; five released PASS with run r33's SHA-256; column FAIL only on its stale record row (open: power 5.355 mW against 5.21),0.624,0.000,0.166,,0,0,38828,186361,
r42_clean_signoff_seven,0178d16,bpr_top_lp,make signoff from a clean checkout: top FAIL only on its stale record row (open: levels); power 62.240 mW meets 63.4,0.821,0.000,0.111,,0,0,540185,186361,38828
r43_lp_signoff_again,5b740d6,bpr_acc_col_lp,whole sign-off again on run r42's build with the record rows removed: OPEN on the power goal alone,0.624,0.000,0.166,,0,0,38828,186361,
r43_lp_signoff_again,5b740d6,bpr_top_lp,whole sign-off again on run r42's build with the record rows removed: OPEN on levels alone (the column's open goal),0.821,0.000,0.111,,0,0,540185,186361,38828
r45_lp_held_bins_clean_signoff,04e6e77,bpr_acc_col_lp,make signoff from a clean checkout: seven configurations SIGNOFF PASS; column layout unchanged; power 5.202 mW meets 5.21 with each column's bins word held at the top,0.624,0.000,0.166,,0,0,38828,186361,
r45_lp_held_bins_clean_signoff,04e6e77,bpr_top_lp,top laid out again with one bins word for each column (43 gates); SIGNOFF PASS; power 62.467 mW meets 63.4; released levels with run r33's SHA-256; own checks pass,0.770,0.000,0.109,,0,0,569887,186361,38828
r46_lp_release_handoff,04e6e77,bpr_acc_col_lp,signoff run --release PASS (31 passed); whole-run power 2.440 mW; hand-off views rebuilt and read back,0.624,0.000,0.166,,0,0,38828,186361,
r46_lp_release_handoff,04e6e77,bpr_top_lp,signoff run --release PASS (33 passed); whole-run power 44.45 mW; hand-off views rebuilt and read back; Liberty +0.006 to +0.032 ns,0.770,0.000,0.109,,0,0,569887,186361,38828
r47_sp_spare_clock_trial,55aa410,bpr_top_sp,spare clock trial: release 1.3's top with one cluster a domain (flop behind a closed gate and flop with its clock tied in each); whole sign-off FAIL on record alone (no row for a trial); clock report and select timing fail (closed-gate sinks; scan_en tree); a spare gate per cluster chosen,0.866,0.000,0.103,,0,0,556960,186361,38828
r48_sp_base,47ee47a,bpr_top_sp,32 spare clusters (0.339 points; 53.96% start with spares) added after release 1.3's placement; SIGNOFF PASS; power 62.299 mW meets 63.4; own checks pass; netlist equal to release 1.3's synthesis,0.905,0.000,0.109,,0,0,568992,186361,38828
r49_meco_metal_only,4767bbf,bpr_top_sp_meco,STATUS.addr_error and ID 0x03 in metal and via layers only: 14 spare gates and 1 spare flop; 37 nets routed; SIGNOFF PASS (cells added/removed/moved/resized 0); power 62.313 mW; worst slew at the delta's nand2 led to commit 4d2e494's mapping,0.908,0.000,0.109,,0,0,568992,186361,38828
r52_sp_handoff,22dc974,bpr_top_sp,hand-off views of release 1.4 from run r48's build and sign-off; read back; 209/205/214 cell names shared with releases 1.1/1.2/1.3 each equal; Liberty +0.005 to +0.032 ns,0.905,0.000,0.109,,0,0,568992,186361,38828
r51_clean_signoff_nine,4d2e494,bpr_top_sp,make signoff of nine configurations from a clean checkout: eight SIGNOFF PASS; bpr_top_lp FAIL on 3 fault runs that did not compile (disk full under sign-off's copies; faults 8 of 8 on a rerun); released files with run r45's SHA-256; own checks of five tops pass,0.905,0.000,0.109,,0,0,568992,186361,38828
r51_clean_signoff_nine,4d2e494,bpr_top_sp_meco,release 1.4.1 with the inputs-middle mapping: SIGNOFF PASS; frozen base layers; cells added/removed/moved/resized 0; nets_rerouted 40; power 62.309 mW; worst slew the SRAM's 0.326 ns,0.905,0.000,0.109,,0,0,568992,186361,38828
r53_sp_handoff_both,4d2e494,bpr_top_sp_meco,hand-off views of releases 1.4 and 1.4.1 (run r51's meco build and sign-off); read back; 1.4.1 shares 209/205/214/219 names with 1.1/1.2/1.3/1.4 each equal; Liberty +0.005 to +0.032 ns,0.905,0.000,0.109,,0,0,568992,186361,38828
r54_sp_release,4d2e494,bpr_top_sp,signoff run --release PASS (33 passed); release-bar mutants 29/30 and 20/20; record 19 of 19,0.905,0.000,0.109,,0,0,568992,186361,38828
r55_meco_release,a7aa25b,bpr_top_sp_meco,signoff run --release PASS (33 passed); release-bar mutants 28/30 and 20/20 (survivors 11 and 12 proved); faults 18/18; record 19 of 19,0.905,0.000,0.109,,0,0,568992,186361,38828
r56_clean_signoff_nine,a7aa25b,bpr_top_lp,make signoff of nine configurations from a clean checkout: nine SIGNOFF PASS (bpr_top_lp faults 8 of 8); own checks of five tops pass in make signoff's own sequence; released files with run r45's SHA-256; exit 0,0.770,0.000,0.109,,0,0,569887,186361,38828
r56_clean_signoff_nine,a7aa25b,bpr_top_sp,release 1.4 in the same run: SIGNOFF PASS; files equal run r51's; make sp-checks passes,0.905,0.000,0.109,,0,0,568992,186361,38828
r56_clean_signoff_nine,a7aa25b,bpr_top_sp_meco,release 1.4.1 in the same run: SIGNOFF PASS; files equal run r51's; make meco-checks passes,0.905,0.000,0.109,,0,0,568992,186361,38828
r57_fix_first_layouts,1de3e33,bpr_top_sp-fix,release 1.5's first top layouts and whole sign-off: FAIL on electrical (banks' gate buffer a leaf: A_CLK slew 2.594 ns) and clocks (shift port skew 1.532 ns) and gatesim (seed 2: columns left reset with their start state); faults 21/21; mutants pass; led to the no-leaf rule and the gate that opens again once the bank reset holds,0.325,0.000,0.107,,0,0,586000,186361,38828
r58_fix_signoff,25aa542,bpr_top_sp-fix,release 1.5's top: SIGNOFF PASS (32 passed); power 61.835 mW; make fix-checks passes but the spare floorplan check (54.24% with spares; band 52% to 54%),0.800,0.000,0.109,,0,0,580380,186361,38828
r59_clean_signoff_fix,1a6e21e,bpr_top_sp-fix,make signoff from a clean checkout: SIGNOFF PASS for bpr_acc_col_lp and bpr_top_sp-fix; files and figures equal run r58's; own checks as in r58 (the spare floorplan check fails); survivor proofs pass; exit 2,0.800,0.000,0.109,,0,0,580380,186361,38828
r60_fix_release,1a6e21e,bpr_top_sp-fix,signoff run --release PASS (33 passed); release-bar mutants 28/30 and 20/20; faults 22/22; record 19 of 19,0.800,0.000,0.109,,0,0,580380,186361,38828
r61_fix151_layout_signoff,ebc96d6,bpr_top_sp-fix,release 1.5.1's top: 32 sign-off checks pass and record fails on the moved figures; power 62.578 mW; spares at 32% fill (30% gave 34 clusters over the budget); own checks pass but check-floorplan-sp (stopped on the no-spares line); starts 54.58% without spares and 54.90% with them,0.928,0.000,0.108,,0,0,600677,186361,38828
r62_clean_signoff_fix151,27d26b3,bpr_acc_col_lp bpr_top_sp-fix,make signoff --record from a clean checkout: SIGNOFF PASS at both levels; faults 24 of 24; files equal run r61's; own checks pass but check-floorplan-sp (no-spares line); proofs pass; two pending rows so exit 2,0.928,0.000,0.108,,0,0,600677,186361,38828
r63_clean_signoff_fix151,c79006b,bpr_acc_col_lp bpr_top_sp-fix,make signoff from a clean checkout: SIGNOFF PASS at both levels with record; faults 24 of 24; own checks pass with check-floorplan-sp OPEN under its row; proofs pass; two pending rows so exit 2,0.928,0.000,0.108,,0,0,600677,186361,38828
r64_fix151_release,c79006b,bpr_top_sp-fix,signoff run --release PASS (32 passed); release-bar mutants 26 of 30 and 20 of 20; faults 24 of 24; record 19 of 19,0.928,0.000,0.108,,0,0,600677,186361,38828
