# Port buffers, design repair and detailed placement

source flow/settings.tcl
load_checkpoint $build_dir/5_scan_stitch.odb

set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Share the ties
# Each tie takes up to 8 loads, the kit's fanout limit, whose pins lie within
# 40 um of it along the routing grid, and stands at their median, moved out
# of any macro halo. The specification derives the radius in its section Tie
# cells. Spare-cell ties are dont_touch and keep their loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_radius 40.0
set fanout_limit 8

# Macro halos, which hold no cell
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(20.0 * $dbu)}]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Centre of an instance pin
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Median of some points, moved to the nearest halo edge inside the core
proc median_point {points} {
    global halos block
    set core [$block getCoreArea]
    set middle [expr {([llength $points] - 1) / 2}]
    set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best ""
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set point $candidate
            }
        }
        if {$best ne ""} { lassign $point x y }
    }
    list $x $y
}

# Placement group of the region that holds a point, or NULL
# The legalizer keeps cells that are not members out of a region, so a tie
# that stands in one joins its group.
proc region_group {point} {
    global block
    lassign $point x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

# Pins that may share a tie
# A block pin keeps a tie of its own, except the memories' BIST inputs other
# than A_BIST_EN: the memory ignores them while A_BIST_EN is low (the kit's
# SRAM datasheet, Operation Tables), so noise on a shared net cannot act.
proc shares_tie {iterm} {
    global srams
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} { return 1 }
    set pin [[$iterm getMTerm] getName]
    expr {[$master getName] in $srams && [string match A_BIST_* $pin] && $pin ne "A_BIST_EN"}
}

proc share_ties {master_name pin_name} {
    global block dbu tie_radius fanout_limit
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    set radius [expr {round($tie_radius * $dbu)}]

    # Collect the loads of every tie that may change, by placement group
    set loads {}
    set alone {}
    set old_ties {}
    set kept 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            incr kept
            continue
        }
        lappend old_ties $inst
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {[shares_tie $iterm]} {
                dict lappend loads [[$iterm getInst] getGroup] [list $iterm {*}[pin_centre $iterm]]
            } else {
                lappend alone $iterm
            }
        }
    }

    # Group the loads from west to east
    # A seed takes its nearest free neighbours, and the farthest pin leaves
    # the group until every pin lies within the radius of the group's point.
    set groups {}
    dict for {placement_group members} $loads {
        set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
        set buckets [dict create]
        set index 0
        foreach member $members {
            lassign $member iterm x y
            dict lappend buckets [list [expr {$x / $radius}] [expr {$y / $radius}]] $index
            incr index
        }
        set taken [lrepeat [llength $members] 0]
        for {set seed 0} {$seed < [llength $members]} {incr seed} {
            if {[lindex $taken $seed]} continue
            lassign [lindex $members $seed] seed_iterm seed_x seed_y
            set column [expr {$seed_x / $radius}]
            set row [expr {$seed_y / $radius}]
            set near {}
            for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
                for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
                    if {![dict exists $buckets [list $i $j]]} continue
                    foreach other [dict get $buckets [list $i $j]] {
                        if {$other == $seed || [lindex $taken $other]} continue
                        lassign [lindex $members $other] iterm x y
                        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                        if {$distance <= 2 * $radius} { lappend near [list $distance $other] }
                    }
                }
            }
            set group [list $seed {*}[lmap item [lrange [lsort -integer -index 0 [lsort -integer -index 1 $near]] \
                0 [expr {$fanout_limit - 2}]] {lindex $item 1}]]
            while 1 {
                set points [lmap index $group {lrange [lindex $members $index] 1 2}]
                set point [median_point $points]
                set farthest 0
                set distance_max -1
                foreach index [lrange $group 1 end] position [lrange $points 1 end] {
                    set distance [expr {abs([lindex $position 0] - [lindex $point 0]) + abs([lindex $position 1] - [lindex $point 1])}]
                    if {$distance > $distance_max} {
                        set distance_max $distance
                        set farthest $index
                    }
                }
                lassign [lindex $points 0] x y
                set distance_max [expr {max($distance_max, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
                if {$distance_max <= $radius || [llength $group] == 1} break
                if {$farthest == 0} { set farthest [lindex $group end] }
                set group [lsearch -all -inline -not -exact $group $farthest]
            }
            foreach index $group { lset taken $index 1 }
            lappend groups [list $placement_group $point [lmap index $group {lindex $members $index 0}]]
        }
    }
    foreach iterm $alone {
        lappend groups [list [[$iterm getInst] getGroup] [median_point [list [pin_centre $iterm]]] [list $iterm]]
    }

    # One new tie at each group's point
    set suffix [string map {sg13g2_tiehi high sg13g2_tielo low} $master_name]
    set number 0
    set width [$master getWidth]
    set height [$master getHeight]
    foreach group $groups {
        lassign $group placement_group point iterms
        set name tie_${suffix}_$number
        if {[$block findInst $name] ne "NULL"} { error "detail_place: instance $name exists" }
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $pin_name] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $tie setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
        $tie setPlacementStatus PLACED

        # Hold a shared net whole
        # Repair would otherwise merge neighbouring ties beyond the radius and
        # give each memory pin a tie of its own again.
        if {[llength $iterms] > 1} { $net setDoNotTouch 1 }
        if {$placement_group eq "NULL"} { set placement_group [region_group $point] }
        if {$placement_group ne "NULL"} { $placement_group addInst $tie }
        incr number
    }

    # Drop the old ties, all of them now without a load
    foreach inst $old_ties {
        set net [[$inst findITerm $pin_name] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "detail_place: [$net getName] still has loads" }
            odb::dbNet_destroy $net
        }
    }
    set load_count [tcl::mathop::+ 0 {*}[lmap group $groups {llength [lindex $group 2]}]]
    puts [format "detail_place: %s, %d loads on %d ties (%d before), %d of them block pins alone, %d ties at ports left alone" \
        $master_name $load_count $number [llength $old_ties] [llength $alone] $kept]
}
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Buffer each partition output at its pin
# The partition's constraints load every output with a top-level flop and
# 200 um of wire. A buffer at the pin holds the output to that load, and the
# buffer is sized for the top's wire with the other long nets below.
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

# Report the legalized ties
# Legalization moves a tie off its median where the rows are full, and a
# memory pin's tie stands beyond the halo, so both farthest loads are given.
set tie_loads {}
set farthest {cell 0 block 0}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count 0
    foreach iterm [[[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm getIoType}] OUTPUT]] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [pin_centre $iterm] pin_x pin_y
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "block" : "cell"}]
        dict set farthest $kind [expr {max([dict get $farthest $kind], abs($pin_x - $x) + abs($pin_y - $y))}]
        incr count
    }
    dict incr tie_loads $count
}
puts "detail_place: ties by load count [lsort -integer -stride 2 -index 0 $tie_loads]"
puts [format "detail_place: farthest tie load %.1f um at a cell pin, %.1f um at a block pin" \
    [expr {double([dict get $farthest cell]) / $dbu}] [expr {double([dict get $farthest block]) / $dbu}]]

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 6_detail_place
