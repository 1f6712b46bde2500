run,commit,level,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,utilization_pct
engine_place_1,f7183b5,xcorr_engine,16,place,-0.645,-21.137,not run,not run,not run,23018,386295,53.0
engine_place_2,before 0d756a1,xcorr_engine,12,place,-0.098,-0.098,not run,not run,not run,,,52.9
engine_place_3,83cc619,xcorr_engine,12,place,0.374,0.000,not run,not run,not run,19715,334724,52.9
top_place_1,before 0d756a1,xcorr_top,12,place,-8.473,-2193.309,not run,not run,not run,,,47.3
top_place_2,before 0d756a1,xcorr_top,12,place,-2.520,-68.224,not run,not run,not run,33156,705373,77.8
top_place_3,0d756a1,xcorr_top,12,place,-0.927,-21.919,not run,not run,not run,,,77.6
top_place_4,0d756a1 + registered grid ends,xcorr_top,12,place,-1.130,-42.330,not run,not run,not run,33017,709107,77.6
top_place_5,83cc619,xcorr_top,12,place,0.047,0.000,not run,not run,not run,33667,713990,77.7
engine_cts_1,3e2039c,xcorr_engine,12,cts,0.159,0.000,repaired (531 buffers),not run,not run,,,
engine_route_1,3e2039c,xcorr_engine,12,global route (failed),not run,not run,not run,2034,not run,,,
engine_route_trial_800um,3e2039c + core width 800 um,xcorr_engine,12,global route (failed),0.191,0.000,repaired,2004,not run,19687,334287,52.8
engine_grt_trials,e9ef30d (scratch copies),xcorr_engine,12,global route trials,see route_engine.rst,,,0 to 8512,not run,,,
engine_route_2,e9ef30d,xcorr_engine,12,route,0.051,0.000,0.051,0,0,22091,375209,56.6
engine_signoff_1,e9ef30d,xcorr_engine,12,signoff,-0.077,-0.226,-0.080,0,0,22091,375209,56.6
engine_route_3,e9ef30d + margins,xcorr_engine,12,route,0.160,0.000,0.120,0,0,22588,383693,57.4
engine_signoff_2,e9ef30d + margins,xcorr_engine,12,signoff,met,0.000,-0.024,0,0,22588,383693,57.4
top_place_6,e9ef30d + margins,xcorr_top,12,place on the routed engine's views,-0.037,-0.040,-0.401,not run,not run,28228,664854,77.3
top_cts_1,e9ef30d + margins,xcorr_top,12,cts (stock balancing),-2.999,-1540.651,-4.318,not run,not run,,,
top_cts_2,e9ef30d + margins,xcorr_top,12,cts (no insertion delay),-0.054,-7.5,-0.943,not run,not run,,,
engine_eco_1,626df0e,xcorr_engine,12,eco on the routed database,0.189,0.000,see signoff,0,0,22805,386880,57.7
engine_signoff_3,626df0e,xcorr_engine,12,signoff,0.134,0.000,0.033,0,0,22805,386880,57.7
engine_eco_2,1a3bb63,xcorr_engine,12,eco on the routed database,see signoff,,,0,0,,,
engine_signoff_4,1a3bb63,xcorr_engine,12,signoff (stopped before drc),0.134,0.000,-0.133,0,not run,,,
engine_eco_3,c4c558c,xcorr_engine,12,eco on the routed database,see signoff,,,0,0,22817,387064,57.7
engine_signoff_5,c4c558c,xcorr_engine,12,signoff,-0.027,-0.027,-0.037,0,0,22817,387064,57.7
engine_eco_4,390ad14,xcorr_engine,12,eco on the routed database (1.0 ns transitions; hold margin +50 ps),see signoff,,,0,0,,,
engine_signoff_6,390ad14,xcorr_engine,12,signoff,-0.060,-0.152,-0.019,0,0,22896,400180,57.8
engine_signoff_7,390ad14,xcorr_engine,12,signoff --record (same database as run 6),-0.060,-0.152,-0.019,0,0,22896,400180,57.8
engine_eco_5,uncommitted,xcorr_engine,12,eco on the routed database (clock sinks at 160 ps incl. SRAMs; margin 0.12),see signoff,,,0,0,,,
engine_timing_t8,uncommitted,xcorr_engine,12,signoff --only slack electrical clocks,0.084,,-0.202,0,not run,,,
engine_eco_6,42bf40d,xcorr_engine,12,eco on the routed database (SRAM clocks unbuffered),see signoff,,,0,0,,,
engine_signoff_8,42bf40d,xcorr_engine,12,signoff --record: SIGNOFF PASS,0.259,0.000,0.016,0,0,22896,388062,57.8
top_cts_3,d9b4ffd,xcorr_top,12,cts (axil branches balanced by hand; flow times axil on core_clk),-0.143,-0.557,0.059,,,40697,,
top_route_trial,d9b4ffd,xcorr_top,12,route on engine views of eco_4 (stopped before eco),-0.058,-0.152,0.120,0,0,41281,851197,80.0
top_place_11,cd08a5d,xcorr_top,12,place on the engine's final views,0.037,0.000,-0.397,,,,,
top_cts_11,cd08a5d,xcorr_top,12,cts (axil chain behind its OR gate),-0.110,-0.447,0.067,,,,,
top_route_11,cd08a5d,xcorr_top,12,route (extracted),-0.017,-0.036,0.120,0,0,41449,852298,80.0
top_signoff_1,cd08a5d,xcorr_top,12,signoff: SIGNOFF FAIL (24 passed),-2.194,,-0.691,0,0 (1 router short),41449,867930,80.0
flat_timing_1,cd08a5d,both,12,flat timing in sta (shift hold at chain entries),1.234,,-1.643,,,,,
top_build_12,dd3fcb4,xcorr_top,12,route then eco (eco stopped: GRT-0232 congestion after 800 repair buffers),-0.017,-0.036,0.120,0,0,,,
top_place_13,1fff574,xcorr_top,12,place (channel-mouth pins; trunks in every channel),0.035,0.000,-0.406,,,35193,727150,78.2
top_cts_13,1fff574,xcorr_top,12,cts (pix branch evened; entry hold sized),-0.180,-0.807,0.038,,,,,
top_route_13,1fff574,xcorr_top,12,route (global route after repair),0.167,0.000,-0.146,0,0,41431,851474,80.0
top_eco_13,1fff574,xcorr_top,12,eco and final (SPEF read back),-0.066,-0.120,0.062,0,0 (0 antennas),,,
top_signoff_2,1fff574,xcorr_top,12,signoff without drc: FAIL (slack and electrical open; levels lvs power ir need the engine's run again),-1.414,,-2.836,0,0,,872260,
engine_signoff_10,aafd57d,xcorr_engine,12,signoff on the rebuild (new machine): SIGNOFF PASS,0.259,0.000,0.016,0,0,22896,388062,57.8
top_build_14,8d88719,xcorr_top,12,place to GDS on a new machine (SRAM output buffers; scan mode exceptions),0.164,0.000,0.082,0,0 (0 antennas),,,
top_signoff_3,8d88719,xcorr_top,12,signoff whole run --record: FAIL (slack open; electrical only its stale pending row),-0.183,,-1.499,0,0,,872872,
top_slack_3b,8d88719,xcorr_top,12,signoff --only slack with the GATE pins excepted in shift,-0.183,,-0.011,,,,,
flat_timing_3,8d88719,both,12,flat timing (group skew per clock; GATE pins excepted),0.170,,-0.018,,,,,
top_eco_trial_15,8d88719 + trial,xcorr_top,12,eco at sign-off capacitance (1.12/0.88; repair margins 10%): not kept,-0.071,,-0.033,0,0 (0 antennas),,,
engine_build_16,0eff683,xcorr_engine,12,synthesis to GDS at sign-off's capacitance with test-mode hold repair (SRAM output buffers; new-buffer sizing),0.314,0.000,0.099,0,0,22872,388873,57.8
engine_signoff_11,0eff683,xcorr_engine,12,signoff --record: SIGNOFF PASS,0.314,0.000,0.099,0,0,22872,388873,57.8
top_build_17,e89f673,xcorr_top,12,synthesis to ECO at sign-off's capacitance with test-mode hold repair: ECO stopped on GRT-0232 (incremental global route of 7779 nets),-0.421,-2.072,-0.052,0,0,41462,854368,80.1
top_eco_17b,0e76af2,xcorr_top,12,ECO with a full global route of every net; to GDS,-0.348 (engine core_rst_n pins; registers +0.24),-0.936,0.005,0,0 (0 antennas),,,
top_signoff_4,0e76af2,xcorr_top,12,signoff whole run: stopped in drc; slack open on the engines' core_rst_n pins (view arc through the bypass),-0.348,,0.005,0,not run,42506,869036,80.3
top_signoff_5,0e76af2 with 42f64d0 constraints,xcorr_top,12,signoff --record: SIGNOFF PASS,0.133,0.000,0.005,0,0,42506,869036,80.3
flat_timing_4,0e76af2 with 42f64d0 constraints,both,12,flat timing at sign-off's parasitics: every slack met; top group skew 0.719 ns (miss),0.133,,0.000,,,,,
clean_signoff_1,8b3e059,both,12,"one make signoff SIGNOFF_FLAGS=--record from a fresh clone: engine SIGNOFF PASS; top SIGNOFF FAIL on func setup; flat timing misses setup and fast hold, group skew 0.504 ns; netsim, BIST, IR, final, hand-off checks pass",-0.078,,0.022,0,0,42876,876005,80.4
eco_rerun_1,8b3e059 with remove_rebuffer_chains,xcorr_top,12,"ECO stage run again on the clean build's routed database with rebuffer-chain removal (66 cells); to GDS; flat timing 0 misses",0.049,0.000,0.036,0,0,,,
clean_signoff_2,bf6be01,both,12,"one make signoff SIGNOFF_FLAGS=--record from a fresh clone: engine and top SIGNOFF PASS; flat timing 0 misses (top group skew 0.519 ns); final, scan-select, IR of both workloads, netlist shift, four-state, BIST and hand-off checks pass",0.143,0.000,0.041,0,0,42834,875809,80.4
release_engine_1,fc7ff51,xcorr_engine,12,"signoff run --release on the clean build of bf6be01: SIGNOFF PASS, 30 checks",0.314,0.000,0.099,0,0,22872,388873,57.8
release_top_1,fc7ff51,xcorr_top,12,"signoff run --release on the clean build of bf6be01: SIGNOFF PASS, 31 checks, record within 2%",0.143,0.000,0.041,0,0,42834,875809,80.4
long_run_1,eba8784,xcorr_top,12,"make long-run: test=queue_full passes on the RTL (stall 5,157,007 cycles, 261 words in 263 cycles after the release, 266 words equal the model's); its fault run fails on the drain check as it must",,,,,,,,
release_engine_2,eba8784,xcorr_engine,12,"signoff run --release on the clean build of bf6be01: SIGNOFF PASS, 30 checks",0.314,0.000,0.099,0,0,22872,388873,57.8
release_top_2,eba8784,xcorr_top,12,"signoff run --release on the clean build of bf6be01: SIGNOFF PASS, 31 checks, record within 2%",0.143,0.000,0.041,0,0,42834,875809,80.4
long_run_coverage_1,6f4d700,xcorr_top,12,"make long-run-coverage: test=queue_full with line coverage of the RTL passes; read-buffer slots 1 and 2 of the result queue written once each, result_queue.sv line points 10 of 10 and branch points 22 of 22; not counted by sign-off's coverage",,,,,,,,
route_repeat_1,6f4d700,xcorr_top,12,"global route and setup repair again at 4 threads from the clean builds' clock-stage database, with the eco.tcl of 8b3e059 and of bf6be01 and bf6be01's once more: guides identical in all three, database identical at equal eco.tcl, logs equal to each build's 8-thread route log; figures at the global route before repair",-0.882,-34.958,-0.173,,,40731,,
bist_stuck_rtl_1,b302a48,xcorr_top,12,"make bist-stuck-rtl: the RTL memory test passes clean, and one stuck cell in u_engine1 base (0), u_engine2 search A (1) and the result queue (1) each sets FAIL and exactly FAIL_SRAM bit 10, 15 or 9 (10 s); survivor 5, pairing stuck in u_engine1, fails it on a scratch copy",,,,,,,,
spares_top_late_1,95878b9,xcorr_top,12,"route stage of a development build with the spares legalized after the timing-driven placement (62 clusters): worse than the build without spares",-0.489,-10.983,-0.056,,,44182,900146,80.8
spares_engine_clean_1,9e990dc,xcorr_engine,12,"clean make signoff from a fresh clone: SIGNOFF PASS, 28 checks, 27 spare clusters",0.414,0.000,0.083,0,0,23689,399564,58.8
spares_top_clean_1,9e990dc,xcorr_top,12,"clean make signoff from a fresh clone: the route stage stopped with GRT-0229 after rebuffer chain removal; place +0.022 ns with 71 spare clusters, clock tree -0.885 ns",,,,,,,,
spares_top_route_1,2d48e89,xcorr_top,12,"route stage on the clean build's clock-tree database, chains kept: worst paths into u_predictor.flags through a sg13g2_buf_1 tree at 1.2 ns transitions",-0.881,-76.840,-0.084,,,,,
spares_top_eco_1,2d48e89,xcorr_top,12,"ECO stage on the route stage above, then signoff --only timing: slack fails at u_tile_fetch.u_request.credit[26], 21 endpoints",-0.450,-3.280,0.004,,,,,
spares_top_fix_1,891ce2d,xcorr_top,12,"fix stage, first version, on the ECO database above, then signoff --only timing: 2 endpoints miss",-0.021,-0.031,0.039,,,,,
spares_top_fix_2,f1b4087,xcorr_top,12,"fix stage, second version, on the same ECO database, then signoff run without --only: every design check passes; levels and record fail on the trial's setting; flat hold -0.225 ns at m_axi_arready",0.086,0.000,0.047,0,0,45254,912926,80.9
route_repeat_1,891ce2d,xcorr_top,12,"route stage of one clock-stage database three times (two side by side) and ECO stage twice: identical databases",-0.881,-76.840,-0.084,,,,,
spares_clean_1,d25f103,both,12,"clean make signoff from a fresh clone: engine SIGNOFF PASS (28 checks); top route and ECO databases byte for byte equal to the second trial's (md5 47af2d51 and f1506bdd); stopped as the fix stage began, since that stage stops on an antenna (spares_top_fix_3)",-0.785,-64.163,-0.075,,,43901,892707,80.6
spares_top_fix_3,19bf535,xcorr_top,12,"fix stage on the second trial's ECO database: stopped after five antenna rounds, engine_scan_out[70] into a new buffer at a Metal2 ratio of 374.64 against 200",,,,,,,,
spares_top_fix_4,cc3fc56,xcorr_top,12,"fix stage with diodes beside new buffers on engine nets (38): scan_in[14] (Metal4 409.84) and an output port's net (Metal3 502.85) kept their ratios; stopped by hand",,,,,,,,
spares_top_fix_5,be30d73,xcorr_top,12,"fix stage routing each violating net again whole: the two ratios unchanged round after round; stopped by hand",,,,,,,,
spares_top_fix_6,3d70a31,xcorr_top,12,"fix stage passes its antenna rounds (226 diodes; 41, 5, 1, 0 nets); signoff --only timing passes; flat timing fails: hold -0.130 ns (slow) and -0.113 ns (fast) at m_axis_tready, shift top skew 0.645 ns",0.077,0.000,0.016,,,,,
spares_top_fix_7,3d70a31 with every core_clk input held 0.40 ns early for hold repair,xcorr_top,12,"flat hold passes (+0.057 ns fast) but flat setup -0.006 ns, sign-off timing setup -0.234 ns and shift top skew 0.635 ns",-0.234,,0.035,,,,,
spares_clean_2,d25f103 resumed at the fix stage of 3d70a31,both,12,"the clean clone of d25f103 moved to 3d70a31, make kept every unchanged stage: engine and top SIGNOFF PASS (28 and 29 checks); flat timing fails (hold -0.130 ns, shift top skew 0.645 ns); shift IR and hand-off stopped on a missing scan order; netlist runs not run (phony pattern rule)",0.077,0.000,0.016,0,0,45517,914853,81.0
spares_build_3,8ba9223 on the clean build of d25f103 through ECO,both,12,"fix stage with the shift buffer, the port hold budget and gate sizing for antennas: flat timing passes (hold +0.020 ns, shift top skew 0.527 ns), engine SIGNOFF PASS, top sign-off fails setup -0.365 ns from m_axis_tready (the budget's delay on the port stem)",-0.365,,,,0,,,
spares_top_fix_8,33d041d on the clean build of d25f103 through ECO,xcorr_top,12,"fix stage with delay cells at the endpoints that flat timing's port reference fails: stopped on GRT-0703, since remove_buffers took a name that insert_buffer had not given and stripped every buffer",,,,,,,,
spares_top_fix_9,607787c on the clean build of d25f103 through ECO,xcorr_top,12,"fix stage: 55 endpoints served by 59 delay cells at their data pins, none short; antenna rounds 37/4/1/1/1/1/0 nets; signoff --only timing PASS (setup +0.120 ns, hold +0.055 ns); flat timing 0 misses (hold +0.015 ns capture fast, shift top skew 0.526 ns)",0.120,,0.055,,,,,
spares_clean_3,607787c,both,12,"one make signoff SIGNOFF_FLAGS=--record from a fresh clone (3 h 36 min): engine and top SIGNOFF PASS (28 and 29 checks); flat timing 0 misses (hold +0.015 ns, shift top skew 0.526 ns); check-final, scan-select, IR of both workloads, four-state, BIST, engine shift and hand-off (72 of 72) pass; top netlist shift run fails on 12 SDF annotation errors with every chain clean; make status 2",0.120,0.000,0.055,0,0,45571,915466,81.0
spares_netsim_shift,8e33446 (at 2425a5d) on the clean build of 607787c,both,12,"netlist shift runs again with the antenna diodes left out of the simulated netlists: top and engine PASS at both corners, no annotation message (top 5,924 bits checked, 0 misses)",,,,,,,,
release_engine_3,2425a5d,xcorr_engine,12,"signoff run --release in the clean clone on the clean build of 607787c: SIGNOFF PASS, 29 checks (lock not applicable there)",0.414,0.000,0.083,0,0,23689,399564,58.8
release_top_3,2425a5d,xcorr_top,12,"signoff run --release in the clean clone on the clean build of 607787c: SIGNOFF PASS, 30 checks (lock not applicable there), record within 2%",0.120,0.000,0.055,0,0,45571,915466,81.0
release_engine_4,10c2e23,xcorr_engine,12,"signoff run --release in the project's checkout on the clean build of 607787c: SIGNOFF PASS, 30 checks, nothing open",0.414,0.000,0.083,0,0,23689,399564,58.8
release_top_4,10c2e23,xcorr_top,12,"signoff run --release in the project's checkout on the clean build of 607787c: SIGNOFF PASS, 31 checks, record within 2%, nothing open",0.120,0.000,0.055,0,0,45571,915466,81.0
row_last_eco1,before 02abe9f,xcorr_top-row_last,12,"first trial of eco/row_last/layout.tcl on the top's final database of the clean build of 607787c: routed, 0 router violations; wrong scan link (chain walk stopped at a hold buffer) and scan enable on the scan_en port net, which moved u_engine2's shift window 0.19 ns in flat timing; its timing report read the constraints before the built-tree flag",,,,0,not run,45571,915466,81.0
row_last_eco2,02abe9f,xcorr_top-row_last,12,"second trial: 7 spares, 26 nets joined, 32 rerouted, 0 router violations; signoff --only logic,timing,layout,decks: every check passed but macros (a source file being rewritten); frozen 0 cells added, removed, moved or resized",0.120,0.000,0.055,0,0,45571,915466,81.0
row_last_make,02abe9f,xcorr_top-row_last,12,"make row-last-final row-last-record in the developers' build: database equal to row_last_eco2 byte for byte (md5 21099d64b1d2); full sign-off 28 checks passed, drc stopped by the out-of-memory killer, lvs and levels on a re-streamed engine GDS, no record row; check-final, scan-select and their faults, flat timing 0 misses",0.120,0.000,0.055,0,stopped,45571,915466,81.0
route_trace_11,eba8784,xcorr_top,12,"release 1.1 rebuilt through the top's route stage for the trace of runs/spares.rst section 7: route stage WNS -0.318 ns on 7 endpoints, as in release 1.1's clean build",-0.318,,,,,,,
ci_row_last,72be151,both,12,"CI (.ci/run) on a fresh clone with an empty HOME, with the change's function step: 17 of 17 steps passed in 1,358 s beside other runs",,,,,,,,
clean_engine_5,d74a2f3 (started at 991b4fb),xcorr_engine,12,"clean make signoff SIGNOFF_FLAGS=--record from a fresh clone, release 1.3 (4 h 44 min, status 0): SIGNOFF PASS, 28 checks; final database equal to release 1.2's (111c1071)",0.414,0.000,0.083,0,0,23689,399564,58.8
clean_top_5,d74a2f3 (started at 991b4fb),xcorr_top,12,"same run: SIGNOFF PASS, 29 checks; every stage database equal to release 1.2's (final cda3de88); netlist shift run passed in the whole run",0.120,0.000,0.055,0,0,45571,915466,81.0
clean_row_last,d74a2f3 (started at 991b4fb),xcorr_top-row_last,12,"same run: the change's SIGNOFF PASS, 30 checks (frozen, goals, equivalence, bench 21 of 21, mutants 28 of 30); 0 cells added, removed, moved or resized, 32 nets rerouted; check-final, scan-select, flat timing, shift IR, netlist xstate, shift and BIST, hand-off 37 of 37 all passed",0.120,0.000,0.055,0,0,45571,915466,81.0
grid_trial_pdngen,before 9bec71e,xcorr_engine,12,"floorplan trials of Metal5 straps in pdngen: over the rails in the core grid stopped with PDN-0179 after 106 channels beside the SRAMs; halfway between rails built but joined only to TopMetal1; a second grid with -existing stopped with PDN-0188",,,,,,,,
grid_check_old,94c34c2 scripts,xcorr_engine,12,"new floorplan check on the engine floorplan of the old grid: grid layers, straps over the rows and straps joined all fail",,,,,,,,
engine_14,9bec71e,xcorr_engine,12,"release 1.4 developers' build, Metal5 straps laid by the floorplan script (105 straps, 1110 stacks): route 809 s, ECO 600 s, 0 router violations; check-final 0 misses, hold cells 1,142 (4.80%)",0.382,0.000,0.068,0,0,23664,399502,57.7
signoff_engine_14,fdb5d16,xcorr_engine,12,"signoff run --record on engine_14: SIGNOFF PASS, 29 checks; IR VDD 0.067% (0.806 mV), VSS 0.065%; then signoff run --release: SIGNOFF PASS, 30 checks; netsim xstate, shift and BIST, shift IR (VDD 0.037%, VSS 0.044%) and check-final-fault pass",0.382,0.000,0.068,0,0,23664,399502,57.7
ci_14,a0ca701,both,12,"CI (.ci/run) on a fresh clone with an empty HOME: 15 of 15 steps passed, beside the layout runs",,,,,,,,
top_14,9bec71e,xcorr_top,12,"release 1.4 developers' build on the new engine's views and the RTL with ROW_LAST: route 1,947 s (route stage WNS -0.125 ns), ECO 2,087 s, 0 router violations; after the fix stage sign-off's slack check read setup -0.046 ns (3 endpoints, setup_y[1] to end_row[15])",-0.046,,0.044,0,0,44900,900399,80.8
top_close_1,85988ac (before),xcorr_top,12,"first closing stage: repair_timing swapped 3 pins and left the nets of the swapped pins with their old wires; stopped, database discarded",,,,,,,,
top_close_2,85988ac,xcorr_top,12,"closing stage: 2 cells sized on 8 paths, 2 nets of swapped pins and 67 nets routed again; sign-off setup +0.056 ns; signoff --record with every figure's check: 24 passed; check-final 0 misses, hold cells 2,371 (4.15%); flat timing 16 misses (engine group skew 0.639 ns, port hold -0.115 ns slow)",0.056,0.000,0.044,0,0,44900,900399,80.8
signoff_top_14,85988ac,xcorr_top,12,"signoff run --release on top_close_2: SIGNOFF PASS, 31 checks (DRC 0 markers, LVS clean, gatesim 24 of 24, mutants 28 of 30, coverage 98.8% / 97.6%); shift IR VSS 0.668% (estimate); netsim xstate and BIST pass; hand-off 72 of 72",0.056,0.000,0.044,0,0,44900,900399,80.8
ci_14b,0a6ee05,both,12,"CI (.ci/run) on a fresh clone with an empty HOME: 15 of 15 steps passed (1,896 s of steps) beside the sign-off runs",,,,,,,,
netsim_top_14,85988ac,xcorr_top,12,"make netsim-shift-xcorr_top on the release 1.4 top: fails; 2 SDF annotation errors at each corner (interconnect from s_axil_wstrb[2]), and at the slow corner one capture bit differs from the reference (chain 1, column 184); every chain shifts with 0 misses at both corners; 6,682 s; not traced",,,,,,,,
engine_15,02a512e,xcorr_engine,12,"release 1.4 second layout, developers' build: ECO stage evens the tree at 0.48 ns (6 buffers; 2.042 to 2.527 ns in the stage's own timing); route 740 s, ECO 877 s (1,323 cells, 2,231 nets), 0 router violations; check-final 0 misses, hold cells 1,143 (4.81%)",0.462,0.000,0.094,0,0,23680,399600,
signoff_engine_15,02a512e,xcorr_engine,12,"signoff run --record on engine_15: SIGNOFF PASS, 29 checks; IR VDD 0.068% (0.814 mV), VSS 0.065%; signoff run --release: SIGNOFF PASS, 30 checks; netsim xstate, shift (556 s) and BIST pass; shift IR VDD 0.036%, VSS 0.044%; spare trial 176.6 um",0.462,0.000,0.094,0,0,23680,399600,
top_15,02a512e,xcorr_top,12,"release 1.4 second layout on engine_15's views: route 2,946 s (WNS -0.261 ns), ECO 2,981 s (4,217 cells, 7,180 nets), fix 1,638 s (flat port delays with m_axi_rdata: 296 endpoints, 298 cells), close 1,041 s (top registers evened at 0.50 ns: 4.351 to 4.871 ns; net17588 routed again), 0 router violations; check-final 0 misses, hold cells 2,203 (4.12%, diodes out)",0.149,0.000,0.044,0,0,45173,899200,
signoff_top_15,02a512e,xcorr_top,12,"signoff run --record with every figure's check: 25 passed (parasitics 0 of 42,543 nets partial); signoff run --release: SIGNOFF PASS, 31 checks (DRC 0 markers, LVS clean, gatesim 24 of 24, coverage 98.8% / 97.6%, mutants 28 of 30); shift IR VSS 0.668% (estimate); netsim xstate and BIST pass",0.149,0.000,0.044,0,0,45173,899200,
flat_15,02a512e,both,12,"make flat-timing on engine_15 and top_15: 0 misses; func slow setup +0.149 hold +0.132, fast hold +0.044; group skew engines 0.545 to 0.553 ns, top 0.515 (func) and 0.581 ns (shift, slow); gaps 2.418 to 3.998 ns (slow); check-flat-fault fails as it must",0.149,,0.044,,,,,
netsim_top_15,02a512e,xcorr_top,12,"make netsim-shift-xcorr_top on top_15 with the harness of d608779: passes; no SDF message at either corner, 5,922 shifted bits checked with 0 misses at both corners, capture response equal to the reference (19,467 bits, 144 unknown); 2,192 s reference, 4,727 s slow, 4,785 s fast (7,149 s); xstate and BIST pass",,,,,,,,
ci_15,d2bbdb7,both,12,"CI (.ci/run) on a fresh clone with an empty HOME: 15 of 15 steps passed (1,694 s of steps), beside the netlist runs",,,,,,,,
engine_16,5b75505,xcorr_engine,12,"release 1.5, developers' build: pin diodes fixed during placement (736 at the SRAMs, 73 at the ports), route 518 s (818 pin diodes, 46 beyond 25 um, farthest 136.0 um), ECO 1,208 s with the whole level routed again (1,572 cells, 2,655 nets), 0 router violations; flow final setup +0.270 ns, hold +0.064 ns; check-final passes (hold cells 1,191, 4.93%)",0.270,0.000,0.064,0,0,,,
signoff_engine_16,5b75505,xcorr_engine,12,"signoff run --record on engine_16: SIGNOFF PASS, 29 checks (setup +0.270, hold +0.049, IR VSS 0.074%); --release: SIGNOFF PASS, 30 checks; make check-antenna-xcorr_engine: 0 failing, 0 standing (458 s); netsim xstate, shift (719 s) and BIST pass; shift IR VDD 0.032%",0.270,0.000,0.049,,0,,,
top_16,5b75505,xcorr_top,12,"release 1.5 on engine_16's views: place 734 s (432 SRAM pin diodes), route 3,942 s (WNS -0.573 ns, 736 pin diodes), ECO 2,907 s (4,888 cells, 8,187 nets; WNS -0.389, hold -0.018 on its extraction); fix stage still in detailed routing when the records were taken; no GDS, no sign-off",-0.389,-4.416,-0.018,,,,,
ci_16,9ad1d37,both,12,"CI (.ci/run) on a fresh clone with an empty HOME: 16 of 16 steps passed, gds_check_fault among them (44 s)",,,,,,,,
top_17,5b75505,xcorr_top,12,"release 1.5 top finished on the same build: fix 3,826 s (antenna rounds 33/1/0 nets, 49 and 2 diodes), close 849 s (1 diode), 0 router violations; flow's final report WNS -0.484 ns on paths from scan_en, which every sign-off mode holds constant; check-final 0 misses (hold cells 2,593, 4.77%); check-antenna-xcorr_top 0 failing, 30 standing up to 202.79 (1,258 s); check-recommended-xcorr_top 0 items",0.038,0.000,0.057,0,0,46472,915935,
signoff_top_16,5b75505,xcorr_top,12,"signoff run --record with every figure's check on top_17: 25 passed (parasitics 0 of 43,254 nets partial); signoff run --release: SIGNOFF PASS, 31 checks (setup +0.038, hold +0.057, 151.88 mW, IR VSS 0.571%, DRC 0 markers, LVS clean, gatesim 24 of 24, coverage 98.8% / 97.6%, mutants 28 of 30); shift IR VSS 0.668% (estimate); netsim xstate and BIST pass",0.038,0.000,0.057,0,0,46472,915935,
flat_16,5b75505,both,12,"make flat-timing on engine_16 and top_17: 0 misses; func slow setup +0.038, fast hold +0.057; group skew engines 0.499 to 0.507 ns, top 0.437 (func) and 0.532 ns (shift, slow); gaps 2.503 to 3.976 ns (shift, slow); check-scan-select 0 misses",0.038,,0.057,,,,,
handoff_16,5b75505,both,12,"make handoff and check-handoff on engine_16 and top_17: 72 of 72 pass, check-handoff-fault fails as it must; spare trials: engine 188.8 um (leaf sinks 22.9 ps later), top 553.1 um (51.4 ps, arrival 4.656 ns), placement estimates",,,,,,,,
netsim_top_16,5b75505,xcorr_top,12,"make netsim-shift-xcorr_top on top_17: passes; 5,922 shifted bits checked with 0 misses at both corners, capture response equal to the reference (19,467 bits, 144 unknown); scan_out settles 5.575 to 6.200 ns slow; 1,649 s reference, 4,039 s slow, 3,714 s fast (5,531 s)",,,,,,,,
ci_17,74fe7a9,both,12,"CI (.ci/run) on a fresh clone with an empty HOME: 16 of 16 steps passed (about 1,520 s)",,,,,,,,
