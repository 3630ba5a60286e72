# Placed design check

source flow/settings.tcl
set checkpoint $::env(CHECKPOINT)
set sdc $flow_sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "check_placed: pass: [string trim $message]"
    } else {
        puts "check_placed: FAIL: [string trim $message]"
        incr failures
    }
}

# Load the checkpoint and its timing views
read_db $checkpoint
read_timing_views $corner

# Record every object query of the constraints that finds nothing
# A query with -quiet may come back empty on purpose and is left alone.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_placed_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::check_placed_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND [lsearch -all -inline -not -glob $args -*]"
        }
        return $found
    }]
}
set read_error [catch {read_sdc $sdc} message]
check [expr {!$read_error}] "$sdc read[expr {$read_error ? ": $message" : ""}]"
foreach query [lrange $unmatched 0 9] { puts "check_placed: nothing matches $query" }
check [expr {![llength $unmatched]}] "[llength $unmatched] object queries in the constraints match nothing"
source $rc_script

# Check the timing set-up
set setup_clean [check_setup -verbose]
check $setup_clean "timing set-up free of unconstrained endpoints, unclocked registers, ports without delays and loops"

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; format %.3f [expr {double($value) / $dbu}] }

# Check that macros are fixed, on the grid and inside the core
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set column_origin [lindex [$row getOrigin] 0]
set grid [$block findTrackGrid [[$db getTech] findRoutingLayer 1]]
lassign [$grid getGridPatternY 0] track_origin count track_pitch
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set loose {}
set off_grid {}
set outside {}
foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend loose "$name ([$inst getPlacementStatus])" }
    if {($x - $column_origin) % $site_width || ($y - $track_origin) % $track_pitch} {
        lappend off_grid "$name ([um $x], [um $y])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
}
check [expr {![llength $loose]}] "[llength $loose] of [llength $macros] macros not fixed $loose"
check [expr {![llength $off_grid]}] \
    "[llength $off_grid] macros off the [um $site_width] um site columns or [um $track_pitch] um tracks $off_grid"
check [expr {![llength $outside]}] "[llength $outside] macros outside the core $outside"

# Check macro overlaps
set overlaps {}
foreach first $macros {
    foreach second [lrange $macros [lsearch $macros $first]+1 end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName] and [$second getName]"
        }
    }
}
check [expr {![llength $overlaps]}] "[llength $overlaps] macro pairs overlap $overlaps"

# Apply the supply rules and look for open supply pins
global_connect
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        if {[$iterm getNet] eq "NULL"} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
foreach pin [lrange $open_pins 0 9] { puts "check_placed: supply pin $pin has no net" }
check [expr {![llength $open_pins]}] "[llength $open_pins] of $supply_pins supply pins open"

# Check the legality of the macros alone
# Standard cells are not legal before detailed placement, so they are removed
# from this in-memory copy first.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
set illegal [catch {check_placement -verbose} message]
check [expr {!$illegal}] "check_placement on the macros[expr {$illegal ? ": $message" : ""}]"

if {$failures} {
    puts "check_placed: $failures checks failed on $checkpoint"
    exit 1
}
puts "check_placed: all checks passed on $checkpoint"
