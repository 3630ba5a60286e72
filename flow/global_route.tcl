# Global route, antenna repair and routed timing

source flow/settings.tcl
set ::clock_tree_built 1
load_corners $build_dir/7_clock_tree.odb

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl

# Protect the partition pins
# The partition abstract has no antenna values, so a diode goes beside each
# partition input and beside each gate that a partition output drives; the
# router's antenna check cannot see across the partition edge.
if {[llength $partitions]} {
    set diode_master [$db findMaster sg13g2_antennanp]
    set diodes 0
    proc add_diode {net x y} {
        global block diode_master diodes
        set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $partitions} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "INPUT"} {
                set box [$iterm getBBox]
                add_diode $net [$box xMin] [expr {[$box yMin] - 2000}]
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock]} continue
                    set box [$gate getBBox]
                    add_diode $net [$box xMax] [$box yMin]
                }
            }
        }
    }
    puts "global_route: $diodes antenna diodes at partition pins"
    global_connect

    # Split the nets that a diode takes over the fanout limit
    # A diode's pin counts as a load, so a net that the repairs left at 8
    # loads reaches 9 with it, and no later stage repairs fanout alone.
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement
}

# Route
set guide_file $build_dir/8_global_route.guide
global_route -guide_file $guide_file -congestion_report_file $report_dir/8_global_route_congestion.rpt \
    -congestion_iterations 100 -verbose

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $report_dir/8_global_route_antenna.rpt

# Judge timing on the global routes
estimate_global_routes 8_global_route_estimate
report_stage 8_global_route_routed

# Size the long nets on their global routes, and repair where a corner misses
# The routes give some long nets more wire than the placement did, and the
# repair after the tree resizes drivers for area, so the long nets are held
# to their slew target again here.
set setup_miss [expr {min([worst_slack -max -scene slow_1p08V_125C], [worst_slack -max -scene fast_1p32V_m40C]) < 0.0}]
set hold_miss [expr {min([worst_slack -min -scene slow_1p08V_125C], [worst_slack -min -scene fast_1p32V_m40C]) < 0.0}]
global_route -start_incremental
size_long_nets
if {$setup_miss} {
    repair_timing -setup -setup_margin 0.02
}
if {$hold_miss} {
    repair_timing -hold -hold_margin 0.02
}
detailed_placement
global_route -end_incremental -guide_file $guide_file
estimate_global_routes 8_global_route_estimate
global_connect

# Worst endpoints for the stage correlation
foreach scene $repair_corners {
    report_checks -path_delay max -scene $scene -group_path_count 200 -endpoint_path_count 1 \
        -format end > $report_dir/8_global_route_endpoints_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 200 -endpoint_path_count 1 \
        -format end > $report_dir/8_global_route_endpoints_hold_$scene.rpt
}
report_checks -path_delay max -scene slow_1p08V_125C -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/8_global_route_worst_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_stage 8_global_route

save_checkpoint 8_global_route
