# Fill, checks and final views

source flow/settings.tcl
source flow/spare_reach.tcl
set ::clock_tree_built 1
load_corners $build_dir/10_eco.odb

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers
set_lef_cut_resistance

# Fill the rows
# Plain fill cells only, because IHP's decap cells break rule M1.b. They go
# in after the ECO, which needs the free sites.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Check the spare reach of the final placement
check_spare_reach finish

# Count what the last route and the antenna check leave
# Fill changes no wiring, so the last detailed route's report stands.
set route_report $report_dir/10_eco_route_drc.rpt
if {![file exists $route_report]} {
    set route_report $report_dir/9_detail_route_drc.rpt
}
set drc_count [count_route_violations $route_report]
set antenna_count [check_antennas]
puts "finish: $drc_count router violations, $antenna_count antenna violations"

# Write the final database, sign-off DEF, netlists and parasitics
save_checkpoint 11_finish
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach spef_corner [session_corners] {
    read_corner_parasitics $spef_corner $build_dir/final.spef
}

# Report the final layout
# The reports keep the names of the routed stage, which the run records
# and their readers use.
foreach scene $repair_corners {
    report_checks -path_delay max -scene $scene -group_path_count 200 -endpoint_path_count 1 \
        -format end > $report_dir/9_detail_route_endpoints_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 200 -endpoint_path_count 1 \
        -format end > $report_dir/9_detail_route_endpoints_hold_$scene.rpt
}
report_checks -path_delay max -scene slow_1p08V_125C -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/9_detail_route_worst_setup.rpt
report_checks -path_delay min -scene fast_1p32V_m40C -format full_clock_expanded \
    > $report_dir/9_detail_route_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -digits 3
report_design_area
report_stage 9_detail_route

set summary [open $report_dir/9_detail_route.summary a]
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_count"
close $summary
