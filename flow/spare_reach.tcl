# Spare cluster reach

# Reach of a spare cluster in um (specification, section Spare cells)
set spare_reach 350.0

# Check that every register has a spare cluster within the reach
# A register is measured from its origin to the origin of the nearest
# cluster's first flop, along the routing grid.
proc check_spare_reach {stage} {
    global spare_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Collect the clusters
    set clusters {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_flop_0$} [$inst getName] -> cluster]} {
            lappend clusters [list $cluster {*}[$inst getLocation]]
        }
    }
    if {![llength $clusters]} { error "$stage: no spare cluster in the layout" }

    # Measure each register to its nearest cluster
    set farthest {"" -1 ""}
    set registers 0
    set beyond 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        incr registers
        lassign [$inst getLocation] x y
        set nearest ""
        foreach cluster $clusters {
            lassign $cluster name cluster_x cluster_y
            set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $name $distance] }
        }
        lassign $nearest cluster distance
        if {$distance > $spare_reach * $dbu} { incr beyond }
        if {$distance > [lindex $farthest 1]} { set farthest [list [$inst getName] $distance $cluster] }
    }
    if {!$registers} { error "$stage: no register to measure" }

    lassign $farthest name distance cluster
    set distance [expr {double($distance) / $dbu}]
    puts [format "%s: farthest register %s, %.1f um from its nearest spare cluster %s" $stage $name $distance $cluster]
    if {$beyond} {
        error [format "%s: %d of %d registers beyond the spare reach of %.0f um, farthest %s at %.1f um from %s" \
            $stage $beyond $registers $spare_reach $name $distance $cluster]
    }
    puts [format "%s: all %d registers within %.0f um of one of %d spare clusters" $stage $registers $spare_reach [llength $clusters]]
}
