# ECO 2 checks and final views

source flow/settings.tcl
set ::clock_tree_built 1
set ::loaded_corners $repair_corners
define_corners {*}$repair_corners
read_physical_views
read_def $build_dir/eco2_routed.def
foreach scene $repair_corners {
    read_timing_views $scene $scene
}
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_memory_hold_margin
source $rc_script
set_lef_cut_resistance

set report_dir $build_dir/reports
file mkdir $report_dir

# Check the placement, the wiring and the antennas
check_placement
set open_nets [check_wiring]
set antenna_count [check_antennas -report_file $report_dir/eco2_antenna.rpt]
puts "eco2_finish: $open_nets wiring faults, $antenna_count antenna violations"

# Write the final database, sign-off DEF, netlists and parasitics
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach spef_corner [session_corners] {
    read_corner_parasitics $spef_corner $build_dir/final.spef
}

# Report the ECO's timing
foreach scene $repair_corners {
    report_checks -path_delay max -scene $scene -group_path_count 200 -endpoint_path_count 1 \
        -format end > $report_dir/eco2_endpoints_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 200 -endpoint_path_count 1 \
        -format end > $report_dir/eco2_endpoints_hold_$scene.rpt
}
report_checks -path_delay max -scene slow_1p08V_125C -format full_clock_expanded \
    -fields {slew cap fanout} -through [get_nets eco2_*] > $report_dir/eco2_worst_setup.rpt
report_checks -path_delay min -scene fast_1p32V_m40C -format full_clock_expanded \
    -through [get_nets eco2_*] > $report_dir/eco2_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage eco2
