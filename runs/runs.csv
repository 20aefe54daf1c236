run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_first,008719c,synthesis,0.20,0.00,,,,2298998,59097,"MERGE_DEPTH 16, slack estimated by synthesis (raw -0.90 ns), macros counted in area and cells"
synth_depth8,6fcc5d7,synthesis,0.25,0.00,,,,2172950,55081,"MERGE_DEPTH 8, slack estimated by synthesis (raw -0.97 ns), macros counted in area and cells"
place_first,008719c,placement,0.816,0.000,,0,,,69216,"MERGE_DEPTH 16, ideal clocks, 53.3% utilization"
cts_single_pass,6fcc5d7,clock,0.185,0.000,0.100,,,2674089,73875,"MERGE_DEPTH 16 placement, placement estimates, one tree-builder call, skew inside a column 0.74 to 0.83 ns, 1,472 hold buffers"
cts_two_pass,6fcc5d7,clock,0.143,0.000,0.100,,,2740126,76206,"gated trees first, skew inside a column 0.12 to 0.17 ns, SRAM lead 1.26 to 1.51 ns, 2,280 hold buffers"
cts_delay_cells,831e0ba,clock,0.615,0.000,0.100,,,2762731,,"delay cells on the macro branches and the west tap, SRAM lead 0.54 to 0.93 ns estimated, 2,743 hold buffers, cells not counted"
route_first,831e0ba,global route,0.737,0.000,-0.033,3,48,2527342,,"MERGE_DEPTH 8, overflow is over the adjusted capacity with free tracks, 48 TopVia1 markers in the grid, cells not counted"
route_grid,831e0ba,global route,0.737,0.000,-0.033,3,0,2527342,,"rail stack arrays under the Metal5 ties removed, routed clean, cells not counted"
eco_first,831e0ba,final,1.118,0.000,-0.528,,0,2528430,,"extraction not handed to the timer, so these figures are wrong, cells not counted"
eco_timer,f63c57b,final,0.743,0.000,0.116,,0,2545914,,"timed on extraction for the timer, ECO added 2,236 hold buffers; sign-off slack 57/57 and routing 6/6 passed, electrical failed on port buffers"
port_buffers,f63c57b,final,0.548,0.000,0.110,,0,2543390,,"a buffer on every port, cfg_clk through its own buffer; fanout 9 on clk_regs_west, cells not counted"
tap_fanout,1ba01bd,final,0.602,0.000,0.110,,0,2542955,72089,"tap nets over eight loads are split; ECO added 2,344 hold buffers; sign-off placement, grid, macros, antenna, electrical, slack, clocks and routing passed"
groute_hold,3c537eb,final,0.598,0.000,0.110,0,0,2543880,72351,"hold repaired at global route (392 buffers), routed hold +0.017 ns before the ECO, ECO added 2,214 hold buffers at a 0.1 ns margin"
route_final,3c537eb,final,0.598,0.000,0.061,0,0,2532076,70841,"ECO hold margin 0.05 ns (704 buffers); macros counted in area and cells, 141,906 fill cells not; wns and hold from the extraction read back as SPEF, worst of both corners; drc counts router markers, the kit deck found Slt.c.TM1 on both TopMetal1 trunks and did not finish"
grid_comb,25cdf92,final,0.984,0.000,0.059,0,0,2536631,71003,"comb grid on TopMetal1 and Metal5, rows under the trunks empty; 94,550 fill cells not counted; router extraction, worst of both corners"
signoff_full1,25cdf92,signoff,1.048,0.000,0.080,0,0,2536631,70987,"whole sign-off: 28 passed, ir failed (VDD 1.74%, VSS 5.02%), record not yet written"
grid_stripes3,0c4ea6b,signoff ir,1.007,0.000,0.058,0,0,,,"three 28 um stripes per trunk; ir VSS 6.84%"
grid_stripes4,0c4ea6b,signoff ir,0.994,0.000,0.057,0,0,,,"four 25.985 um stripes, bridges across the band; ir VSS 7.39%"
grid_jumpers,0c4ea6b,signoff ir,0.995,0.000,0.056,0,0,,,"Metal5 jumpers under the bridges; ir VDD 0.66%, VSS 0.77% at 91.1 mW"
signoff_final,b958810,signoff,1.103,0.000,0.094,0,0,2537611,71366,"SIGNOFF PASS, 29 checks; ir VDD 0.66%, VSS 0.77% at 91.1 mW; extra DRC rules not run"
bench_final,44b9b64,signoff bench,,,,,,,,"bench, gatesim on the final layout of b958810, coverage and mutants pass with the mid-BIST core reset"
lock_check,14ef27e,signoff lock sdc constrained,,,,,,,,"lock copied again with the cfg_clk timing and the die-area goal, the configuration's own cfg_clk entries removed; lock, sdc and constrained pass"
outline_fixed,207ed48,final,,,,,,,,"core and die fixed in the setup; a rebuild into a scratch folder gave DEFs identical at every stage"
synth_units,9ac4f8c,synthesis,,,,,,,54902,"units kept as modules (make synth-units): 54,886 standard cells and 16 macros, against 55,065 and 16 flat"
handoff_views,7a66f86,hand-off,,,,,,,,"timing views per corner with the corner's wire capacitance; worst model difference 7.8 ps against a 10 ps tolerance, the former views up to 164 ps"
bist_fault_bench,7a66f86,signoff bench,,,,,,,,"uncommitted bench forcing macro read data by bind: bench and gatesim pass, design fails (bench reaches inside the design)"
bist_model_bench,2fd2b55,signoff bench,,,,,,,,"bench macro models with a fault hook: design, bench (12 runs), macros and gatesim pass"
bist_model_mutants,2fd2b55,signoff mutants,,,,,,,,"mutants 93.3% all, 95% control, no BIST-engine survivor; coverage 99.45% lines, 98.61% branches"
mutant_tests_mutants,9c7f23a,signoff mutants,,,,,,,,"same bench; the same three survivors outside the BIST engine, shown to change no output in simulation"
drc_extra,148b70f,signoff drc,,,,,,0,,"the kit's extra DRC rules on the merged layout (final.def identical to the release's): 0 markers, 7,978 s"
signoff_record,04186c3,signoff,1.103,0.000,0.094,0,0,2537611,71366,"make signoff --record from a clean checkout: SIGNOFF PASS, 28 checks, lock not applicable outside the project folder; record unchanged; own checks pass"
release_1_0,04186c3,signoff release,1.103,0.000,0.094,0,0,2537611,71366,"make signoff --release from a clean checkout: SIGNOFF PASS, 30 checks with lock and record; own checks pass; ir VDD 0.66%, VSS 0.77% at 91.1 mW (0.82%, 0.96% at 1.25 times)"
refactor_bench,3be9e20,signoff bench,,,,,,,,"bench with the shared short-frame task: design, bench (12 runs) and gatesim pass; the three runs check the same words in the same cycles as before"
harness_tries,e6a6f1b,handoff check,,,,,,,,"chip-level harness while the model step was written (figures in runs/chip_harness.rst): one data port for all input registers 137.8 ps, registers straight on cfg_clk 27.3 ps, tables on the writer's axis 23.5 ps, all FAIL; the committed step 8.2/6.0/5.7 ps PASS"
harness_v1_0_model,e6a6f1b,handoff check,,,,,,,,"release 1.0 slow model (reproduced byte for byte by the 1.0 script) in the harness: FAIL, 66 AXI4-Lite setups one clk_core period short (worst 7,145.6 ps), holds within 2.7 ps"
harness_sta,e6a6f1b,handoff check,,,,,,,,"harness around the slow model timed in OpenSTA 3.1.0: 132 warnings STA-1212, every slack within 7.1 ps of the router's timer"
harness_slew03,e6a6f1b,handoff check,,,,,,,,"harness with a 0.3 ns clk_core transition at slow: worst difference 9.3 ps (model cut at 0.1 ns)"
release_1_0_1,e6a6f1b,signoff release,1.103,0.000,0.094,0,0,2537611,71366,"make signoff --release from a clean checkout beside the lock: SIGNOFF PASS, 30 checks; own checks pass; final.def identical to release 1.0; model arcs within 3.4 ps; harness within 8.2/6.0/5.7 ps at slow/typ/fast"
power_baseline,f1f4f09,power,,,,,,2537611,71366,"release 1.0.1 layout (e6a6f1b) measured by make power-runs: dense 91.1 mW, typical frame (test=workload) 94.9 mW; 165 ungated registers of 6,996 flops change in under half the cycles; 3,412 hold cells, 1,018 on SRAM inputs and 2,165 on scan links between gate groups (runs/power_baseline.rst)"
trial_gated,bc38662,global route,0.579,,,1,,,,"gated RTL with the SRAM clock from the taps and chains by gate: global route ended one track short at one gcell edge at the mouth of strip 3's tile buffer pin channel, stage stopped"
route_channel_density,bc38662,global route,,,,1,,,,"the same with the pin channel density 0.4 in place of 0.5: still one track short, stopped"
route_metal3,9e36e38,finish,0.661,0.000,0.094,0,0,2495441,60101,"Metal3 global route capacity 55% in place of 50%: overflow 0, 0 router markers, ECO found nothing to repair, 436 hold cells"
timing_1_1,654bf35,signoff timing,0.824,0.000,0.066,,,,,"signoff --only slack,electrical,clocks on the route_metal3 layout: PASS; worst setup s_axis_tvalid to the distributor's line count"
power_1_1,654bf35,power,,,,,,2495441,60101,"make power-runs on the route_metal3 layout: dense 51.9 mW (-43%), typical frame 57.0 mW (-40%); 11,246 of 12,597 flops behind a gate (runs/power_recovery.rst)"
lockstep_stall_mutant,2ec2d86,lockstep check,,,,,,,,"check-lockstep on the 1.0.1 RTL with the stall counter gated on the stall itself: LOCKSTEP FAIL 9 of 12 runs (the bench alone fails 1); the gated RTL of bc38662 passes all 12"
signoff_record_1_1,654bf35,signoff record,0.824,0.000,0.066,0,0,2495441,60101,"make signoff --record: SIGNOFF PASS, 29 checks, runs/signoff.csv written; own checks pass but check-handoff-timing (scan_in[15] setup arc 13.5/12.1/10.8 ps over 10 ps at slow/typ/fast, model pessimistic); IR 0.41%; mutants 27 of 30, control 20 of 20"
lockstep_read_gate_mutant,27ad150,lockstep check,,,,,,,,"check-lockstep with every tile buffer's read gate held open: LOCKSTEP FAIL 12 of 12 runs at READ GATE FAIL, the comparison itself passes; the committed RTL passes all 12"
ci_1_1,2591d3d,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 584 s"
release_1_1,2591d3d,signoff release,0.824,0.000,0.066,0,0,2495441,60101,"make signoff --release from a clean checkout beside the lock: SIGNOFF PASS, 30 checks with lock (bench included) and record; final.def identical to route_metal3 (sha256 59cc26d9); own checks pass but check-handoff-timing (scan_in[15] setup arc 13.5/12.1/10.8 ps over 10 ps); harness within 7.0/5.3/4.9 ps; lockstep 12 of 12"
hold_1_1,654bf35,hold report,,,,,,,,"make hold-report on the route_metal3 layout (9e36e38): 436 hold cells, 7 on SRAM inputs, 104 on scan links, 281 between gated branches; SRAM lead 1.01 to 1.22 ns slow, 0.43 to 0.52 ns fast (runs/hold_recovery_tables.rst)"
drc_extra_1_1,8b17364,drc extra,,,,,0,,,"make drc-extra on the release 1.1 layout (final.def sha256 59cc26d9): PASS, 862 KLayout rules with the extra rules, 0 markers, 8,563 s; density rules not run"
grade_baseline,55d551d,signoff timing,-0.068,,-0.738,0,,,,"the release 1.1 layout (final.def 59cc26d9) with the 6.25 ns constraints: slack FAIL, setup -0.068 ns on s_axis_tvalid to the input line count (3 endpoints), capture hold -0.738 ns on scan_en (19 endpoints); every other class passes (runs/speed_grade_baseline.rst)"
power_1_1_grade,bf3f20b,power,,,,,,,,"make power-runs on the release 1.1 layout at 6.25 ns: dense 59.35 mW, typical frame 65.16 mW, BIST March window 108.84 mW (peak); check-current at 1.25 times the peak 75.71% FAIL (VSS Metal1 rail beside pair 0), check-taps 24.51 mA peak pin"
grade_r1,60d5374,signoff timing,0.331,0.000,0.063,0,0,,,"trial: input line count gated, flow on sign-off's cell Liberty with 0.15 ns setup margin, capture in the repairs, chains returning west; slack PASS 72 of 72; clk_cfg registers 0.307 ns before the clk_core mean at slow"
grade_r2,ce9b583,signoff timing,0.243,0.000,0.058,0,0,,,"trial: clk_cfg gate on a feed of two buffers; slack PASS 72 of 72, clk_cfg -0.105 ns slow, worst gated branch +0.106 ns, block skew 0.336 ns; final.def e8f41a15"
grid_fingers_18,ce9b583,power ir,,,,,,,,"experiment on the grade_r2 layout with the TopMetal1 fingers widened from 12 to 18 um in the DEF: BIST March 108.41 mW, check-current 70.54% FAIL (VSS Metal1 rail beside pair 0); not adopted: TopMetal1 would reach about 69% of its 70% global density limit (TM1.d) and the target is still missed"
lockstep_stall_mutant_1_2,befaf17,lockstep check,,,,,,,,"check-lockstep against release 1.1's RTL on the 1.2 RTL with the stall counter gated on the stall itself: LOCKSTEP FAIL 9 of 12 runs; the committed RTL passes all 12"
power_1_2,ce9b583,power ir,,,,,,,,"make power-runs on the release 1.2 layout (final.def e8f41a15) at 6.25 ns: dense 57.60 mW, typical frame 63.65 mW, BIST March window 108.35 mW (peak, macros 76.22 mW); drop at the peak VDD 0.782%, VSS 0.949%; check-current-peak 66.65%, check-taps-peak 24.59 mA a pin, 112.9 mA a rail; at the dense run 34.12% and 13.13 mA"
hold_1_2,6ab2a25,hold report,,,,,,,,"make hold-report on the release 1.2 layout (final.def e8f41a15): 316 hold cells, 9 on SRAM inputs, 65 on scan links, 110 between gated branches, 1 on scan_en for capture (runs/hold_1_2_tables.rst)"
ci_1_2,735a74a,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 695 s"
signoff_record_1_2,735a74a,signoff record,0.243,0.000,0.058,0,0,1321670,61328,"signoff run --record on the release 1.2 layout (final.def e8f41a15): SIGNOFF PASS, 29 checks; runs/signoff.csv rewritten with period_ns 6.25, power_mw 57.604, setup +0.243 ns, hold +0.058 ns, synth_cells 48,155"
release_1_2,077ffb0,signoff release,0.243,0.000,0.058,0,0,1321667,61328,"make signoff --release from a clean checkout beside the lock: SIGNOFF PASS, 30 checks with lock (bench included) and record; final.def identical to grade_r2 (sha256 e8f41a15); own checks all pass: scan, reset X, current density 34.12% dense and 66.65% at the BIST March peak, supply pins 13.13 and 24.59 mA, floorplan, abstract, hand-off models within 2.8 ps and harness within 5.7 ps, lockstep 12 of 12; 3,396 s"
ci_1_2b,17c2386,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 475 s"
ci_1_2c,6d8e273,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 413 s"
drc_extra_1_2,6d8e273,drc extra,,,,,0,,,"make drc-extra on the release 1.2 layout, rebuilt from committed files with an empty build folder (final.def sha256 e8f41a15, final.gds ce46adf6): PASS, 862 KLayout rules with the extra rules, 0 markers, 8,200 s; density rules not run"
ci_1_2d,0aaaabc,ci,,,,,,,,".ci/run from a clean clone of the v1.2 tag with an empty HOME: pass in 472 s"
eco_try1,a7b8a13,eco signoff,-0.500,,,,,,,"ECO stage with load-centred placement and one repair on global routes to 0.10 ns; sign-off slack -0.500 ns at slow (bist_done of strip 4 to bist_result[13], 14 ends), electrical 367 fF on a start cell's output; frozen failed on 600 except names of fill that match no change; equiv, rtl, crossings, placement, antenna pass"
eco_try2,a7b8a13,eco signoff,-0.273,,,,,,,"buffers beside start cells for their new loads, repair to 0.15 ns: slack -0.273 ns (group[1] to bist_result[8], 11 ends); electrical and frozen pass"
eco_try3,2ac07e3,eco signoff,-0.914,,,,,,,"placement from rounds over all neighbours, two repair rounds on global routes: their estimate read +0.62 ns, sign-off -0.914 ns (group_start[0] to strip 7, 19 ends)"
eco_try4,2ac07e3,eco signoff,-0.379,,,,,,,"one repair round on routed wires with nominal extraction: -0.379 ns (strip_idle of strip 6 to state[0], 4 ends)"
eco_try5,2ac07e3,eco signoff,-0.067,,,,,,,"routed rounds on wires extracted at each corner's capacitance, area weighed lightly: -0.067 ns (1 end)"
eco_try6,2ac07e3,eco signoff,0.077,,0.046,,,,,"global rounds aim at 1.0 ns: every sign-off check run passes (slack, frozen, equiv, rtl, clocks, electrical, routing); setup +0.077 ns on strip_idle of strip 6 to state[1]"
eco_fresh,d8ba53a,signoff slack,0.386,,0.028,0,,,61843,"make eco-fresh: the whole flow on the patched synthesis (48,144 cells); the frozen scripts stopped at global route with one gcell one track over on Metal3 in strip 0's coder at 4 and 8 threads; with eco/fresh/flow.patch (60% of Metal3 for the global route) it routed; sign-off slack, electrical and clocks pass"
signoff_record_1_3,a4b942d,signoff record,0.077,0.000,0.046,0,0,1325600,61647,"signoff run signoff/masthead_enc_eco.toml --record on the ECO'd layout: SIGNOFF PASS, 30 checks, frozen passes with cells_added 672, cells_removed 353, cells_resized 0, cells_moved 0, nets_rerouted 1623; 14 figures written to runs/signoff.csv"
ci_1_3a,337287b,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 621 s, the ECO's bench and schedule runs on the patched RTL and its synthesis among it"
release_1_3,337287b,signoff release,0.077,0.000,0.046,0,0,1325600,61647,"make signoff --release from a clean checkout beside the lock, empty build folder: frozen database e8f41a15 and ECO'd layout 36c20b1a rebuilt byte for byte; SIGNOFF PASS, 31 checks with lock, frozen (cells_added 672, removed 353, moved 0, nets_rerouted 1623) and record; own checks pass (scan 16 chains 787 to 790, schedule on the ECO'd netlist and its mutants, reset X, windows, power dense 57.71 typical 63.76 groups 46.04 to 46.27 mW, worst density 49.55% group 2, worst pin 14.46 mA typical, drop 0.606/0.670% at 1.25 times, abstract, hand-off within 2.8 ps and harness 5.7 ps, lockstep 12 of 12) but check-floorplan, which stopped on the routed DEF's wires and passed on the frozen placement (25,832); 77 min"
ci_1_3b,822dd0d,ci,,,,,,,,".ci/run from a clean clone of the v1.3 tag with an empty HOME: pass in 580 s"
ci_1_3c,fa17daa,ci,,,,,,,,".ci/run from a clean clone with an empty HOME after the tidy commit: pass in 569 s"
handover_1_3_1,07770eb,bench,,,,,,,,"bist_handover (a start held during a BIST, a frame's first beat in the released cycle) in the simulator: fails on release 1.2's RTL (BIST enable of macro 0 rose with 6 of the frame's 32768 beats taken) and on release 1.3's, passes on the patched RTL; the mutant drain_held_across_release fails it and fires drained_input_is_empty"
eco_r1,6411b80,signoff slack,0.098,,0.045,0,,,,"make eco-layout with the new drain test (final.def b8a3a187): the drain path gone; stage's routed slack +0.115 ns so no routed round ran; sign-off worst strip 5 read_word_q[15] to u_bist.bist_fail[0] through four new cells of drive 1"
eco_r2,c6af1f0,signoff slack,0.232,,0.045,0,,,,"routed rounds until the stage reads +0.165 ns (target plus 65 ps of recorded optimism): one round, stage +0.195 ns; sign-off worst is release 1.2's merger path from strip 6, all start cells; final.def 17c3937d"
eco_fresh_1_3_1,c6af1f0,signoff slack,0.216,,0.049,0,,,61413,"make eco-fresh on the patched synthesis with eco/fresh/flow.patch (60% of Metal3 for the global route): slack, electrical and clocks pass"
floorplan_eco_1_3_1,de6d299,check,,,,,,1325920,61666,"make check-floorplan on the routed ECO'd DEF 17c3937d: 25842 passed, 54.89% utilization; a copy with eco_bist_1 moved into strip 2's tile buffer halo fails: FAIL 1 cells lie in macro keep-outs"
signoff_record_1_3_1,bc38b1f,signoff record,0.232,0.000,0.045,0,0,1325920,61666,"signoff run signoff/masthead_enc_eco.toml --record on final.def 17c3937d: SIGNOFF PASS, 30 checks, frozen passes with cells_added 673, cells_removed 335, cells_resized 0, cells_moved 0, nets_rerouted 1563; bench runs 49 s together"
drc_extra_1_3_1,c6af1f0,drc extra,,,,,0,,,"make eco-drc-extra on the ECO'd layout (final.def 17c3937d, final.gds 4d4a6670, equal to the release run's but for time stamps): 862 rules, 0 markers, 7,668 s; density rules left to the chip after its fill"
release_1_3_1a,4aaaabc,signoff release,0.232,0.000,0.045,0,0,1325920,61666,"make signoff --release from a clean checkout: SIGNOFF PASS; then make power-window failed on the committed windows of release 1.3 (the bench patch had changed that simulator's frames), stopped"
release_1_3_1b,b9de0ab,signoff release,0.232,0.000,0.045,0,0,1325920,61666,"make signoff --release from a clean checkout with the windows from the run's figures: sign-off record failed (8 figures are not in runs/signoff.csv); every project check it reached passed, power-window on the RTL and the ECO'd netlist among them; stopped in the power runs"
signoff_record_1_3_1b,b9de0ab,signoff record,0.232,0.000,0.045,0,0,1325920,61666,"signoff run signoff/masthead_enc_eco.toml --record on final.def 17c3937d with the bench that prints the power windows: SIGNOFF PASS, 30 checks; the eight window figures written to runs/signoff.csv"
ci_1_3_1,a8cf4cd,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 655 s beside the release run, the schedule and hand-over runs on the patched RTL and its synthesis among it"
release_1_3_1,a8cf4cd,signoff release,0.232,0.000,0.045,0,0,1325920,61666,"make signoff --release from a clean checkout beside the lock, empty build folder: frozen database e8f41a15 and ECO'd layout 17c3937d rebuilt byte for byte; SIGNOFF PASS, 31 checks, frozen passes with cells_added 673, cells_removed 335, cells_resized 0, cells_moved 0, nets_rerouted 1563; every project check passes, the floorplan check on the ECO'd DEF among them; 82 min"
ci_1_3_1b,9866833,ci,,,,,,,,".ci/run from a clean clone with an empty HOME after the v1.3.1 tag and the peak table's tidy commit: pass in 571 s"
spin_a,853c878,signoff slack,0.568,0.000,0.055,0,,1333421,61755,"trial on 853c878 with an uncommitted call of the reset bypass repair; release 1.4 RTL, flow of release 1.3.1 with the reset bypass repair called, 4 threads: electrical fails (test_mode nets at size 1, 4.10 ns at slow); floorplan check 55.05%, over the 55% ceiling with no spare cells"
spin_c,f4530d7,signoff slack,0.454,0.000,0.065,0,,1332597,62302,"tree slew bound 0.12 ns and one clk_cfg feed buffer: clk_cfg 0.228 ns early, three gated branches over the fast bound; 55.03%; taken back"
spin_b,351c305,signoff slack,0.549,0.000,0.036,0,,1316830,59927,"tie cells shared within 30 um (2,124 to 482), repair_design -case_ports: electrical still fails (35 pins at slow); 54.69% without spares; 24 gated branches of tap 1 over the fast bound"
spin_d,9af570e,finish,,,,0,,1323500,59879,"37 spare groups (8,392 um2): 54.83% with them, 54.65% without; not timed"
spin_e,cec5823,signoff slack,,,,0,,1322090,60331,"repairs with test_mode free: electrical fails (28 pins, the timing repair sized test_mode's buffer back down); 54.80%; two gated branches +0.061 ns at fast"
spin_f,ce0cea8,signoff slack,0.555,0.000,0.029,0,,1331149,61065,"test_mode repair after each timing repair: slack and electrical pass; 55.00% with 33 spare groups, on the ceiling; skew on purpose in the gated trees (clock stage 8,400 um2 larger)"
spin_g,ce0cea8,route,,,,19,,,,"trial on ce0cea8 with -max_skew 0: trees of 146 to 152 ps skew per tap; global route one track short on Metal2 in strip 0's coder"
spin_h,debc247,signoff slack,0.365,0.000,0.042,0,,1322757,60197,"-useful_skew 0, synthesis buffers removed before placement: slack, electrical and clocks pass; 54.82% with 33 spare groups"
spin_i,ec3a77d,signoff slack,0.156,0.000,0.022,0,,1325648,60349,"31 spare groups: slack, electrical and clocks pass; clk_cfg 0.152 ns early at slow, over its bound; pins moved against release 1.2's LEF"
spin_j,3ce44c9,finish,,,,0,,,,"trial on 3ce44c9 with the least-move feed sizing of b5bc66a; release 1.2's pins from a table: LEF equal to release 1.2's but for antenna figures; clk_cfg only within its bound with the weakest feed size; harness 9.9 ps at slow"
spin_k,3ce44c9,route,,,,19,,,,"trial on 3ce44c9 with b5bc66a's feed; three clk_cfg feed buffers: global route one track short on Metal2 in strip 2's coder"
spin_k2,3ce44c9,route,,,,19,,,,"trial on 3ce44c9 with b5bc66a's feed; Metal2 at 40% and Metal3 at 55% of their tracks: one track short on Metal3 in strip 2's coder"
spin_k3,285097a,signoff slack,0.562,0.000,0.060,0,,1322451,60148,"Metal2 at 40% and Metal3 at 60%: slack and electrical pass, every gated branch and clk_cfg within bound with no routed move; harness 9.6 ps at slow; 54.81% with 31 spare groups; final.def 59efe18c"
signoff_record_1_4,aff0092,signoff record,0.562,0.000,0.060,0,0,1322451,60148,"signoff run signoff/masthead_enc.toml --record on final.def 59efe18c (the layout of commit 285097a): SIGNOFF PASS, 29 checks; 22 figures written to runs/signoff.csv, the eight BIST window bounds among them; synthesis 48,366 cells, dense power 58.473 mW"
ci_1_4a,1170bf1,ci,,,,,,,,".ci/run from a clean clone with an empty HOME beside the release run: pass in 499 s, the seven BIST runs on the synthesis, the scan simulation with both reset tests and no macro enable, and equivalence of the placed netlist among it"
release_1_4,1170bf1,signoff release,0.562,0.000,0.060,0,0,1322451,60148,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout beside the locked limits and bench, empty build folder: final.def 59efe18c byte for byte, SIGNOFF PASS with 30 checks, every project check passed (scan, BIST runs and mutants on final.v, reset-x, power windows and runs, peak current and pins, floorplan 34,039 passed, abstract, hand-off timing, lockstep); typical frame 64.620 mW, BIST groups at most 47.041 mW, worst density 60.45% (group 2), worst pin 14.537 mA, drop VDD 0.586% VSS 0.667% at 1.25x the typical frame; 40 min"
drc_extra_1_4,1170bf1,drc extra,,,,,0,,,"make drc-extra THREADS=8 on the release run's own final.def 59efe18c and final.gds 13a26d2c (build folder holding the release run's synthesis and layout, every stage digest equal): PASS, 862 KLayout rules with the extra rules, 0 markers, 2,920 s; density rules not run"
grade_1_4,1170bf1,hold and speed grade report,0.562,,0.060,,,,,"make hold-report THREADS=8 and make speed-grade-report THREADS=4 on the build of release_1_4 (final.def 59efe18c, parasitics of that sign-off run): 247 hold cells in 10 classes; 935,250 endpoint checks over four modes and three corners, 0 failing; SRAM lead 1.18 to 1.58 ns slow, 0.50 to 0.65 ns fast; SRAM inputs +2.201 ns setup, +0.240 ns hold; read data +1.297 ns setup, +1.058 ns hold (runs/hold_1_4_tables.rst, runs/speed_grade_1_4_tables.rst)"
ci_1_4b,444a072,ci,,,,,,,,".ci/run from a clean clone of the v1.4 tag with an empty HOME, alone on the machine: pass in 351 s; sign-off bench 31 s"
release_1_4_lost,7f256f3,signoff release,,,,,,,,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout: lost when the machine shut down, after final.def 59efe18c was rebuilt byte for byte and sign-off had passed its checks up to routing; repeated as release_1_4"
drc_extra_1_4_lost,285097a,drc extra,,,,,,,,"make drc-extra THREADS=8 from a working checkout on final.def 59efe18c, the layout of commit 285097a: lost when the machine shut down, no result; repeated as drc_extra_1_4"
eco_try2,0836ee4,signoff partial,0.562,0.00,0.060,,0,,,"signoff run signoff/masthead_enc_eco.toml --only frozen,goals,slack,electrical,clocks,routing,antenna,equiv,rtl,structure,crossings on the first ECO'd layout with the fanout-aware terms: every check passed, nets_rerouted 28, cells added, removed, moved and resized 0 (eco_try1 before it failed electrical on two term nets taken at 9 and 10 loads)"
signoff_record_1_4_1,1ac112c,signoff record,0.562,0.00,0.060,,0,1322451,60148,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--record in the working checkout of 1ac112c (the bench's wrap and BIST_DONE reads, 46cd1f5, and the lockstep, b52d9ec, then uncommitted; the sign-off bench ran 88c9167's bench patch): release 1.4 rebuilt (final.def 59efe18c), ECO'd final.def 47632508, SIGNOFF PASS with 30 checks, 22 figures written to runs/signoff.csv, every project check passed, 2,896 s"
release_1_4_1a,fcf0d7b,signoff release,0.562,0.00,0.060,,0,1322451,60148,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout with an empty build folder: final.def 59efe18c and ECO'd final.def 47632508 rebuilt byte for byte, SIGNOFF PASS with 31 checks, every project check passed but make eco-masks and eco-masks-bad (no GDS build/flow/final.gds: make signoff did not build release 1.4's GDS); repeated as release_1_4_1 after fa7d442"
drc_extra_1_4_1,1ac112c,drc extra,,,,,0,,,"make eco-drc-extra THREADS=8 on the ECO'd final.def 47632508 and its GDS (4c41d125, equal to the release run's but for the merge's time stamps): PASS, 862 KLayout rules with the extra rules, 0 markers, 3,236 s; density rules not run"
ci_1_4_1a,fcf0d7b,ci,,,,,,,,".ci/run from a clean clone with an empty HOME, beside the first release run: pass in 461 s; the ECO's bench under its configuration 31 s"
release_1_4_1,fa7d442,signoff release,0.562,0.00,0.060,,0,1322451,60148,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout beside the lock with an empty build folder: final.def 59efe18c and ECO'd final.def 47632508 rebuilt byte for byte, SIGNOFF PASS with 31 checks (lock, frozen and record among them), every project check passed, nets_rerouted 28, new paths at least +1.640 ns setup and +0.333 ns hold, 2,762 s"
ci_1_4_1b,98fc2f4,ci,,,,,,,,".ci/run from a clean clone of the v1.4.1 tag with an empty HOME, alone on the machine: pass in 421 s; sign-off bench 41 s (43 s of runs) on release 1.4's RTL, the ECO's bench under its configuration 36 s"
ci_1_4_1c,f832419,ci,,,,,,,,".ci/run from a clean clone of the head after the tidy commit c22a785 with an empty HOME, alone on the machine: pass in 503 s; floorplan check 34,039 passed"
arcs_141,77313ee,signoff slack,-4.264,,0.060,,,,,"signoff run signoff/masthead_enc_eco.toml --only slack on the ECO'd layout (final.def 47632508) with sta_preset_clear_arcs_enabled set in func and bist: 5,616 setup endpoints and 70 of 91 outputs miss at slow, the worst -3.414 ns into registers cleared by the core reset and -4.264 ns from the cfg reset to s_axil_rdata; runs/busy_and_reset_paths_1_4_1.rst"
trial_1_5a,77313ee,clock tree,-1.175,-95.694,0.071,19,,,,"make finish THREADS=8 in a scratch clone on the release 1.5 RTL with eco/release_1_5/resets.sdc in func and bist: the core reset net buffered as a chain (27 buffers in series), strip 0's state memory A_BIST_MEN -1.175 ns after the tree, 4,056 buffers inserted in placement, 19 global route overflows; stopped"
next_1_5a,,bench,,,,,,,,"make next-bist-mutants THREADS=4: the 12 simulations on the release 1.5 RTL pass (dense and status_busy 16 s), all 11 mutants caught"
ci_1_5a,78833e2,ci,,,,,,,,".ci/run from a clean clone with an empty HOME: pass in 406 s; the release 1.5 copy is not part of CI"
ci_1_5b,3c63a37,ci,,,,,,,,".ci/run from a clean clone with an empty HOME after the shared copy recipe: pass in 404 s"
trial_1_5b,df234df,signoff slack,0.152,0.00,0.041,0,,,,"make finish THREADS=8 with each synchronized reset net built as a tree by the clock tree builder in placement (flow/reset_tree.tcl), first in a scratch clone of 77313ee with df234df's flow and constraints, then in the working checkout of df234df: final.def d1983bb7 both times; core reset 12,039 loads, 2,506 buffers, 8 levels; route 0 markers; signoff run --only slack,electrical: both pass, setup +0.152 ns (core reset to m_axis_tdata[31], slow), +0.215 ns into strip 5's scanner clock gate, hold +0.041 ns"
trial_1_5c,df234df,signoff slack,0.037,,-0.041,0,,,,"trial_1_5b with the reset tree built to a slew of 0.25 ns (-max_slew) in a scratch clone: 1,759 buffers, 5 levels, the fall at the farthest clears 0.1 ns later than trial_1_5b behind long wires from buf_4 cells; sign-off slack fails hold by 0.041 ns; not taken"
check_1_5a,df234df,signoff,,,,0,0,1347500,,"signoff run --only exceptions,constrained,sdc,clocks,crossings,structure,placement,routing,antenna on final.def d1983bb7: all 9 pass; 17 exceptions, 45,964 excepted endpoints; note that the false path of constraints/resets.sdc line 43 lies inside one clock and needs the project's proof (doc/verification.rst, Reset exceptions)"
bist_1_5a,df234df,bench,,,,,,,,"make bist-runs THREADS=4 on the patched copy (build/src): all 12 simulations pass, dense with status_busy 21 s"
lockstep_1_5a,3f32880,lockstep,,,,,,,,"make check-lockstep THREADS=4 against release 1.4's RTL: 12 of 12 pass (102 s), BUSY raised against release 1.4's 0 on 9 reads of dense+status_busy; LOCKSTEP_EXACT=1 fails 12 of 12; all 8 lockstep mutants fail (busy_without_written_start 9 of 12)"
signoff_record_1_5,53e6d29,signoff record,0.152,0.00,0.041,0,0,1347464,61754,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--record in the working checkout of 3f32880 with design.json of 53e6d29's parent: final.def d1983bb7, SIGNOFF PASS with 29 checks, figures written to runs/signoff.csv (53e6d29); project checks: scan, bench runs on the final netlist, mutants (20 of 20), reset-x, power runs and peaks, lockstep (12 of 12) and the abstract pass; check-floorplan fails (utilization 55.36% over the 55% ceiling), the slow timing model stops on AXI4-Lite arcs with falling tables only, so check-handoff-timing fails; superseded"
trial_1_5d,f722194,flow,0.000,0.00,0.071,0,,,,"scratch clone: synthesis without the reset clears timed (48,436 cells, -1.05 ns, against 49,837 and -5.78 ns); check-floorplan utilization 55.39%"
trial_1_5e,f722194,flow,,,,0,,,,"trial_1_5d with sg13g2_buf_1 and buf_2 allowed in the reset trees: the builder still took sg13g2_buf_4 for 2,140 leaves; utilization 55.38%"
trial_1_5f,f722194,flow,,,,0,,,,"trial_1_5e with -max_sink_slew 0.3: the same layout"
trial_1_5g,f722194,signoff slack,0.127,0.00,0.077,0,,,,"trial_1_5e with the trees built to a slew of 0.15 ns (-max_slew): 1,788 buffers, 1,513 of them sg13g2_buf_4 leaves; utilization 55.13%; sign-off slack and electrical pass"
trial_1_5h,f722194,signoff slack,0.063,0.00,0.036,0,,,,"trial_1_5g with every leaf that drives clears alone set to sg13g2_buf_2 and kept dont_touch: utilization 54.84%, setup +0.063 ns (core reset to u_axil_regs.s_axil_rdata[7]), under the grade's +0.10 ns"
trial_1_5i,77d470e,signoff slack,0.123,0.00,0.060,0,,,,"trial_1_5h with the leaves left to the timing repair (1,362 end as sg13g2_buf_1, 48 as sg13g2_buf_4): utilization 54.81%, floorplan check passes (34,043 items), setup +0.123 ns (core reset to m_axis_tuser[0]), +0.135 ns into a scanner clock gate, hold +0.060 ns; final.def f3b2723f; taken"
signoff_record_1_5b,77d470e,signoff record,0.123,0.00,0.060,0,0,,60890,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--record on trial_1_5i's layout (final.def f3b2723f): sign-off rtl fails (524 registers of strip 1's coder in the final netlist reported unequal to the RTL, equiv passes); stopped after the sign-off run"
equiv_1_5i,77d470e,equivalence,,,,,,,,"the equivalence checker (make equiv's script, run by hand) on the placed netlist of trial_1_5i's layout against the patched RTL, no hints: equal (exit 0)"
trial_1_5j,05be921,signoff slack,0.022,0.00,0.082,0,,,61658,"the clears timed in synthesis again (49,837 cells), the rest as trial_1_5i: make finish THREADS=8, final.def cec9d698; utilization 54.97%, floorplan check passes; sign-off rtl, equiv, slack and electrical pass: setup +0.153 ns inside the block (core reset to strip 5's scanner clock gate), +0.022 ns from the core reset to m_axis_tdata[12], hold +0.082 ns; one gated branch of strip 7's coder 0.133 ns off its tap (bound 0.125 ns, final_clock_tree.rpt); taken"
signoff_record_1_5c,3ecbb33,signoff record,0.022,0.00,0.082,0,0,1329600,61658,"signoff run signoff/masthead_enc.toml --record in the working checkout of 3ecbb33 on final.def cec9d698 (make finish THREADS=8): SIGNOFF PASS with 29 checks, figures written to runs/signoff.csv (23dc7ef); setup +0.022 ns (core reset to m_axis_tdata[12]), hold +0.082 ns, dense 58.4 mW, IR drop VDD 0.417% VSS 0.504%"
ci_1_5c,f2bbb59,ci,,,,,,,,".ci/run from a clean clone with an empty HOME (make ci: model, sign-off lock (not applicable outside the lock's folder), design, bench, coverage and mutants, the flow through placement, the bench's 12 simulations on the synthesized netlist, equivalence, floorplan, scan and reset checks, early sign-off): pass in 533 s, beside the release run"
release_1_5,f2bbb59,signoff release,0.022,0.00,0.082,0,0,1329600,61658,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout beside the lock with an empty build folder: final.def cec9d698 rebuilt byte for byte, SIGNOFF PASS with 30 checks (lock and record among them); every project check passed but check-handoff-timing (harness 11.2 ps at slow against 10 ps); 2,836 s"
handoff_1_5a,3f32880,handoff,,,,,,,,"hand-off models in signoff_record_1_5 on final.def d1983bb7: the slow model's converter stopped (an arc with no rising table, from the cfg reset's clears into the AXI4-Lite outputs, whose exception the model writer drops), so check-handoff-timing failed"
handoff_1_5b,f722194,handoff,,,,,,,,"models written with the clear arcs off: they build, but check-handoff-timing fails, the routed design reading s_axis_tready's fall under a core reset up to 2.05 ns later than the model at slow; not taken"
handoff_1_5c,a1e8cd1,handoff,,,,,,,,"models with the core reset's paths and the cfg reset's tree cut: arcs agree within 5.4 ps; the chip harness, without the clear arcs around the netlist, differed by up to 2,054 ps, then with them up to 11.1 ps at slow (limit 10 ps)"
handoff_1_5d,80f1e63,handoff,,,,,,,,"on final.def cec9d698 the harness stopped, the cfg reset's multiplexer standing behind a repair buffer; found through buffers, the harness differs by up to 11.2 ps at slow, 7.7 at typical, 5.3 at fast"
ci_1_5d,7c52f11,ci,,,,,,,,".ci/run from a clean clone of the head after the tidy commit with an empty HOME: pass in 547 s"
handoff_1_5_1b,07d7d27,handoff,,,,,,,,"make check-handoff-timing on release 1.5's views of final.def cec9d698 (the miss reproduced): the chip harness differs by up to 11.2 ps at slow (24 output stream captures and the launch of s_axil_awaddr[2]), 7.7 at typical, 5.3 at fast; models and routed design within 8.4 ps an arc"
harness_1_5_1a,07d7d27,handoff,,,,,,,,"the slow harness's failing paths pin by pin in both views: the model's late arc 6.96 ps above the timer's latest arrival at m_axis_tdata[3]; the netlist view gives the block's port nets no wire delay (1.3 ps at clk_core, 1.5 to 1.6 ps at the output)"
model_arcs_1_5_1a,07d7d27,handoff,,,,,,,,"the model writer against the timer in the model's session at slow: delay arcs unchanged by derates and output loads; early output and hold arcs equal the timer; late output arcs 0.6 to 9.8 ps above it (5.7 to 9.8 ps through the core reset's clears), setup arcs up to about 10 ps above"
handoff_1_5_1a,72fef0b,handoff,,,,,,,,"models with the late output and setup arcs set to the timer's figures: moves up to 9.8 / 11.7 ps at slow; make check-handoff-timing passes, harness within 3.9 ps at slow, 3.6 at typical, 3.3 at fast, models and routed design within 3.4 ps an arc"
model_late_arcs_bad_1_5_1,72fef0b,handoff,,,,,,,,"flow/model_late_arcs.py on three bad inputs (a hold figure 1 ps off, no kept reset inputs, a late figure 30 ps off): each fails"
release_1_5_1,1289412,signoff release,0.022,0.00,0.082,0,0,1329600,61658,"make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout beside the lock: final.def cec9d698 byte for byte, SIGNOFF PASS with 30 checks (record 24 of 24 equal to signoff_record_1_5c), every project check passed; harness 3.9 / 3.6 / 3.3 ps, models within 3.4 ps an arc; 4,809 s"
ci_1_5_1a,deffb8a,ci,,,,,,,,".ci/run from a clean clone with an empty HOME, beside the release run: pass in 875 s"
ci_1_5_1b,325c542,ci,,,,,,,,".ci/run from a clean clone of the tag v1.5.1 with an empty HOME, alone on the machine: pass in 811 s"
tidy_1_5_1a,e1d7483,handoff,,,,,,,,"the three models, their register port figures and model figures made again after the tidy: byte for byte those of release_1_5_1; flow/model_late_arcs.py gives the same three FAIL lines on the bad inputs of model_late_arcs_bad_1_5_1"
signoff_main_1_5_1a,07d7d27,signoff,,,,,,,,"make signoff THREADS=8 HANDOFF_THREADS=4 in the project build folder to reproduce the miss: final.def cec9d698 byte for byte, views built, sign-off passed every check up to routing; stopped by hand in drc once the cause was known, since the release run would repeat it; its layout and views served handoff_1_5_1b, harness_1_5_1a and model_arcs_1_5_1a"
ci_1_5_1c,b10e8c4,ci,,,,,,,,".ci/run from a clean clone of the head after the tidy with an empty HOME, alone on the machine: pass in 649 s"
