# Port buffers, design repair and detailed placement

source flow/settings.tcl
load_checkpoint $build_dir/5_scan_stitch.odb

set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout (scan enable included)
# The ties are split again first, which drops those that scan stitching left
# without a load. repair_design then lets neighbouring loads share a tie, up
# to the fanout limit.
buffer_ports
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Buffer each partition output at its pin
# The partition's constraints load every output with a top-level flop and
# 200 um of wire. A buffer at the pin holds the output to that load, and the
# buffer is sized for the top's wire with the other long nets below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMin] / double($dbu) - 5.0}]
        insert_buffer -net [get_nets [sta_name [$net getName]]] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
            -buffer_name partition_output_$pin_buffers -net_name partition_output_$pin_buffers
        incr pin_buffers
    }
}
if {[llength $partitions]} {
    puts "detail_place: $pin_buffers partition outputs buffered at their pins"
}

# Cut long wires, repair and size the long nets
repair_design -max_wire_length $long_net_wire
size_long_nets

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 6_detail_place
