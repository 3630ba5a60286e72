# Layer RC fit responses

source flow/settings.tcl
set phase $::env(RC_FIT_PHASE)
set out_prefix $::env(RC_FIT_OUT)
puts "fit_layer_rc: $level $phase"

# Load the global routes, or the routed layout with its extraction
set ::clock_tree_built 1
if {$phase eq "extracted"} {
    load_checkpoint $build_dir/final.odb
    read_spef $::env(RC_FIT_SPEF)
} else {
    load_checkpoint $build_dir/8_global_route.odb
    set_routing_layers -signal $signal_layers
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Find the driver and loads of each net to measure
# Names go through the pattern matcher, so its special characters are escaped.
set channel [open $::env(RC_FIT_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set arcs {}
foreach name $names {
    set net [get_nets -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
    if {[llength $net] != 1} continue
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { lappend drivers $pin } else { lappend loads $pin }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} continue
    lappend arcs $name $drivers $loads
}
puts "fit_layer_rc: $level [llength $names] nets asked, [expr {[llength $arcs] / 3}] with one driver"

# Write the slowest driver-to-load wire delay of each net
proc write_delays {path} {
    global arcs
    set out [open $path w]
    foreach {name drivers loads} $arcs {
        set worst 0.0
        foreach load $loads {
            foreach edge [get_timing_edges -from $drivers -to $load] {
                foreach property {delay_max_rise delay_max_fall} {
                    set value [get_property $edge $property]
                    if {[string is double -strict $value] && $value > $worst} { set worst $value }
                }
            }
        }
        puts $out [format "%s\t%.9g" $name $worst]
    }
    close $out
    puts "fit_layer_rc: wrote $path"
}

if {$phase eq "extracted"} {
    write_delays $out_prefix.extracted.tsv
    exit
}

# Set one trial table, every value not named at zero
# Values are in the Liberty units, kohm and pF per um, and kohm per via cut.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
proc set_trial {resistance capacitance via_resistance} {
    global layers cut_layers
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance [expr {[dict exists $resistance $layer] ? [dict get $resistance $layer] : 0.0}] \
            -capacitance [expr {[dict exists $capacitance $layer] ? [dict get $capacitance $layer] : 0.0}]
    }
    foreach cut $cut_layers {
        set_layer_rc -via $cut -resistance [expr {[dict exists $via_resistance $cut] ? [dict get $via_resistance $cut] : 0.0}]
    }
}

# Capacitance of each layer alone, at 1 fF/um
if {$phase eq "capacitance"} {
    foreach layer [dict keys $::env(RC_FIT_LAYERS)] {
        set_trial {} [list $layer 1e-3] {}
        estimate_parasitics -global_routing -spef_file $out_prefix.$layer.spef
        puts "fit_layer_rc: wrote $out_prefix.$layer.spef"
    }
    exit
}

# Wire delay of each layer's resistance alone, over the fitted capacitance
set capacitance $::env(RC_FIT_CAPACITANCE)
dict for {layer trial} $::env(RC_FIT_LAYERS) {
    set_trial [list $layer $trial] $capacitance {}
    estimate_parasitics -global_routing
    write_delays $out_prefix.$layer.tsv
}
set cuts {}
foreach cut $::env(RC_FIT_CUTS) { lappend cuts $cut $::env(RC_FIT_CUT_TRIAL) }
set_trial {} $capacitance $cuts
estimate_parasitics -global_routing
write_delays $out_prefix.cuts.tsv
