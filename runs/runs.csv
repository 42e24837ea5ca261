run,date,commit,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
synth_lanes4,2026-12-25,a1afb22,synthesis,4,92530,39277.5,-310.2,-94799,,,,"ideal clocks, LVT RVT, hold not timed"
synth_lanes3,2026-12-25,a1afb22,synthesis,3,85988,38168.6,-290.8,-29476,,,,"ideal clocks, LVT RVT, hold not timed, nearest 85000"
synth_lanes2,2026-12-25,a1afb22,synthesis,2,74650,36596.6,-104.2,-5220,,,,"ideal clocks, LVT RVT, hold not timed"
synth_lanes4_slvt,2026-12-25,a1afb22,synthesis,4,90837,39090.4,-151.3,-36707,,,,"ideal clocks, LVT RVT SLVT (8.7% SLVT), hold not timed"
place_trial_lanes4,2026-12-25,a1afb22,placement,4,93239,13722,-19.0,-49.3,,154,,"uncommitted-RTL trial at four lanes, ideal clocks, global route estimate"
synth_lanes3_final,2026-12-25,f2055e5,synthesis,3,85352,38107.2,-232.4,,,,,"counter change included, ideal clocks, LVT RVT"
place_lanes3,2026-12-25,f2055e5,placement,3,85352,12491,-1.6,-2.0,,177,,"three-lane trial netlist in the resized outline, ideal clocks, early sign-off passes"
signoff_routed,2026-12-25,115e863,sign-off,3,85334,14890,13.0,0.0,4.8,3,0,"routed and signed off in both modes at both corners; setup at func SS, hold at func FF; IR drop 3.54% open; 13 router spacing markers at back-to-back macros outside sign-off's routing check"
grt_platform_reserve_lanes3,2026-12-25,a9a3dc4,global route,3,,,,,,208,,"platform reserve 0.25 on M2-M7 on the final clock-tree database; 238 over on M6"
route_lanes3,2026-12-25,a9a3dc4,route,3,95422,14890.2,1.9,0.0,4.5,3,13,"flow figures on extracted parasitics; M6 without reserve; schedule met within 2.5 ps; the 13 markers are back-to-back macro obstructions"
route_spacing_trial_lanes3,2026-12-25,a9a3dc4,route,3,,,3.3,0.0,7.4,1,0,"back-to-back macros 0.072 um apart in a copy of the floorplan script"
route_flip_trial_lanes3,2026-12-25,a9a3dc4,route,3,,,3.0,0.0,6.4,1,0,"line buffers also flipped in y; line-buffer offset -32.3 ps misses the schedule"
signoff_first_lanes3,2026-12-25,a9a3dc4,sign-off,3,95462,14894.0,12.3,,-107.9,3,0,"scan hold between scan clocks and scan_en slew failed; ir 3.54%; structure, crossings, record"
route_grid_lanes3,2026-12-25,deadfc0,route,3,,,10.7,0.0,7.8,6,13,"M5 straps at 5.4 um, M7 to M9 at 10.8 um; drop estimate 1.54% VDD, 1.47% VSS; flow figures on extracted parasitics"
route_gap_lanes3,2026-12-25,49eb0a6,route,3,,,6.2,0.0,6.4,6,0,"back-to-back macros 0.072 um apart, router report clean; drop estimate 1.56% VDD, 1.48% VSS"
signoff_grid_lanes3,2026-12-25,49eb0a6,sign-off,3,85334,14896.7,14.6,,2.7,6,0,"whole run, both modes at both corners; static drop 1.38% VDD, 1.24% VSS; stale pending rows for ir and record failed, throughput goal open; figures in runs/signoff.csv"
scan_shift_routed,2026-12-25,85dd173,scan shift,3,,,,,,,,"final netlist, 16 of 16 chains and 19697 flops shift, four-state simulator, 9 s"
early_routed,2026-12-25,85dd173,early sign-off,3,,,,,,,,"routed DEF: lock, taps, constrained, exceptions and sdc pass in both modes, 4 min"
signoff_clean_clone,2026-12-25,21e9484,sign-off,3,85334,14896.7,14.6,,2.7,6,0,"make signoff from a fresh clone: SIGNOFF OPEN, 28 pass, throughput goal open, record 17 of 17; gate, own checks and scan shift pass; single-job equivalence stopped"
equiv_routed,2026-12-25,98bc10a,equivalence,3,,,,,,,,"routed netlist proved equal to the RTL through the synthesized one, 47 s; self-test found the planted gate change in 56 s"
signoff_open,2026-12-25,a361b58,sign-off,3,85334,14896.7,14.6,,2.7,6,0,"whole run in the working tree, locked copies compared: SIGNOFF OPEN, 29 pass, throughput goal open, record 17 of 17, 24 min"
ci_clean_clone,2026-12-25,596f5a7,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME: passes in 16 min 15 s, flow through routing, routed gate, early sign-off, scan shift and equivalence of the final netlist"
eco_routed,2026-12-25,44c971a,ECO,3,,,6.2,0.0,10.1,,0,"routed database, four scenes (func and scan at SS and FF) on the flow's extraction; 6 hold buffers and 5 resized cells, 22 nets routed again, router report clean, 26 s; figures are the flow's"
signoff_eco_slack,2026-12-25,44c971a,sign-off,3,,,14.6,,9.5,,,"checks slack and electrical on the layout after the ECO: hold +9.5 ps at FF in both modes (was +2.7), setup +14.6 ps at SS unchanged"
signoff_eco_layout,2026-12-25,44c971a,sign-off,3,85334,14897,,,,,0,"layout, power and constraint checks on the layout after the ECO, 19 pass, 23 min; die_area_um2 64791, power 166.45 mW"
timing_paths_eco,2026-12-25,364cfae,timing paths,3,,,7.5,,10.1,,,"make timing-paths on the layout after the ECO, flow's extraction, one corner a session; scheduled groups with and without offsets in runs/timing_paths.rst"
own_checks_eco,2026-12-25,364cfae,own checks,3,,,,,,,,"make own-checks on the layout after the ECO: hold buffers 2.02%, SLVT 0%, clk_core insertion 346.9/212.3 ps, skew 20.5/21.5 ps, offsets -55.0/-32.8 and -58.2/-45.7 ps"
signoff_eco_pass,2026-12-25,5c93959,sign-off,3,85334,14897.2,14.6,,9.5,,0,"whole run after the ECO in a worktree of the commit (lock not applicable there), recorded with --record: SIGNOFF PASS, 29 pass, drop 1.38% VDD 1.24% VSS, power 166.4 mW, mutants 27/30 and 19/20, 28 min"
ci_clean_clone_views,2026-12-25,f7eb796,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME failed after 15 min 39 s: make views ran before the GDS step had written the KLayout technology file; every check before it passed"
ci_clean_clone_eco,2026-12-25,f7044d5,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes in 16 min 54 s: flow through the ECO, routed gate, early sign-off, scan shift, equivalence, views with read-back and the rebuilt check"
signoff_clean_clone_eco,2026-12-25,f7044d5,sign-off,3,85334,14897.2,14.6,,9.5,,0,"make signoff from a fresh clone with an empty HOME: SIGNOFF PASS, 30 pass (lock not applicable in the clone), record 17 of 17; routed gate, own checks, scan shift and routed equivalence pass; 37 min"
release_1.0,2026-12-25,f426f5a,release,3,85334,14897.2,14.6,,9.5,,0,"signoff --release in the working tree on the layout and views of the clean clone of f7044d5, locked copies compared: SIGNOFF PASS, 31 pass, nothing pending, mutants by the main bench 27/30 and 19/20; 23 min"
eco_mute_logic,2026-12-26,ff05d1d,functional ECO,3,,,,,,,0,"make eco-logic on release 1.0's final database: 3 registers and 124 gates in filler sites, 149 fillers out and 136 back, 267 nets routed again, 0 router violations, 6 s"
eco_mute_repair,2026-12-26,ff05d1d,functional ECO,3,,,6.2,0,10.1,,0,"make eco-repair: 38 buffers and 1 resize on ECO cells, 74 nets routed again, flow extraction setup +6.2 ps SS, hold +10.1 ps FF, no slew or capacitance violator, 33 s"
eco_mute_equiv,2026-12-26,a75270b,equivalence,3,,,,,,,,"make eco-equiv: patched RTL equal to its synthesis (68 s) and the ECO's routed netlist equal to that synthesis register by register (3 s)"
signoff_eco_first,2026-12-26,01244a9,sign-off,3,85852,14912,14.6,,9.5,,0,"whole sign-off of the ECO configuration: SIGNOFF FAIL on electrical alone, 135 pins over the 0.32 ns slew at SS behind repair buffers moved to their loads; 30 checks passed; 28 min"
signoff_eco_electrical,2026-12-26,ff05d1d,sign-off,3,,,14.6,,9.5,,,"--only electrical,slack after keeping the repair buffers in place: 13 of 13 and 36 of 36"
signoff_clean_clone_1.1,2026-12-26,ff05d1d,sign-off,3,85852,14911.9,14.6,,9.5,,0,"make signoff ECO_SIGNOFF_FLAGS=--record from a fresh clone: release 1.0 SIGNOFF PASS (30 pass), routed gate, own checks, scan shift and routed equivalence pass; then the ECO's configuration SIGNOFF PASS (30 pass, lock not applicable in the clone, figures recorded), frozen held with 165 cells added and 333 nets rerouted, routed gate, own checks, scan shift (19,700 flops) and routed equivalence pass; 81 min; both layouts bit-identical to the working tree's"
release_1.1,2026-12-26,8200ff3,release,3,85852,14911.9,14.6,,9.5,,0,"signoff --release of the ECO's configuration in the working tree on the layout and views of the clean clone of ff05d1d, locked limits and release 1.0's RTL compared: SIGNOFF PASS orizaba_vmf_eco, 32 pass, nothing pending, frozen held, record 17 of 17, mutants by the main bench 27/30 and 19/20; 25 min"
ci_clean_clone_1.1,2026-12-26,b1b2a64,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes in 25 min 45 s: release 1.0's steps as before, then the patched model's tests, the ECO's function checks, the mute run failing on 1.0 and passing on 1.1, the ECO through incremental routing and final, its routed gate, equivalence, scan shift (19,700 flops) and early sign-off"
constraints_period_variable,2026-12-26,87d54a3,rebuild,3,,,,,,,,"clk_core period and what follows from it taken from one variable in the block and boundary constraints: synthesis, release 1.0's and 1.1's routed layouts and netlists and their committed views rebuild bit-identical (same checksums as before the change)"
grade_budgets,2026-12-26,bc796d4,analysis,3,,,,,,,,"make grade-path-classes on release 1.1's routed layout under the release's and the grade's constraints: eight clk_core classes miss at 769 ps, worst PIP scaler -72.1 ps, blender -72.0 ps, overlay -65.5 ps, AXI R -52.9 ps (specification section 13.2)"
grade_place_769,2026-12-26,bc796d4,placement,3,86372,38325.1,-71.5,-435.4,,194,,"synthesis of release 1.1's RTL at 769 ps (12 s), floorplan and placement 56 s, SLVT loaded: 4,857 cells swapped (5.1%), 18 failing endpoints with ideal clocks, worst main zoom; 194 gcell edges over the adjusted capacity, all with free tracks"
grade_cts,2026-12-26,bc796d4,clock tree,3,,,8.3,,5.3,,,"schedule met at once (-61.7/-37.8 and -58.4/-47.1 ps); repair from -296.0 ps on 85 endpoints: 13,427 resized of which 9,741 Vt swaps, 2,361 hold buffers, 70 more in the scan session; estimated parasitics"
grade_routed,2026-12-26,bc796d4,final,3,96825,15123.2,16.5,0,10.0,2,0,"routed ECO stage: 40 hold buffers on 94 nets for 43 scan inputs under 10 ps; own checks pass (insertion 350.5/214.7 ps, skew 18.6/17.0 ps, offsets within 3.9 ps, hold buffers 2.04%, SLVT 7.11%); scan shift 16 chains; equivalence to release 1.1's RTL proved; standard-cell leakage at TT 95.2 uW against 26.5 uW"
grade_views,2026-12-26,bc796d4,views,3,,,,,,,,"make grade-views and grade-views-check: abstract equal to release 1.1's but for the SLVT implant layers, model port slack within 30 ps below to 15 ps above the block's; AXI inputs +27.8 ps"
grade_signoff_timing,2026-12-26,bc796d4,sign-off,3,,,24.2,,8.8,,,"--only slack,electrical,clocks: 36 of 36, 13 of 13, 22 of 22 (clocks 20 min)"
grade_signoff,2026-12-26,bc796d4,sign-off,3,86354,15123,24.2,,8.8,,0,"whole sign-off of the grade's configuration in the working tree: SIGNOFF FAIL, 29 passed, failed power and ir (the workload runs clk_pix at 1.5213 ns and clk_ring at 4.5182 ns, since the locked bench scales every clock) and record (no rows yet); mutants 27/30 and 19/20, coverage 100/100, gatesim 24/24, frozen held; 24 min"
grade_ir_estimate,2026-12-26,f6134f0,drop estimate,3,,,,,,,,"make grade-ir-estimate with the grade sign-off's instance power and the grade's macro power: 185.0 mW, VDD 1.58%, VSS 1.42% against 2.5%; fails as it should at a limit of 1.5%"
ci_clean_clone_1.2,2026-12-26,fbf8d41,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes in 26 min 47 s: make ci as before, with the 1.3 GHz grade beside it (bench at its clocks, flow through detailed routing, routed gate, equivalence to release 1.1's RTL, early sign-off); the grade's layout bit-identical to the working tree's"
signoff_clean_clone_1.2,2026-12-26,038e679,sign-off,3,86354,15123.2,24.2,,8.8,,0,"make signoff GRADE_SIGNOFF_FLAGS=--record from a fresh clone, 117 min: SIGNOFF PASS orizaba_vmf (30 passed), SIGNOFF PASS orizaba_vmf_eco (31 passed), SIGNOFF OPEN orizaba_vmf_1300 (28 passed, open power and ir, figures recorded); every routed gate, own checks, scan shift and routed equivalence pass for the three, and the grade's drop estimate passes (VDD 1.58%, VSS 1.42%); all three layouts bit-identical to the working tree's"
release_run_1.2,2026-12-26,038e679,release,3,86354,15123.2,24.2,,8.8,,0,"signoff --release of the grade's configuration in the working tree on the layout of the clean clone (bit-identical), lock compared: SIGNOFF FAIL orizaba_vmf_1300, 30 passed (lock, record 16 of 16, faults, mutants by the main bench, coverage, frozen, slack, clocks, drc, lvs and the rest), failed power and ir alone, as signoff/pending lists; no release 1.2; 26 min"
bench_top_periods,2026-12-26,9647f58,bench,3,,,,,,,,"bench top with +pix_period_ns and +ring_period_ns: release 1.0's and 1.1's bench checks before and after, 12 runs each, logs the same line for line (363 and 380 lines) apart from the simulator's wall-time lines, figures equal (3.00 pixels per cycle, 214,759 cycles); a period of 0 or -5 fails the run"
grade_signoff_own_clocks,2026-12-26,1911165,sign-off,3,86354,15123.2,24.2,,8.8,,0,"make grade-signoff GRADE_SIGNOFF_FLAGS=--record with all twelve runs at clk_core 0.769, clk_pix 1.6835, clk_ring 5.0 ns: SIGNOFF PASS orizaba_vmf_1300, 31 passed; power 184.3 mW (clock 13.84, sequential 28.23, combinational 3.92, macros 138.34, of it leakage 2.43), drop 1.432% VDD and 1.402% VSS against 2.5% (estimate 1.58 and 1.42, +10.3% and +1.3%); 3.00 pixels per core cycle; mutants 27/30 and 19/20; coverage 100/100; gatesim 24/24; 5.6 s of simulation; 36 min"
signoff_clean_clone_1.2b,2026-12-26,1911165,sign-off,3,86354,15123.2,24.2,,8.8,,0,"make signoff from a fresh clone with an empty HOME, 2 h 3 min: SIGNOFF PASS orizaba_vmf (30 passed), SIGNOFF PASS orizaba_vmf_eco (31), SIGNOFF PASS orizaba_vmf_1300 (31), record compared for each; routed gate, own checks, scan shift and routed equivalence pass for the three, drop estimate passes; netlists, DEFs and views bit-identical to the working tree's, GDS apart from date records"
release_1.2,2026-12-26,d96474e,release,3,86354,15123.2,24.2,,8.8,,0,"make grade-release on the layout of signoff_clean_clone_1.2b (bit-identical), lock compared, nothing pending: SIGNOFF PASS orizaba_vmf_1300, 32 passed (lock, record 17 of 17, faults, mutants 27/30 and 19/20 by the main bench, coverage 100/100, power 184.3 mW, ir 1.43%, frozen, slack +24.2 / +8.8 ps, drc, lvs); 26 min"
ci_clean_clone_1.2b,2026-12-26,e6d8e02,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes in 26 min 15 s: make ci as before, with the 1.3 GHz grade beside it (bench at the grade's own clocks, flow through detailed routing, routed gate, equivalence to release 1.1's RTL, early sign-off); the grade's final DEF bit-identical to the working tree's"
spare_delays,2026-12-26,547daec,spare cells,3,,,,,,,,"python3 base1300/spare_delays.py on the SS Liberty: spare masters at 20 ps input slew, 2.88 fF (gates) or 11.52 fF (buffer, clock gate): NAND2x1 27.9, NOR2x1 24.7, INVx2 15.8, AOI22x1 28.0, AO22x1 42.5, XOR2x2 45.6, BUFx6f 29.6, SDFHx1 clock to QN 72.9, ICGx1 93.2 ps"
base_recover_10,2026-12-26,faa5c33,recovery,3,,,10.0,,10.45,,,"first recovery with a 10 ps reserve in the flow: SLVT 7969 to 493, LVT to RVT 9490, setup +10.0 ps and hold +10.45 ps in the flow, 352 s at 8 threads; standard-cell leakage 32.4 uW at TT"
base_signoff_first,2026-12-26,c13adce,sign-off,3,86354,15508,4.4,,9.3,,0,"make base-signoff on the first recovery to 10 ps in the flow (run base_recover_10: SLVT 7969 to 493, leakage 32.4 uW at TT): SIGNOFF FAIL orizaba_vmf_1300_base, 30 passed, goal setup_slack_func_SS_ns 4.4 ps under 10 ps on the burst-buffer write paths; own checks, scan shift with its bad case, equivalence, spare report with its bad case pass"
base_flow,2026-12-26,47397af,layout,3,100115,15508,20.0,0.0,10.45,1,0,"make base-views: the grade's flow with 102 spare islands (3570 cells, 389.6 um2, 2.51%) placed before the tree; ECO to a 20 ps setup margin; flow figures on the flow's extraction after recovery; 0 router violations; 10 min from the netlist with the recovery"
base_recover,2026-12-26,47397af,recovery,3,,,20.0,,10.45,,,"recovery with a 20 ps reserve in the flow and 45 ps on the LVT to RVT swaps of the four units' register paths (26825 cells): SLVT 7970 to 702, LVT to RVT 7799, SLVT check 6 of 1408, no swap undone for hold, 359 s at 8 threads; SLVT table 560/136/4/2 in 10-25/25-50/50-100/100-200 ps; unit D pins under 45 ps: frame control 70 of 2433, QoS arbiter 68 of 101"
base_signoff_slack,2026-12-26,47397af,sign-off,3,,,15.5,,9.3,,,"signoff run --only slack,electrical,clocks,goals on the base: slack 36 of 36, electrical 13 of 13, clocks 22 of 22, setup +15.5 ps at SS, hold +9.3 ps at FF; goals not judged without the bench figures"
ci_clean_clone_1.3,2026-12-26,47397af,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes in 30 min 42 s while a whole make signoff ran beside it in another clone; the base's branch (bench, flow with islands and recovery, gate, equivalence, scan shift and its bad case, spare report and its bad case, early sign-off) ended after 20 min, make ci after 31 min"
base_leakage,2026-12-26,47397af,leakage,3,,,,,,,,"make base-leakage, default activity, standard cells: TT 36.5 uW (release 1.2 95.2), SS 358.0 (700.8), FF 22.6 (60.4); macros 2320.2 uW at every corner from their typical view; limit 60 uW at TT passes, and fails release 1.2 as expected"
base_checks,2026-12-26,47397af,own checks,3,,,,,,,,"make base-own-checks, base-scan-shift and base-equiv on the final layout: hold buffers 1.84% (3426), SLVT 0.70% (702 of 100115), outline unchanged, clk_core insertion 354.9/216.2 ps, skew 18.5/20.0 ps, offsets -65.7/-37.4 and -60.0/-46.6 ps; 16 chains and 19700 flops shift with 204 idle spare flops and 102 idle spare clock gates off the chains; routed netlist equivalent to release 1.1's RTL through the grade's synthesis"
signoff_clean_clone_1.3,2026-12-26,47397af,sign-off,3,86354,15507.9,15.5,,9.3,,0,"make signoff BASE_SIGNOFF_FLAGS=--record from a fresh clone with an empty HOME, exit 0 after 3 h 13 min, with a CI run beside it for the first 31 min: SIGNOFF PASS orizaba_vmf (30 passed), orizaba_vmf_eco (31), orizaba_vmf_1300 (31), orizaba_vmf_1300_base (30); gate, own checks, scan shift and equivalence pass for all four, and for the base the scan and spare bad cases fail as expected, the spare report passes and the leakage limit passes (36.5 uW at TT) and fails release 1.2; power 184.1 mW, drop 1.59% VDD 1.57% VSS; layouts, netlists and views of all four bit-identical to the working tree's"
release_1.3,2026-12-26,5d1e049,release,3,86354,15507.9,15.5,,9.3,,0,"make base-release in the working tree on the layout of signoff_clean_clone_1.3 (bit-identical), lock compared, nothing pending: SIGNOFF PASS orizaba_vmf_1300_base, 32 passed (lock, rebuilt, frozen, goals, record 17 of 17, faults, gatesim, equiv, rtl, drc, lvs, power 184.1 mW, ir 1.59%); 24 min"
ci_clean_clone_1.3b,2026-12-26,c59135b,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes in 24 min 35 s (exit 0), with make ci beside make base-ci; the base's branch (bench at the grade's clocks, flow with the islands and recovery, gate, equivalence, scan shift and its bad case, spare report and its bad case, early sign-off) ended after 16 min; the last minutes of the clean-checkout make signoff ran beside its first 15 min"
metal_function,2026-12-26,834e7cc,function,3,,,,,,,,"make metal-function (lock, design, bench, mutants, coverage of the patched RTL, 4 cores, 4 min): all 12 runs BENCH PASS including registers,qos_plane, 3.00 pixels per cycle, lines 100% (1478), branches 100% (627), mutants 29 of 30 and 20 of 20 (survivor 16, the known one); no drawn mutant on the changed lines"
metal_hand_mutants,2026-12-27,d66eaa7,function,3,,,,,,,,"make metal-hand-mutants: the 18 mutants of metal1300/mutants (12 of ARQOS, 6 of REVISION) each applied to a copy of the patched RTL and run with +test=registers,qos_plane, four at a time on one core each: 18 of 18 caught in 12.7 s; a comment-only patch added to a copy of the folder is reported missed (18 of 19, exit 2); reset_lost, loaded_always and tail_entry are first caught on an X of ARQOS"
metal_attempts,2026-12-26,ac804c6,metal ECO,3,,,,,,,,"five structures for ARQOS[2] judged at SS in the flow extraction, path from m_axi_arready / worst: AOI22 of the selects + buffer + NAND2 at the register -16.7 / -13.3 ps; pop from the AO21 + AO22 at the register -16.0 / -14.7; NAND2 of the rerouted select nets -29.5 / -26.0; hold net tapped at the register +14.1 / +5.3 (ARADDR paths lost 14 ps, +9.4 with M7); whole next value beside the queue + buffer +26.6 / +20.0, kept; M2-M4 only gave +14.8 / +7.5"
metal_logic,2026-12-26,ac804c6,metal ECO,3,100115,15507.9,,,,,,"make metal-logic on release 1.3 final database: 12 spares (islands 052 and 041), 0 cells added, 35 nets to route; worst spare reach 81.0 um for the buffer that drives the register, all others within 14 um except the OAI22 (53.9 um to the register QN)"
metal_route,2026-12-26,ac804c6,metal ECO,3,100115,15507.9,20.0,0,10.4,,0,"make metal-route and metal-final: 102647 nets held as special wiring (2025866 shapes), 35 nets routed on M2-M5 in 5 s, 0 router violations; only the 35 differ from release 1.3 (metal-route-report), masks M1-M5 and V1-V4; flow final report clk_core setup +20.0 ps SS and hold +10.4 ps FF, as release 1.3"
metal_signoff,2026-12-26,ac804c6,sign-off,3,86733,15507.9,15.5,,9.3,,0,"signoff run orizaba_vmf_1300_metal --record on the working tree, 27 min: SIGNOFF PASS, 31 passed; frozen ports, pins, pin_order, outline, base_layers, clock_tree 0 changes; cells added/removed/moved/resized 0, nets_rerouted 35; gatesim 24 of 24, equiv 19851 registers proved, LVS and DRC pass; power 184.1 mW, drop 1.59% / 1.57%; spare paths in its extraction: m_axi_arready to ARQOS[2] +33.1 ps SS, +56.8 ps FF hold; every path group as release 1.3"
metal_checks,2026-12-26,9450ab4,own checks,3,,,,,,,,"make metal-equiv (routed netlist equals the patched RTL, 55 s + 5 s), metal-scan-shift (16 chains, 19700 flops), metal-own-checks (7 pass, 4 N/A clock slew), metal-route-report and its bad case, metal-spare-report and its bad case, metal-test-gates (qos_plane passes on the 1.4 netlist, 10 s) and metal-test-gates-release (fails on 1.3 on REVISION and ARQOS, 4 s), metal-group-slack; in each release's sign-off extraction at SS the output path ARQOS[2] to m_axi_arqos[2] fell from +175.0 to +79.5 ps (QN now drives the 54 um wire to the OAI22) and its D path from +42.1 to +33.1 ps; ARQOS[3] unchanged to 0.3 ps"
ci_clean_clone_1.4,2026-12-27,9450ab4,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes (exit 0) in 34 min 38 s, beside the clean-checkout make signoff of the same commit for its whole length; make ci beside make base-ci then make metal-ci in sequence; the base rebuilt there matches release 1.3's checksums"
ci_clean_clone_1.4b,2026-12-27,0aabfef,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes (exit 0) in 38 min 59 s, again beside the clean-checkout make signoff of 9450ab4 (its release 1.0 and 1.1 sign-offs and checks); the change's function checks and 18 hand mutants beside make ci, its layout checks after make base-ci with the proof alone and the rest four at a time; no run alone was made yet"
signoff_clean_clone_1.4,2026-12-27,9450ab4,sign-off,3,86733,15507.9,15.5,,9.3,,0,"make signoff METAL_SIGNOFF_FLAGS=--record from a fresh clone with an empty HOME, exit 0 after 4 h 40 min, with two CI runs and the own checks of the working tree beside it for its first 90 min: SIGNOFF PASS orizaba_vmf (30 passed), orizaba_vmf_eco (31), orizaba_vmf_1300 (31), orizaba_vmf_1300_base (31), orizaba_vmf_1300_metal (30); routed-layout gate, own checks, scan shift and routed equivalence pass for all five; for the base the scan, spare and leakage checks with their bad cases, for the change the route and spare reports with their bad cases, the paths through the spares (+33.1 ps setup, +56.8 ps hold) and the gate-level test on both releases; the change's recorded figures equal the working tree's; DEF, netlist, SPEF and views of all five bit-identical to the working tree's, and the flow GDS equal but for its date records"
release_1.4,2026-12-27,daa67ed,release,3,86733,15507.9,15.5,,9.3,,0,"make metal-release in the working tree on the layout of signoff_clean_clone_1.4 (bit-identical), lock compared, nothing pending: SIGNOFF PASS orizaba_vmf_1300_metal, 32 passed (lock, rebuilt, frozen 0 changes in 6 classes, goals with 0 cells added/removed/moved/resized and 35 nets rerouted, record 17 of 17, faults, gatesim 24 of 24, equiv, rtl, drc, lvs, power 184.1 mW, ir 1.59%); 31 min"
ci_clean_clone_1.4c,2026-12-27,daa67ed,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME, with nothing else running, passes (exit 0) in 30 min 34 s, 34 s over the 30 min aim: make ci beside make base-ci then make metal-ci-layout and beside make metal-ci-function (bench, test on release 1.3, 18 mutants of the change in 13 s); the function branch ended first, the layout branch at about 28 min, and make ci, slowed by the two beside it, last"
fix_tests_on_release,2026-12-27,5091913,function,3,,,,,,,,"make fix-tests-on-release: core_reset_counters on release 1.4's RTL reads FRAME_COUNT 0 and PIX_COUNT 0 at offsets 8 to 18 of 0 to 20 (11 failures), and lanes2_line at two lanes breaks 4 of 4 lines in all 7 frames between groups 1,154 and 1,198 with STATUS.UNDERFLOW 1; core_reset_counters on the fixed RTL passes, switching from the count before the frame start to the new one at offset 8; make fix-lanes2 passes with no underflow in 7 frames (main video, then every plane); 17 s"
fix_queue_trials,2026-12-27,5091913,function,2,,,,,,,,"lanes2_line at two lanes on the fixed RTL with the output queue at 16 entries: lines break between groups 1,890 and 1,918 in 6 of 7 frames (release 1.4's 8 entries: 1,154 to 1,198); at 24 entries the queue pointers, which wrap at 32, give unknown pixels; at 32 entries no line breaks"
fix_bench_regress,2026-12-27,5091913,function,3,,,,,,,,"the twelve sign-off runs of release 1.4's bench on the fixed RTL at clk_core 0.769 and 0.851 ns, clk_pix 1.6835 ns, clk_ring 5.0 ns: 24 of 24 BENCH PASS; the fixed bench's twelve runs on release 1.4's RTL give the same logs line for line; xcheck-rtl and xcheck-netlist on the fixed RTL and its synthesis: 0 outputs unknown"
fix_function,2026-12-27,5091913,sign-off,3,,,,,,,,"signoff run of the fix's configuration --only lock,design,bench,mutants,coverage (-j 4), 6 min: SIGNOFF PARTIAL, 5 passed; mutants 28 of 30 and 20 of 20 with the clock-gate bench (1 proved equivalent), 26 of 30 and 19 of 20 by the main bench; survivors 0 (frame toggle kept through a pixel reset) and 16; coverage 100% lines and branches. An earlier run failed design (bench/parameters) while the bench passed LANES to the design"
fix_mutant_frame_toggle,2026-12-27,5091913,function,3,,,,,,,,"mutant 0 of the fix's draw (the frame toggle never reset) applied by hand: reset_pix in the four-state simulator fails at 3,475.8 ns on an underflow with the toggle unknown from power-up; xcheck-rtl (3,000 ns) passes on it"
latency_budget,2026-12-27,5091913,function,3,,,,,,,,"read-latency experiments on release 1.4's RTL at the release clocks with scratch tests outside the tree: every burst's first beat L cycles after its AR handshake, queueing counted: L = 321 passes and 322 fails at group 1,536 with a full-width overlay setting the pace; a single late burst at a line start passes up to 337; with the memory model's own latency setting and bursts in request order the highest passing setting is 252 to 328 by setup (queueing at line starts adds up to about 85 cycles); measured terms: compositor lead 74 cycles at a line start, 22 cycles from an unpacker read to the pixel bus, 54 cycles of unpacker reads per burst"
lanes2_synth,2026-12-27,5091913,synthesis,2,82403,37695.5,,,,,,"synthesis at LANES = 2 with the release constraints (851 ps), 4 threads: release 1.4's RTL 74,744 cells (17,784 registers), the fixed RTL 82,403 cells (19,755 registers, area 37,695.5 um2); the 32-entry queue adds 7,659 cells"
fix_flow_first,2026-12-27,5091913,layout,3,,,19.4,,9.6,,0,"make fix-final with the base's settings: ECO to the 20 ps reserve reached 19.998 ps by the repair's estimate and 19.4 ps after routing (2 endpoints in the blender below 20 ps), and the recovery refused its result at 19.67 ps; 13 min 44 s at 8 threads"
fix_signoff_first,2026-12-27,5091913,sign-off,3,,,,,,,,"make fix-signoff FIX_SIGNOFF_FLAGS=--record on the layout with the ECO at 22 ps (flow: setup +20.0 ps, hold +10.0 ps after recovery): SIGNOFF FAIL orizaba_vmf_1300_fix, 29 passed, electrical failed on one pin, _140687_/Y 0.3383 ns against 0.32 ns at SS in both modes, an INVx3 that drives five burst-buffer macros, swapped from LVT to RVT by the recovery (344.5 ps in the flow's extraction); the own checks were not run"
lanes_count_1.5,2026-12-27,9cacbff,synthesis,3,85733,38167.5,,,,,,"release 1.5's RTL synthesized with the release constraints (851 ps), LVT and RVT, 8 threads: LANES 4 93,590 cells (20,920 registers), 3 85,733 (19,719), 2 82,403 (19,755); three lanes stay nearest to 85,000"
fix_signoff_quick,2026-12-27,7cc3ef3,sign-off,3,,,18.2,,8.8,,,"signoff run --only slack,electrical,rebuilt on the layout with the recovery's slew bound (5 swaps undone for slew, flow +20.0 / +10.0 ps): 3 passed, electrical 13 of 13, slack 36 of 36, setup +18.2 ps at SS, hold +8.8 ps at FF; no output above 300 ps at SS in the flow's extraction"
fix_checks,2026-12-27,dd350e4,own checks,3,103180,15741.3,,,,,0,"own checks of release 1.5's final layout in the working tree: spare report 103 islands, 3,605 cells, 2.50%, reach 26.11 um, bad case fails; scan shift 16 of 16 chains, 19,719 flops, bad case fails (with use_spare_1.5.txt); hold buffers 2.15% (4,099); SLVT 1.22%; clk_core insertion 358.1 / 213.9 ps, skew 19.2 / 16.4 ps, offsets within 8.5 ps; xcheck 0 unknown; leakage 43.4 uW at TT; equivalence of the routed netlist to the fixed RTL proved; early sign-off PARTIAL, 5 passed; routed gate passes"
ci_clean_clone_1.5,2026-12-27,dd350e4,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME passes (exit 0) in 19 min 53 s, with a clean-checkout make signoff running beside it: make ci (release 1.0's function checks, flow, gate, scan shift, equivalence, views) beside make fix-ci (model tests, function checks at the grade's clocks, both tests failing on release 1.4 and passing on the fix, the two-lane 8K60 run, the flow with islands and recovery, gate, equivalence, scan shift and its bad case, spare report and its bad case, early sign-off); the fix's final DEF and netlist equal the working tree's"
signoff_clean_clone_1.5,2026-12-27,dd350e4,sign-off,3,88746,15741.3,18.2,,8.8,,0,"make signoff FIX_SIGNOFF_FLAGS=--record from a fresh clone with an empty HOME, exit 0 after 1 h 31 min, with CI beside it for its first 20 min: SIGNOFF PASS orizaba_vmf (30 passed) with its gate, own checks, scan shift and equivalence; SIGNOFF PASS orizaba_vmf_1300_fix (29 passed: setup +18.2 ps at SS, scan +7.20 ns, hold +8.8 ps at FF, power 183.28 mW, drop 1.35% VDD and 1.25% VSS, mutants 28 of 30 and 20 of 20, coverage 100%, gatesim 24 of 24) with its gate, own checks, scan shift and bad case, equivalence, spare report and bad case, leakage 43.4 uW, tests against release 1.4 and the two-lane run; release 1.5's DEF, netlists, SPEF and views equal the working tree's, the GDS apart from its date records"
release_1.5,2026-12-27,2d205a9,release,3,88746,15741.3,18.2,,8.8,,0,"make fix-release in the working tree on the layout of signoff_clean_clone_1.5 (bit-identical), lock compared, nothing pending: SIGNOFF PASS orizaba_vmf_1300_fix, 31 passed (lock, rebuilt, goals 6 of 6, faults 1 of 1, record 17 of 17), 24 min"
ci_clean_clone_1.5b,2026-12-27,6579df9,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME, with nothing else running, passes (exit 0) in 17 min 45 s: make ci beside make fix-ci, as in ci_clean_clone_1.5"
latency_lanes,2026-12-27,2e7f14c,function,"2,3,4",,,,,,,,"make fix-latency (fix1300/latency/sweep.py, summary in runs/latency_lanes.txt) on release 1.5's RTL at the release clocks, latency_8k test (the worst 8K60 setting of specification 3.3), memory model returning each burst at the latest cycle within L of its AR handshake, planning 22 cycles a burst: every frame whole up to L = 303 / 321 / 332 at 2 / 3 / 4 lanes, broken at 304 / 322 / 333; at 2 lanes 300 whole, 305 broken from group 1,632, 321 from group 624; a two-lane line absorbs a forced compositor stall of 31 cycles at groups 200, 1,000, 1,900 and 1,919 and breaks at 32; two-lane terms: reads every 6 cycles, 16 reads span 90, AR 4 cycles after the read, first beat read 2 cycles after it arrives, first reads 12 cycles late without a compositor wait, so 300 sustained; lines lose 9, 18, 24-27, 32-36 cycles at L = 301 to 304; 80 s on 12 cores"
ci_clean_clone_34,2026-12-27,26b214c,CI,3,,,,,,,,".ci/run in a fresh clone with an empty HOME, with nothing else running, passes (exit 0) in 15 min 19 s: make ci beside make fix-ci; make fix-latency is not part of it"
