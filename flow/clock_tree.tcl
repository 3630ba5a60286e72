# Clock tree and timing repair

source flow/settings.tcl
load_corners $build_dir/6_detail_place.odb placement

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
estimate_parasitics -placement

# Check the scan enable tree
# Placement repair has already buffered scan_en; the tree must keep the
# fanout limit of 8, or shift timing is judged on an illegal net.
proc tree_fanout {net depth} {
    global tree_widest tree_depth
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set tree_widest [expr {max($tree_widest, [llength $loads])}]
    set tree_depth [expr {max($tree_depth, $depth)}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT"} { tree_fanout [$output getNet] [expr {$depth + 1}] }
        }
    }
}
set tree_widest 0
set tree_depth 0
tree_fanout [[$block findBTerm scan_en] getNet] 0
puts "clock_tree: scan_en tree of $tree_depth levels, widest fanout $tree_widest"
if {$tree_widest > 8} {
    error "clock_tree: scan_en tree has a fanout of $tree_widest"
}

# Build the tree
# IHP's fanout limit of 8 holds for clock nets too, so leaf clusters stay at
# 8 sinks. No buffer distance is given: with 160 um the builder strung
# repeaters along the trunk, 21 levels and 2.7 ns of latency against 8
# levels and 1.7 ns without. The skew bound keeps it from spending skew on
# timing.
set_cts_config -apply_ndr root_only
clock_tree_synthesis -buf_list $clock_cells -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -max_skew 0.15

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
report_stage 7_clock_tree_built

# Check that the memories hang on the register tree
# The builder puts the SRAM clock pins on leaves of the register tree, so no
# macro tree of their own clocks them early. Each must arrive within 3% of
# the period of the registers' mean, as sign-off asks of registers with macros.
set memories [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $srams ? [$inst getName] : [continue]}
}]
foreach scene $repair_corners {
    foreach memory $memories {
        with_output_to_variable arrival [list report_arrival -scene $scene -digits 4 [get_pins $memory/A_CLK]]
        if {![regexp {\((\w+) \^\) r ([0-9.]+):([0-9.]+)} $arrival -> clock early late]} {
            error "clock_tree: no clock arrives at $memory"
        }
        set mean [mean_clock_arrival $clock $scene]
        set gap [expr {($early + $late) / 2 - $mean}]
        puts [format "clock_tree: %s at %s is %+.3f ns from the mean of the %s registers, %.3f ns" \
            $memory $scene $gap $clock $mean]
        if {abs($gap) > 0.03 * [get_property [get_clocks $clock] period]} {
            error "clock_tree: $memory is clocked off the register tree"
        }
    }
}

set_memory_hold_margin

# Repair setup, then hold at both corners
# Routing and extraction took about 20 ps of hold from the fast corner of the
# three-lane partition (0.029 ns after the tree, 0.009 ns routed), so hold is
# repaired with 60 ps in hand.
repair_design -max_wire_length $long_net_wire
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10

# Size the long nets that the repairs made
size_long_nets

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_latency -digits 3 -include_internal_latency
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
foreach memory $memories {
    report_checks -path_delay min -to [get_pins $memory/A_*] -format full_clock_expanded
}
report_stage 7_clock_tree

save_checkpoint 7_clock_tree
