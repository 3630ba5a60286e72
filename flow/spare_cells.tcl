# Spare cell clusters

source flow/settings.tcl
load_checkpoint $build_dir/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one cluster
set cluster_cells {
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1
    nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    aoi_0 sg13g2_a21oi_1
    oai_0 sg13g2_o21ai_1
    xor_0 sg13g2_xor2_1
    mux_0 sg13g2_mux2_1
    buf_0 sg13g2_buf_1
    flop_0 sg13g2_sdfrbpq_1
    flop_1 sg13g2_sdfrbpq_1
}

# Registers of the control units, which get extra clusters
set control_units [dict get {
    laurel_corr {g_lane*.u_tracker*.* u_config.* u_readout.*}
    laurel_hrx {u_config_decoder.* u_sample_sets.* u_report.*}
} $level]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Find the root of a buffered net
proc net_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Lattice of cluster sites
# The reach is the wire that a spare gate of drive 1 can add at the slow
# corner with margin (specification, section Spare cells). Sites stand at
# (i, j) * reach from the core's corner with i + j even, so every point of the core lies within the reach of one site, counted along
# the routing grid. A site is kept only when some register has it nearest.
set reach_um 350.0
set reach [expr {$reach_um * $dbu}]
set sites {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    lassign [$inst getLocation] x y
    set u [expr {double($x - [$core xMin]) / $reach}]
    set v [expr {double($y - [$core yMin]) / $reach}]
    set best ""
    for {set i [expr {int($u) - 1}]} {$i <= int($u) + 2} {incr i} {
        for {set j [expr {int($v) - 1}]} {$j <= int($v) + 2} {incr j} {
            if {($i + $j) % 2} continue
            set distance [expr {abs($u - $i) + abs($v - $j)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set site [list $i $j]
            }
        }
    }
    dict incr sites $site
}
set points {}
foreach site [lsort [dict keys $sites]] {
    lassign $site i j
    lappend points [list [expr {round([$core xMin] + $i * $reach)}] [expr {round([$core yMin] + $j * $reach)}] lattice]
}
puts "spare_cells: [llength $points] lattice sites hold registers, reach $reach_um um"

# Add clusters among the control units' registers
# A unit gets one more cluster for each hundred registers, at least one, each
# at the centre of an equal share of the registers taken from west to east.
foreach pattern $control_units {
    set located {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [string match $pattern [$inst getName]]} {
            lappend located [$inst getLocation]
        }
    }
    set count [llength $located]
    if {!$count} { error "spare_cells: no register matches $pattern" }
    set extra [expr {max(1, round($count / 100.0))}]
    set located [lsort -integer -index 0 $located]
    for {set share 0} {$share < $extra} {incr share} {
        set group [lrange $located [expr {$share * $count / $extra}] [expr {($share + 1) * $count / $extra - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        lappend points [list $x $y $pattern]
    }
    puts "spare_cells: $pattern, $count registers, clusters added $extra"
}

# Move a site out of the macros and their halos
set halo [expr {round(20.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc free_point {x y} {
    global keepouts core margin
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    foreach box $keepouts {
        if {![inside $x $y $box]} continue
        lassign $box x0 y0 x1 y1
        set best ""
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate cx cy
            if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} continue
            set blocked 0
            foreach other $keepouts {
                if {[inside $cx $cy $other]} { set blocked 1 }
            }
            if {$blocked} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set point $candidate
            }
        }
        if {$best eq ""} { error "spare_cells: no free point near ([um $x], [um $y]) um" }
        return $point
    }
    return [list $x $y]
}

# Nets that every spare flop joins
# The flops sit on the free core clock, the reset of the first control
# unit's registers and the scan enable, so that the clock tree takes them as
# sinks now and scan stitching puts them on the chains.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [net_root [[$block findBTerm scan_en] getNet]]
set reset_roots {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || ![string match [lindex $control_units 0] [$inst getName]]} continue
    set root [net_root [[$inst findITerm RESET_B] getNet]]
    set tied 0
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { dict incr reset_roots $root }
}
set reset_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_roots] 0]
puts "spare_cells: flops on [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable_net getName]"

# Build and place the clusters
set spares 0
set spare_area 0.0
set number 0
foreach point $points {
    lassign [free_point {*}[lrange $point 0 1]] x y
    set name [format spare_%02d $number]
    incr number

    # Tie every input low
    # The tie cell and its net are kept from repair, so that the cluster
    # keeps one tie and an ECO finds every spare input on it.
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $low

    set width [[$tie getMaster] getWidth]
    foreach {role master_name} $cluster_cells {
        set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
    }
    set left [expr {$x - $width / 2}]
    $tie setLocation $left $y
    $tie setPlacementStatus PLACED
    set left [expr {$left + [[$tie getMaster] getWidth]}]

    foreach {role master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set left [expr {$left + [$master getWidth]}]
        if {[string match flop_* $role]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable_net
            [$inst findITerm D] connect $low
            [$inst findITerm SCD] connect $low
            [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_${role}_q]
        } else {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            $inst setDoNotTouch 1
        }
        incr spares
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    $tie setDoNotTouch 1
    incr spares
    set spare_area [expr {$spare_area + [um [[$tie getMaster] getWidth]] * [um [[$tie getMaster] getHeight]]}]
    puts [format "spare_cells: %s at (%.1f, %.1f) um, %s" $name [um $x] [um $y] [lindex $point 2]]
}
global_connect

# Report the share and the farthest register
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cluster_points {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_0 [$inst getName]]} { lappend cluster_points [$inst getLocation] }
}
set farthest 0
foreach inst [$block getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest [tcl::mathfunc::min {*}[lmap point $cluster_points {
        expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
    }]]
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spare_cells: %d clusters, %d cells (%.2f%% of %d), %.0f um2 (%.2f%% of %.0f um2)" \
    $number $spares [expr {100.0 * $spares / $cells}] $cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spare_cells: farthest register %.0f um from a cluster" [um $farthest]]

save_checkpoint 4_spare_cells
