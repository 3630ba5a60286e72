# Timing ECO on the routed layout

set started [clock milliseconds]
source flow/settings.tcl
set ::clock_tree_built 1
load_corners $build_dir/9_detail_route.odb

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/10_eco_route_drc.rpt
set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
lassign [split $signal_layers -] bottom_layer top_layer
set_lef_cut_resistance

proc worst_of {side} {
    global repair_corners
    return [tcl::mathfunc::min {*}[lmap scene $repair_corners {worst_slack -$side -scene $scene}]]
}

# List what misses on one side of the ECO
proc find_misses {figures} {
    set misses {}
    if {[worst_of max] < 0.0} { lappend misses setup }
    if {[worst_of min] < 0.0} { lappend misses hold }
    foreach {miss key} {slew slew_violators capacitance capacitance_violators fanout fanout_violators
                        antenna antenna_violations} {
        if {[dict get $figures $key] > 0} { lappend misses $miss }
    }
    return $misses
}

# Time and check one side of the ECO
proc eco_figures {name route_report} {
    global report_dir
    report_stage $name
    set antennas [check_antennas -report_file $report_dir/${name}_antenna.rpt]
    set violations [count_route_violations $route_report]
    set summary [open $report_dir/$name.summary a]
    puts $summary "slew_violators [sta::max_slew_violation_count]"
    puts $summary "capacitance_violators [sta::max_capacitance_violation_count]"
    puts $summary "fanout_violators [sta::max_fanout_violation_count]"
    puts $summary "antenna_violations $antennas"
    puts $summary "router_violations $violations"
    close $summary
    set figures [dict create]
    set channel [open $report_dir/$name.summary]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

proc inst_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
}

# Record cells and pins, then open the global routes for edits
set edits {cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_changed 0}
proc begin_edits {} {
    global block placed pins
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [inst_place $inst]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [net_pins $net]
    }
    global_route -start_incremental
}

# Legalize the edits and route the nets that they touched
# Unchanged cells are locked while the edits are legalized, so that only new,
# resized and moved cells give way and the rest of the wiring stands.
proc end_edits {} {
    global block placed pins edits report_dir bottom_layer top_layer
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            dict incr edits cells_added
        } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
            dict incr edits cells_resized
        } elseif {[dict get $placed $name] ne [inst_place $inst]} {
            dict incr edits cells_moved
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    dict incr edits cells_removed [expr {[dict size $placed] + [dict get $edits cells_added] - [llength [$block getInsts]]}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement

    # Drop the wires of nets whose pins changed or moved
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$touched} break
            set inst [$iterm getInst]
            set name [$inst getName]
            set touched [expr {![dict exists $placed $name] || [dict get $placed $name] ne [inst_place $inst]}]
        }
        if {!$touched} continue
        dict incr edits nets_changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/10_eco_route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Time the routed layout
time_extracted 10_eco_before
set route_report $report_dir/9_detail_route_drc.rpt
set before [eco_figures 10_eco_before $route_report]
set misses [find_misses $before]

# Repair what misses
set setup_margin 0.02
set hold_margin 0.02
if {![llength $misses]} {
    puts "eco: nothing misses, so the routed layout passes through"
} else {
    puts "eco: repairing $misses"
    if {[llength [lsearch -all -inline -not $misses antenna]]} {
        begin_edits
        if {"slew" in $misses || "capacitance" in $misses || "fanout" in $misses} {
            repair_design
        }
        if {[worst_of max] < 0.0} {
            repair_timing -setup -setup_margin $setup_margin
        }
        if {[worst_of min] < 0.0} {
            repair_timing -hold -hold_margin $hold_margin
        }
        end_edits
    }

    # Repair antennas of the new wiring
    if {[check_antennas]} {
        begin_edits
        repair_antennas sg13g2_antennanp -ratio_margin 10
        end_edits
    }

    time_extracted 10_eco
    set route_report $report_dir/10_eco_route_drc.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set after [eco_figures 10_eco $route_report]
set left [find_misses $after]
if {[llength $left]} {
    puts "eco: still missing $left"
}

# Write the figures before and after
set table [open $report_dir/10_eco_figures.rpt w]
puts $table [format "%-36s %10s %10s" figure before after]
dict for {key value} $after {
    puts $table [format "%-36s %10s %10s" $key [dict get $before $key] $value]
}
dict for {key value} $edits {
    puts $table [format "%-36s %10s %10s" $key "" $value]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $table [format "%-36s %10s %10.1f" eco_seconds "" $seconds]
close $table
set summary [open $report_dir/10_eco.summary a]
puts $summary "eco_repairs [expr {[llength $misses] ? [join $misses ,] : "none"}]"
puts $summary "eco_left [expr {[llength $left] ? [join $left ,] : "none"}]"
dict for {key value} $edits {
    puts $summary "$key $value"
}
puts $summary [format "eco_seconds %.1f" $seconds]
close $summary
set channel [open $report_dir/10_eco_figures.rpt]
puts -nonewline [read $channel]
close $channel

save_checkpoint 10_eco
