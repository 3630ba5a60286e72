# ECO 1: status counts per report

source flow/settings.tcl
set ::clock_tree_built 1
set start $::env(ECO_START)
load_corners $start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/10_eco_route_drc.rpt
set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
lassign [split $signal_layers -] bottom_layer top_layer
set_lef_cut_resistance
time_extracted eco1_start
report_stage eco1_start

# Record the start's cells and net pins
proc inst_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [concat [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc take_snapshot {} {
    global block round_places round_pins
    set round_places [dict create]
    foreach inst [$block getInsts] {
        dict set round_places [$inst getName] [inst_place $inst]
    }
    set round_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set round_pins [$net getName] [net_pins $net]
    }
}
take_snapshot
set start_places $round_places
set start_pins $round_pins

# Find the registers of a bus or a single bit
# Register names keep the RTL's, with the bit in escaped brackets and the
# synthesis suffix after it.
proc find_registers {base width} {
    set pattern "^[string map {. \\.} $base]\\\[(\\d+)\\\]\\$"
    if {$width == 0} { set pattern "^[string map {. \\.} $base]\\$" }
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> bit]} continue
        if {[$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        dict set found [expr {$width == 0 ? 0 : $bit}] $inst
    }
    set expected [expr {max($width, 1)}]
    if {[dict size $found] != $expected} {
        error "eco1: $base has [dict size $found] registers, not $expected"
    }
    return [lmap bit [lsort -integer [dict keys $found]] {dict get $found $bit}]
}
proc output_net {inst} {
    return [[$inst findITerm Q] getNet]
}
proc input_net {inst} {
    return [[$inst findITerm D] getNet]
}

# Centre of some instances, in database units
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Add a gate at a place, with its inputs and a new output net
# The output pin is the master's only output. Every new name begins with
# eco1_, so that the ECO's cells and nets can be found, and a cell's name
# ends in _cell, because a netlist cannot give a cell and a net one name.
proc add_gate {master name place inputs} {
    global block
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco1: no cell $master" }
    set inst [odb::dbInst_create $block $cell eco1_${name}_cell]
    set net [odb::dbNet_create $block eco1_$name]
    foreach {pin input} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        $iterm connect $input
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { $iterm connect $net }
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    return $net
}

# Put a gate between a register and its next-state logic
proc drive_register {register master name inputs} {
    set old [input_net $register]
    set iterm [$register findITerm D]
    $iterm disconnect
    set inputs [lmap item $inputs {expr {$item eq "OLD" ? $old : $item}}]
    set net [add_gate $master $name [centre [list $register]] $inputs]
    $iterm connect $net
    return $old
}

# Open the global routes for edits
global_route -start_incremental

# Schedule signals
set cycle [lmap register [find_registers u_schedule.cycle 10] {output_net $register}]
set period [lmap register [find_registers u_schedule.period 9] {output_net $register}]
set framed [output_net [find_registers u_schedule.framed 0]]
set has_previous [output_net [find_registers u_schedule.has_previous 0]]
set schedule [centre [concat [find_registers u_schedule.cycle 10] [find_registers u_schedule.period 9]]]

# Decode the two cuts
# Status 0 is captured in cycle 589 of period 27 of the readout and status 1
# in cycle 590. The readout runs only when framed and has_previous are set,
# so they and period 27 give its last period.
lassign $cycle c0 c1 c2 c3 c4 c5 c6 c7 c8 c9
lassign $period p0 p1 p2 p3 p4 p5 p6 p7 p8
set ones_a [add_gate sg13g2_nand4_1 cut_ones_a $schedule [list A $framed B $has_previous C $p0 D $p1]]
set ones_b [add_gate sg13g2_nand4_1 cut_ones_b $schedule [list A $p3 B $p4 C $c9 D $c6]]
set ones_c [add_gate sg13g2_nand2_1 cut_ones_c $schedule [list A $c3 B $c2]]
set zeros_a [add_gate sg13g2_or4_1 cut_zeros_a $schedule [list A $p2 B $p5 C $p6 D $p7]]
set zeros_b [add_gate sg13g2_or4_1 cut_zeros_b $schedule [list A $p8 B $c8 C $c7 D $c5]]
set last_a [add_gate sg13g2_nor4_1 cut_last_a $schedule [list A $ones_a B $ones_b C $ones_c D $zeros_a]]
set last_b [add_gate sg13g2_nor2_1 cut_last_b $schedule [list A $zeros_b B $c4]]
set cycle_589 [add_gate sg13g2_nor2b_1 cut_cycle_589 $schedule [list A $c1 B_N $c0]]
set cycle_590 [add_gate sg13g2_nor2b_1 cut_cycle_590 $schedule [list A $c0 B_N $c1]]
set cut0 [add_gate sg13g2_and3_1 status0_cut $schedule [list A $last_a B $last_b C $cycle_589]]
set cut1 [add_gate sg13g2_and3_1 status1_cut $schedule [list A $last_a B $last_b C $cycle_590]]

# Hold a full count and restart it at its cut
# keep is set when the count is full and its cut is not due, and each bit
# takes (next | keep) & !cut. One inverter of the cut serves eight bits.
proc cut_count {name registers cut} {
    set place [centre $registers]
    set full {}
    foreach group {3 2 1 0} {
        set bits [lrange $registers [expr {4 * $group}] [expr {4 * $group + 3}]]
        set nets [lmap register $bits {output_net $register}]
        lappend full [add_gate sg13g2_nand4_1 ${name}_full_$group [centre $bits] \
            [list A [lindex $nets 3] B [lindex $nets 2] C [lindex $nets 1] D [lindex $nets 0]]]
    }
    set not_full [add_gate sg13g2_or4_1 ${name}_not_full $place [list A [lindex $full 0] B [lindex $full 1] C [lindex $full 2] D [lindex $full 3]]]
    set keep [add_gate sg13g2_nor2_1 ${name}_keep $place [list A $not_full B $cut]]
    foreach half {0 1} {
        set bits [lrange $registers [expr {8 * $half}] [expr {8 * $half + 7}]]
        set open [add_gate sg13g2_inv_1 ${name}_open_$half [centre $bits] [list A $cut]]
        foreach register $bits {
            set bit [expr {[lsearch -exact $registers $register]}]
            drive_register $register sg13g2_a21o_1 ${name}_next_$bit [list A1 OLD A2 $open B1 $keep]
        }
    }
}
cut_count received [find_registers u_sample_sets.received 16] $cut0
cut_count flagged [find_registers u_sample_sets.flagged 16] $cut0
cut_count sets_dropped [find_registers u_sample_sets.dropped 16] $cut1

# Packet count
# Up to two drops come in a cycle, so the count is full past 65,535 when
# bits 15 to 1 were all set and bit 15 of the sum is clear. At the cut the
# count restarts with the drops of the cut cycle, which are the sum's two
# low bits less the count's.
set packets [find_registers u_config_decoder.packets_dropped 16]
set name packets
set q [lmap register $packets {output_net $register}]
set d [lmap register $packets {input_net $register}]
set place [centre $packets]
set full {}
foreach {group first} {3 12 2 8 1 4} {
    lappend full [add_gate sg13g2_nand4_1 ${name}_full_$group [centre [lrange $packets $first [expr {$first + 3}]]] \
        [list A [lindex $q [expr {$first + 3}]] B [lindex $q [expr {$first + 2}]] C [lindex $q [expr {$first + 1}]] D [lindex $q $first]]]
}
lappend full [add_gate sg13g2_nand3_1 ${name}_full_0 [centre [lrange $packets 1 3]] \
    [list A [lindex $q 3] B [lindex $q 2] C [lindex $q 1]]]
set not_full [add_gate sg13g2_or4_1 ${name}_not_full $place [list A [lindex $full 0] B [lindex $full 1] C [lindex $full 2] D [lindex $full 3]]]
set keep [add_gate sg13g2_nor3_1 ${name}_keep $place [list A $not_full B [lindex $d 15] C $cut1]]

# Recover the drops of the cycle from the sum's low bits
set low [centre [lrange $packets 0 1]]
set drop_0 [add_gate sg13g2_xor2_1 ${name}_drop_0 $low [list A [lindex $d 0] B [lindex $q 0]]]
set borrow [add_gate sg13g2_nor2b_1 ${name}_borrow $low [list A [lindex $d 0] B_N [lindex $q 0]]]
set sum_1 [add_gate sg13g2_xor2_1 ${name}_sum_1 $low [list A [lindex $d 1] B [lindex $q 1]]]
set drop_1 [add_gate sg13g2_xor2_1 ${name}_drop_1 $low [list A $sum_1 B $borrow]]

# Drive the packet count's bits
foreach bit {0 1} drop [list $drop_0 $drop_1] {
    set register [lindex $packets $bit]
    set held [add_gate sg13g2_or2_1 ${name}_held_$bit [centre [list $register]] [list A [lindex $d $bit] B $keep]]
    drive_register $register sg13g2_mux2_1 ${name}_next_$bit [list A0 $held A1 $drop S $cut1]
}
foreach half {0 1} first {2 9} last {8 15} {
    set bits [lrange $packets $first $last]
    set open [add_gate sg13g2_inv_1 ${name}_open_$half [centre $bits] [list A $cut1]]
    for {set bit $first} {$bit <= $last} {incr bit} {
        drive_register [lindex $packets $bit] sg13g2_a21o_1 ${name}_next_$bit [list A1 OLD A2 $open B1 $keep]
    }
}
set logic_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco1_*]]
puts "eco1: $logic_cells cells of new logic"

# Repair fanout
# A schedule register whose output had eight loads now has nine, and its
# net gets a buffer. The new nets carry no parasitics yet, and the start's
# met every limit, so this repair sees only the fanout that the ECO added.
repair_design

# Legalize the new cells and route the changed nets
# Cells that stood before the round are locked while the new ones are
# legalized, and every net whose pins changed in the round loses its wires
# and is routed again.
proc new_nets {} {
    global block start_pins
    return [lmap net [$block getNets] {
        expr {[dict exists $start_pins [$net getName]] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }]
}
set reopened [dict create]
proc legalize_and_route {} {
    global block round_places round_pins reopened report_dir bottom_layer top_layer
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $round_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $round_pins $name] && [dict get $round_pins $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set reopened $name 1
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/10_eco_route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    time_extracted 10_eco
}
legalize_and_route

# Hold the new long nets to the slew target
# This is the flow's long-net rule on the ECO's own nets, judged on the
# extraction, so that no start cell is resized. A driver whose edge is too
# slow gets a repeater, and the changed nets are routed again.
proc slow_long_nets {} {
    global long_net_length long_net_slew
    set slow {}
    foreach net [new_nets] {
        if {[net_span $net] <= $long_net_length} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set pin [get_pins [sta_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            set slew [get_property $pin slew_max]
            puts [format "eco1: long net %s, %.0f um, edge %.3f ns" [$net getName] [net_span $net] $slew]
            if {$slew > $long_net_slew} { lappend slow $net }
        }
    }
    return $slow
}
set repeaters 0
set slow [slow_long_nets]
set long_nets [llength [lmap net [new_nets] {expr {[net_span $net] > $long_net_length ? $net : [continue]}}]]
if {[llength $slow]} {
    global_route -start_incremental
    take_snapshot
    foreach net $slow {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
        set location [[$driver getInst] getLocation]
        insert_buffer -net [get_nets [sta_name [$net getName]]] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name eco1_repeater_$repeaters -net_name eco1_repeated_$repeaters
        incr repeaters
    }
    legalize_and_route
    set slow [slow_long_nets]
}

# Repair antennas of the new wiring
set antennas [check_antennas]
if {$antennas} {
    puts "eco1: $antennas antenna violations, repairing"
    global_route -start_incremental
    take_snapshot
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize_and_route
}

# Report the routed ECO
report_stage 10_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count what the ECO changed
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_new 0 nets_changed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        dict incr figures cells_added
    } elseif {[lindex [dict get $start_places $name] 0] ne [[$inst getMaster] getName]} {
        dict incr figures cells_resized
    } elseif {[dict get $start_places $name] ne [inst_place $inst]} {
        dict incr figures cells_moved
    }
}
dict set figures cells_removed [expr {[dict size $start_places] + [dict get $figures cells_added] - [llength [$block getInsts]]}]
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name]} {
        dict incr figures nets_new
        lappend changed $name
    } elseif {[dict get $start_pins $name] ne [net_pins $net]} {
        dict incr figures nets_changed
        lappend changed $name
    }
}
set channel [open $report_dir/eco1_nets.txt w]
puts $channel [join $changed \n]
close $channel
dict set figures nets_reopened [dict size $reopened]
dict set figures logic_cells $logic_cells
dict set figures long_nets $long_nets
dict set figures repeaters $repeaters
dict set figures long_nets_slow [llength $slow]
dict set figures antenna_repairs $antennas
dict set figures router_violations [count_route_violations $report_dir/10_eco_route_drc.rpt]
dict set figures antenna_violations [check_antennas]
set summary [open $report_dir/10_eco.summary a]
dict for {key value} $figures {
    puts $summary "$key $value"
    puts "eco1: $key $value"
}
close $summary

# List the cells that the ECO added, by master
set masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
set table [open $report_dir/eco1_cells.rpt w]
dict for {master count} $masters {
    puts $table [format "%-24s %4d" $master $count]
}
close $table

save_checkpoint 10_eco
