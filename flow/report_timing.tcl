# Placed timing report for one mode at one corner

source flow/settings.tcl
set mode $::env(MODE)
set checkpoint $::env(CHECKPOINT)
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/[file rootname [file tail $checkpoint]]_${mode}_$corner

read_db $checkpoint
read_timing_views $corner
read_sdc constraints/${level}_$mode.sdc
source $rc_script
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
check_setup -verbose > $report.check_setup.rpt

# Summary figures
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
}
set summary [open $report.summary w]
puts $summary [format "level %s mode %s corner %s checkpoint %s" $level $mode $corner [file tail $checkpoint]]
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_ns %.3f" $hold_wns]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
puts $summary "placed_cells $cells"
close $summary
puts "report_timing: [read [open $report.summary]]"
