# ECO 2 route of the changed nets around held wiring

source flow/settings.tcl
read_physical_views
read_def $build_dir/eco2_hold.def

# Route on Metal1 to Metal4 only
# Every other net is special wiring here, which the router keeps as it is,
# so the new wires go round the base's and no mask above Metal4 changes.
set_routing_layers -signal Metal2-Metal4
source $tech_dir/layer_adjust.tcl
global_route -verbose
detailed_route -output_drc $build_dir/eco2_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal4 -verbose 1

# Count the violations of the routed nets
# Violations among held wiring alone come from its conversion to special
# wiring (a patch widened by a grid step, for one) and are not written back.
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set routed_nets [$net getName] 1 }
}
set own 0
set held 0
set channel [open $build_dir/eco2_route_drc.rpt]
set report [read $channel]
close $channel
foreach violation [lrange [split [string map {"violation type:" \u0001} $report] \u0001] 1 end] {
    set ours 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $violation] {
        if {[dict exists $routed_nets $name]} { set ours 1 }
    }
    if {$ours} { incr own } else { incr held }
}
puts "eco2_route: $own router violations on routed nets, $held among held wiring only"

write_def $build_dir/eco2_routed_nets.def
