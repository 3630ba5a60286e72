# ECO 2 connections on the frozen top

source flow/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/final.odb

set block [ord::get_db_block]
set eco2_connections {}
set eco2_moves {}
source $build_dir/eco2_plan.tcl

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        puts "eco2: new net $name"
    }
    return $net
}

proc find_pin {instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco2: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: no pin $instance/$pin" }
    return $iterm
}

# Free the spares that the plan uses
# Spare gates and their ties are dont_touch in the base, which also bars
# connection changes. The flop is not, so that the tree could take it.
set touched {}
set spares {}
foreach connection $eco2_connections {
    lassign $connection instance pin net
    if {$instance ni $spares} {
        lappend spares $instance
        [$block findInst $instance] setDoNotTouch 0
    }
}
foreach instance $spares {
    foreach iterm [[$block findInst $instance] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

# Connect the spares
foreach connection $eco2_connections {
    lassign $connection instance pin name
    set iterm [find_pin $instance $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [find_net $name]
    dict set touched $name 1
}

# Move the cut loads to their new drivers
foreach move $eco2_moves {
    lassign $move instance pin name
    set iterm [find_pin $instance $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "eco2: $instance/$pin has no net to cut" }
    dict set touched [$old getName] 1
    $iterm disconnect
    $iterm connect [find_net $name]
    dict set touched $name 1
    puts "eco2: $instance/$pin moved from [$old getName] to $name"
}

# Take the wiring off every touched net
# Each is routed again in full on Metal1 to Metal4 by the next stage.
set routed 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
}
# Mark the cells whose pins change
# Wiring below Metal5 that crosses them is routed again with the change.
set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set boxes [open $build_dir/eco2_boxes.txt w]
foreach instance [concat $spares [lmap move $eco2_moves {lindex $move 0}]] {
    set box [[$block findInst $instance] getBBox]
    puts $boxes "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]"
}
close $boxes

set names [open $build_dir/eco2_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
puts "eco2: [llength $spares] spare cells used, [dict size $touched] nets touched, $routed of them had wires"

write_db $build_dir/eco2_edit.odb
write_def $build_dir/eco2_edit.def
