# Flat timing of the top with its partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set tag ${mode}_$corner
puts "flat_timing: $tag"
set started [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::started} }

# Read the cells, the memories and the netlists
foreach liberty $::env(FLAT_LIBS) {
    read_liberty $liberty
}
if {$::env(FLAT_PARTITION_NETLIST) ne ""} {
    read_verilog $::env(FLAT_PARTITION_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
puts "flat_timing: [elapsed] s linked $::env(FLAT_TOP) with [llength $partitions] partitions"

# Annotate the top, then each partition copy below its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
report_parasitic_annotation -report_unannotated
puts "flat_timing: [elapsed] s annotated"

# Read the mode's constraints behind a built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
puts "flat_timing: [elapsed] s constrained"

# Write the totals
set summary [open $out_dir/$tag.summary w]
foreach {side label} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts $summary [format "%s_wns_ns %.4f" $label $worst]
    puts $summary [format "%s_tns_ns %.4f" $label $total]
    puts [format "flat_timing: %s %s WNS %.3f ns, TNS %.3f ns" $tag $label $worst $total]
}
close $summary

# Write every endpoint with its slack
set endpoints [open $out_dir/$tag.endpoints.tsv w]
foreach side {max min} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        puts $endpoints [format "%s\t%s\t%.4f" $side [get_full_name [$path_end pin]] $slack]
        incr count
    }
    puts "flat_timing: [elapsed] s $tag $count $side endpoints"
}

# Partition pins
set boundary {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[sta::is_clock $pin]} continue
        lappend boundary $pin
    }
}

# Take the slack of the worst path through the pin, not the pin's slack
# property. The property's required time carries the clock reconvergence
# credit of the one arrival that the endpoint keeps for each clock edge,
# which can come from another startpoint and then misstate every other path.
# The search costs about 0.1 s a pin, so only a caller that compares the
# pins asks for it.
if {[info exists ::env(FLAT_PIN_SLACKS)] && $::env(FLAT_PIN_SLACKS)} {
    foreach pin $boundary {
        set worst [dict create]
        foreach path_end [find_timing_paths -path_delay min_max -through $pin -group_path_count 1 -endpoint_path_count 1] {
            set side [$path_end min_max]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![dict exists $worst $side] || $slack < [dict get $worst $side]} { dict set worst $side $slack }
        }
        dict for {side slack} $worst {
            puts $endpoints [format "%s\t%s\t%.4f" $side [get_full_name $pin] $slack]
        }
    }
}
close $endpoints
puts "flat_timing: [elapsed] s $tag [llength $boundary] partition pins"

# Report the worst paths that cross a partition edge
if {![llength $boundary]} {
    puts "flat_timing: [elapsed] s $tag done"
    exit
}
set crossing [open $out_dir/$tag.crossing.tsv w]
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1] {
        puts $crossing [format "%s\t%.4f\t%s\t%s" $side [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
    }
}
close $crossing
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 3 > $out_dir/$tag.crossing_setup.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 3 > $out_dir/$tag.crossing_hold.rpt
puts "flat_timing: [elapsed] s $tag done"
