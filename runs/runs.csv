date,level,run,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,commit
2026-12-25,laurel_corr,corr_clock_tree_distance,7_clock_tree (before repair),0.372,0.000,-0.469,,,,680c198 dirty
2026-12-25,laurel_corr,corr_clock_tree_no_distance,7_clock_tree (before repair),0.496,0.000,-0.477,,,,680c198 dirty
2026-12-25,laurel_corr,corr_route_pin_blockage,9_detail_route,1.329,0.000,0.050,0,483,800595,680c198 dirty
2026-12-25,laurel_corr,corr_route_pin_strip,9_detail_route,1.307,0.000,0.037,0,0,798283,680c198 dirty
2026-12-25,laurel_corr,corr_signoff_layout,signoff partial,1.315,0.000,0.032,0,0,798283,680c198 dirty
2026-12-25,laurel_corr,corr_route_rtl_update,9_detail_route,1.026,0.000,0.034,0,0,865594,427eaf9 dirty
2026-12-25,laurel_corr,corr_route_flow_update,9_detail_route,1.027,0.000,0.056,0,0,866160,427eaf9 dirty
2026-12-25,laurel_hrx,hrx_route_memory_hold_before,9_detail_route,0.307,0.000,-0.053,1,0,275014,427eaf9 dirty
2026-12-25,laurel_hrx,hrx_route_memory_hold_after,9_detail_route,0.005,0.000,0.033,0,0,288439,427eaf9 dirty
2026-12-25,laurel_corr,corr_signoff_whole,signoff whole (FAIL: gatesim mutants record),1.071,0.000,0.083,0,0,867174,0d500e6
2026-12-25,laurel_corr,corr_tie_split,9_detail_route,1.053,0.000,0.032,0,0,863032,8ec3b9a dirty
2026-12-25,laurel_hrx,hrx_lockup_tie_split,9_detail_route,0.517,0.000,0.057,2,0,275087,8ec3b9a dirty
2026-12-25,laurel_corr,corr_signoff_fix,signoff partial (7 checks PASS),1.047,0.000,0.039,0,0,863030,8ec3b9a dirty
2026-12-25,laurel_hrx,hrx_signoff_fix,signoff partial (7 checks PASS),0.472,0.000,0.099,2,0,275090,8ec3b9a dirty
2026-12-25,laurel_corr,rc_fit_layer_table,8_global_route (estimate again with flow/layer_rc.tcl),1.01,,0.06,,,,8ec3b9a dirty
2026-12-25,laurel_hrx,rc_fit_layer_table,8_global_route (estimate again with flow/layer_rc.tcl),0.12,,0.02,,,,8ec3b9a dirty
2026-12-25,laurel_corr,corr_signoff_pass,signoff whole (PASS),1.049,0.000,0.044,0,0,859381,2d306c5
2026-12-25,laurel_hrx,hrx_signoff_pass,signoff whole (PASS),0.413,0.000,0.053,0,0,272320,58700a4
2026-12-25,laurel_corr,corr_gating_15_gates,9_detail_route,1.132,0.000,0.027,0,0,859381,2c05948
2026-12-25,laurel_corr,corr_gating_64_gates,9_detail_route,1.131,0.000,0.016,0,0,789132,c34dde2
2026-12-25,laurel_corr,lanes3_15_gates,9_detail_route,1.315,0.000,0.023,0,0,,becc72e dirty
2026-12-25,laurel_corr,lanes3_58_gates_hold60,9_detail_route,1.092,0.000,0.035,0,0,640670,b95df35
2026-12-25,laurel_hrx,lanes3_58_gates_hold60,9_detail_route,0.641,0.000,0.064,0,0,274782,b95df35
2026-12-25,laurel_corr,clean_make_signoff_1,signoff whole (FAIL: record),1.058,0.000,0.056,0,0,640670,da76a62
2026-12-25,laurel_hrx,clean_make_signoff_1,signoff whole (FAIL: levels record),0.437,0.000,0.098,0,0,274782,da76a62
2026-12-25,laurel_corr,clean_make_signoff_2,signoff whole (PASS),1.058,0.000,0.056,0,0,640670,0451930
2026-12-25,laurel_hrx,clean_make_signoff_2,signoff whole (PASS),0.437,0.000,0.098,0,0,274782,0451930
2026-12-25,laurel_corr,final_tests,signoff --only bench coverage mutants gatesim (PASS),,,,,,,6c06e14
2026-12-25,laurel_hrx,final_tests,signoff --only bench coverage mutants gatesim (PASS),,,,,,,6c06e14
2026-12-25,laurel_corr,split_stages,11_finish (10_eco passed through),1.092,0.000,0.035,0,0,640670,913d840
2026-12-25,laurel_hrx,split_stages,11_finish (10_eco passed through),0.641,0.000,0.064,0,0,274782,913d840
2026-12-25,laurel_corr,eco_demo_before,9_detail_route (7.3 ns clock and 0.15 ns hold uncertainty),-0.246,-4.639,-0.047,,0,640670,913d840
2026-12-25,laurel_corr,eco_demo_after,10_eco (7.3 ns clock and 0.15 ns hold uncertainty),0.009,0.000,0.022,,0,650109,913d840
2026-12-25,laurel_corr,frozen_outline_straps,11_finish (four-lane layer table),1.203,0.000,0.035,0,0,642515,9019c30
2026-12-25,laurel_hrx,frozen_outline_straps_slices,11_finish (four-lane layer table),0.756,0.000,0.066,0,0,282119,9019c30
2026-12-25,laurel_corr,layer_fit_1,9_detail_route (table fitted on the frozen outline),1.149,0.000,0.045,0,0,,3f06ceb
2026-12-25,laurel_hrx,layer_fit_1,9_detail_route (table fitted on the frozen outline),0.756,0.000,0.066,0,0,,3f06ceb
2026-12-25,laurel_corr,layer_fit_2,11_finish (table fitted again),1.212,0.000,0.048,0,0,641367,282d50b
2026-12-25,laurel_hrx,layer_fit_2,11_finish (table fitted again),0.369,0.000,0.044,0,0,283747,282d50b
2026-12-25,laurel_corr,long_net_double_spacing,11_finish (not kept),1.065,0.000,0.018,0,0,,3f06ceb dirty
2026-12-25,laurel_hrx,long_net_double_spacing,11_finish (not kept),0.045,0.000,0.038,0,0,,3f06ceb dirty
2026-12-25,laurel_corr,long_net_double_cuts,11_finish (not kept; no double cut placed),1.159,0.000,0.033,0,0,,3f06ceb dirty
2026-12-25,laurel_hrx,long_net_double_cuts,11_finish (not kept; no double cut placed),0.946,0.000,0.044,0,0,,3f06ceb dirty
2026-12-25,laurel_hrx,bench_time,signoff --only lock design bench coverage mutants (PASS),,,,,,,3b0a53c
2026-12-25,laurel_corr,bench_time,signoff --only lock design bench coverage mutants (PASS),,,,,,,3b0a53c
2026-12-25,laurel_hrx,ci_fresh_clone,make ci with both levels' bench coverage and mutants (PASS),,,,,,,4acbece
2026-12-25,laurel_corr,ci_fresh_clone,make ci with both levels' bench coverage and mutants (PASS),,,,,,,4acbece
2026-12-25,laurel_hrx,ci_final_checks,signoff --only lock design bench coverage mutants (PASS),,,,,,,644c625
2026-12-25,laurel_corr,ci_final_checks,signoff --only lock design bench coverage mutants (PASS),,,,,,,644c625
2026-12-25,laurel_corr,release_1_0,final (SIGNOFF PASS with the release bars),1.123,0.000,0.063,0,0,641367,836550e
2026-12-25,laurel_hrx,release_1_0,final (SIGNOFF PASS with the release bars),0.344,0.000,0.056,0,0,288813,836550e
2026-12-25,laurel_corr,driver_slew_0p5,11_finish (not kept; slew limit 0.5 ns in the clock tree repair),1.051,0.000,0.059,0,0,,7edec98 dirty
2026-12-25,laurel_hrx,driver_slew_0p5,11_finish (not kept; slew limit 0.5 ns in the clock tree repair),0.973,0.000,0.057,0,0,,7edec98 dirty
2026-12-25,laurel_corr,driver_slew_0p8,11_finish (not kept; slew limit 0.8 ns in the clock tree repair),1.165,0.000,0.052,0,0,,7edec98 dirty
2026-12-25,laurel_hrx,driver_slew_0p8,11_finish (not kept; slew limit 0.8 ns in the clock tree repair),0.610,0.000,0.057,0,0,,7edec98 dirty
2026-12-25,laurel_hrx,ci_fresh_clone,make ci at 12 mutant jobs (PASS in 772 s),,,,,,,1904606
2026-12-25,laurel_corr,corner_capacitance,9_detail_route (each corner's capacitance and long nets at placement and after the tree; global route 0.960 ns),1.033,0.000,0.021,0,,,265a227 dirty
2026-12-25,laurel_hrx,corner_capacitance,9_detail_route (as above; global route 0.052 ns; 236 endpoints over 0.3 ns on the flow's extraction),0.163,0.000,0.045,0,,,265a227 dirty
2026-12-25,laurel_corr,clock_fit,9_detail_route (clock nets fitted apart and the table fitted again; global route 0.908 ns),1.037,0.000,0.069,0,,,265a227 dirty
2026-12-25,laurel_hrx,clock_fit,9_detail_route (as above; global route 0.075 ns; 351 endpoints over 0.3 ns),0.396,0.000,0.029,0,,,265a227 dirty
2026-12-25,laurel_corr,long_nets_global_route,9_detail_route (long nets also held on the global routes; global route 0.920 ns; 3 endpoints over 0.3 ns),1.046,0.000,0.070,0,,643335,069ec17
2026-12-25,laurel_hrx,long_nets_global_route,9_detail_route (as above; global route 0.045 ns; 75 endpoints over 0.3 ns),0.251,0.000,0.050,0,,292677,069ec17
2026-12-25,laurel_corr,long_net_slew_0p35,9_detail_route (not kept; 0.35 ns target; 7 endpoints over 0.3 ns),1.082,0.000,0.068,0,,,069ec17 dirty
2026-12-25,laurel_hrx,long_net_slew_0p35,9_detail_route (not kept; 0.35 ns target; global route -0.034 ns; 153 endpoints over 0.3 ns),0.030,0.000,0.077,0,,,069ec17 dirty
2026-12-25,laurel_hrx,ci_fresh_clone,make ci at 12 mutant jobs (PASS in about 800 s),,,,,,,98c3b48
2026-12-25,laurel_corr,release_1_1_first,sign-off (FAIL on record alone: power 2.6% under 1.0's figure),1.108,0.000,0.078,0,0,643335,98c3b48
2026-12-25,laurel_hrx,release_1_1_first,sign-off (FAIL on record and levels: wire length 2.2% under 1.0's figure),0.356,0.000,0.049,0,0,292677,98c3b48
2026-12-25,laurel_corr,release_1_1,sign-off (SIGNOFF PASS with the release bars; fresh clone),1.108,0.000,0.078,0,0,643335,07039f5
2026-12-25,laurel_hrx,release_1_1,sign-off (SIGNOFF PASS with the release bars; fresh clone),0.356,0.000,0.049,0,0,292677,07039f5
2026-12-25,laurel_hrx_eco1,eco1_layout,10_eco of ECO 1 (flow extraction; 128 cells added),0.252,0.000,0.050,0,0,294120,78bd267
2026-12-25,laurel_hrx_eco1,eco1_trial_signoff,sign-off without the function group (22 passed; power and IR need the bench),0.358,0.000,0.049,0,0,294120,78bd267
2026-12-25,laurel_hrx_eco1,eco1_signoff,sign-off (SIGNOFF PASS; figures recorded),0.358,0.000,0.049,0,0,294120,e5d4a2a
2026-12-25,laurel_hrx_eco1,eco1_checks,project checks on the ECO top (10 of 10 pass; flat setup 0.358 hold 0.049),0.358,0.000,0.049,,,,e5d4a2a
2026-12-25,laurel_hrx,ci_fresh_clone_eco1,make ci at 12 mutant jobs with ECO 1's bench (PASS in 823 s),,,,,,,537d253
2026-12-25,laurel_corr,release_1_2,sign-off (SIGNOFF PASS with the release bars; fresh clone),1.108,0.000,0.078,0,0,643335,71c428c
2026-12-25,laurel_hrx,release_1_2,sign-off of the base top (SIGNOFF PASS with the release bars; fresh clone),0.356,0.000,0.049,0,0,292677,71c428c
2026-12-25,laurel_hrx_eco1,release_1_2,sign-off of the ECO top (SIGNOFF PASS with the release bars; fresh clone; 128 cells added),0.358,0.000,0.049,0,0,294120,71c428c
2026-12-26,laurel_hrx_eco1,extra_rules_drc_1_2,DRC with the kit's extra rules on the ECO top (drc PASS 3 of 3 in 14567 s; 0 markers from 292 extra rules),,,,,0,,71c428c
2026-12-26,laurel_corr,base_1_3,sign-off (SIGNOFF PASS; release 1.2's function from the RTL; power 11.174 mW),1.108,0.000,0.078,0,0,643335,fe3495f
2026-12-26,laurel_hrx,base_1_3,sign-off (SIGNOFF PASS; release 1.2's function from the RTL; power 56.374 mW),0.192,0.000,0.076,0,0,292396,fe3495f
2026-12-26,laurel_corr,release_1_3,sign-off (SIGNOFF PASS with the release bars; fresh clone; power 8.579 mW),1.177,0.000,0.057,0,0,644794,a0d1021
2026-12-26,laurel_hrx,release_1_3,sign-off (SIGNOFF PASS with the release bars; fresh clone; power 43.275 mW; summed 43.416 mW),0.330,0.000,0.091,0,0,289362,a0d1021
2026-12-26,laurel_corr,mutants_trackers,mutant check with the trackers case (28 of 30 and 20 of 20 caught; survivor 95 caught by test=trackers),,,,,,,b056ae7
2026-12-26,laurel_hrx,mutants_trackers,mutant check with the trackers case (26 of 30 and 16 of 20 caught; survivor 109 caught by test=trackers),,,,,,,b056ae7
2026-12-26,laurel_corr,base_1_4,sign-off (SIGNOFF PASS; 25 spare clusters; power 9.416 mW),1.351,0.000,0.056,0,0,652826,b687f5a
2026-12-26,laurel_hrx,base_1_4,sign-off (all checks pass but levels after the partition's record miss; 24 spare clusters; power 47.078 mW; summed 47.218 mW),0.327,0.000,0.039,0,0,302158,b687f5a
2026-12-26,laurel_hrx,eco2,sign-off of ECO 2 (SIGNOFF PASS; 12 spare cells used; 0 cells added or moved; 82 nets rerouted; power 47.080 mW),0.327,0.000,0.039,0,0,302158,4ee815d
2026-12-26,laurel_corr,release_1_4,sign-off (SIGNOFF PASS with the release bars; fresh clone; power 9.416 mW),1.351,0.000,0.056,0,0,652826,99337eb
2026-12-26,laurel_hrx,release_1_4,sign-off of the base (SIGNOFF PASS with the release bars; fresh clone; power 47.078 mW),0.327,0.000,0.039,0,0,302158,99337eb
2026-12-26,laurel_hrx,release_1_4_eco2,sign-off of ECO 2 (SIGNOFF PASS with the release bars; 82 nets rerouted; power 47.080 mW; summed 47.219 mW),0.327,0.000,0.039,0,0,302158,99337eb
2026-12-26,laurel_corr,ties_base,11_finish (flow before tie sharing; byte-equal to release 1.4),1.285,0.000,0.053,,0,652827,f3be150
2026-12-26,laurel_corr,ties_shared,sign-off --only slack electrical placement antenna macros grid routing (PASS; 601 ties),1.389,0.000,0.060,,0,650471,1df6c31
2026-12-26,laurel_hrx,ties_base,11_finish (flow before tie sharing),0.202,0.000,0.043,,0,295705,f3be150
2026-12-26,laurel_hrx,ties_shared_base_synthesis,11_finish (base's synthesis and partition views; 687 ties),0.243,0.000,0.041,,0,290725,1df6c31
2026-12-26,laurel_hrx,ties_shared,sign-off --only slack electrical placement antenna macros grid (PASS; 690 ties),0.326,0.000,0.045,,0,290406,1df6c31
2026-12-26,laurel_corr,spare_reach_base,sign-off --only slack (PASS; 25 spare clusters; 2 registers beyond 350 um in the final layout),1.389,0.000,0.060,,0,650471,18a5d04
2026-12-26,laurel_corr,spare_reach,sign-off --only slack (PASS; 26 spare clusters; farthest register 324.8 um),1.339,0.000,0.072,,0,652065,c557662
2026-12-26,laurel_hrx,spare_reach_base,sign-off --only slack (PASS; 23 spare clusters; 23 registers beyond 350 um in the final layout),0.326,0.000,0.045,,0,290406,18a5d04
2026-12-26,laurel_hrx,spare_reach_base_synthesis,sign-off --only slack (PASS; base's synthesis and partition views; 24 spare clusters; farthest register 326.2 um),0.355,0.000,0.049,,0,291345,c557662
2026-12-26,laurel_hrx,spare_reach,sign-off --only slack (PASS; 26 spare clusters; farthest register 325.3 um),0.334,0.000,0.022,,0,292207,c557662
2026-12-26,laurel_corr,respin_1_5_route,9_detail_route (make route gds; die 1156.80 x 1160.46 um),1.045,0.000,0.078,0,0,595455,86555c3
2026-12-26,laurel_hrx,respin_1_5_route,9_detail_route (make route gds; die 4937.28 x 2483.46 um),0.192,0.000,0.054,0,0,291587,86555c3
2026-12-26,laurel_corr,respin_1_5_signoff,signoff whole --record (PASS 29),1.143,0.000,0.070,0,0,595455,86555c3
2026-12-26,laurel_hrx,respin_1_5_signoff,signoff whole --record (FAIL: gatesim on a width assertion and levels; gatesim PASS after d5d01c7),0.306,0.000,0.055,0,0,291587,86555c3
2026-12-26,laurel_corr,release_1_5,signoff whole --release (PASS 30),1.143,0.000,0.070,0,0,595455,8c2536c
2026-12-26,laurel_hrx,release_1_5,signoff whole --release (PASS 31),0.306,0.000,0.055,0,0,291587,8c2536c
2026-12-27,laurel_corr,release_1_5_1_first,signoff whole --release (PASS 30),1.143,0.000,0.070,0,0,595455,cdd1ceb
2026-12-27,laurel_hrx,release_1_5_1_first,signoff whole --release (FAIL: gatesim from random seed 1 on stored_kept at the first edge),0.219,0.000,0.032,0,0,289362,cdd1ceb
2026-12-27,laurel_corr,release_1_5_1,signoff whole --release (PASS 30),1.143,0.000,0.070,0,0,595455,2044dc7
2026-12-27,laurel_hrx,release_1_5_1,signoff whole --release (FAIL: record only; excepted_endpoints 1366 against release 1.5's 1428),0.219,0.000,0.032,0,0,289362,2044dc7
2026-12-27,laurel_hrx,release_1_5_1_record,signoff whole --record on the clean build (PASS 30; record written),0.219,0.000,0.032,0,0,289362,2044dc7
2026-12-27,laurel_corr,release_1_5_1_signoff,signoff whole --release (PASS 30),1.143,0.000,0.070,0,0,595455,ed99dd7
2026-12-27,laurel_hrx,release_1_5_1_signoff,signoff whole --release (PASS 31),0.219,0.000,0.032,0,0,289362,ed99dd7
2026-12-27,laurel_hrx,extra_rules_1_5_1,signoff --only drc with the extra rules (PASS; no marker),,,,,0,,2044dc7
2026-12-27,laurel_hrx,extra_rules_1_5,signoff --only drc with the extra rules (PASS; no marker),,,,,0,,8c2536c
