# Placed checkpoint with one fault

set fault $::env(FAULT)
read_db $::env(CHECKPOINT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set moved [lindex $macros 0]
set other [lindex $macros 1]

proc move_macro {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "placed_fault: [$inst getName] moved to ($x, $y)"
}

switch $fault {
    macro_off_grid {
        # Shift a macro by half a site
        lassign [$moved getLocation] x y
        move_macro $moved [expr {$x + round(0.25 * $dbu)}] $y
    }
    macro_overlap {
        # Lay a macro over another, 200 tracks above its origin
        lassign [$other getLocation] x y
        move_macro $moved $x [expr {$y + 200 * round(0.42 * $dbu)}]
    }
    supply_open {
        # Drop the memory array supply rule and open that pin of one memory
        clear_global_connect
        add_global_connection -net VDD -pin_pattern {^VDD$} -power
        add_global_connection -net VDD -pin_pattern {^VDD!$}
        add_global_connection -net VSS -pin_pattern {^VSS$} -ground
        add_global_connection -net VSS -pin_pattern {^VSS!$}
        [$moved findITerm VDDARRAY!] disconnect
        puts "placed_fault: [$moved getName]/VDDARRAY! disconnected"
    }
    default {
        error "placed_fault: unknown fault $fault"
    }
}

write_db $::env(OUTPUT)
