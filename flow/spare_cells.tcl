# Spare cell clusters

source flow/settings.tcl
source flow/spare_reach.tcl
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

# Cluster width and the offset of its first flop
# A cluster is measured from its first flop's origin, so a site names the
# point where that origin goes.
set tie_master [$db findMaster sg13g2_tielo]
set cluster_width [$tie_master getWidth]
foreach {role master_name} $cluster_cells {
    if {$role eq "flop_0"} { set flop_offset $cluster_width }
    set cluster_width [expr {$cluster_width + [[$db findMaster $master_name] getWidth]}]
}

# Registers and their origins
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { lappend registers [list [$inst getName] {*}[$inst getLocation]] }
}
if {![llength $registers]} { error "spare_cells: no register in $level" }

# Free spans of the rows
# The floorplan cut the rows round every macro and its halo, so the rows give
# the outline and the keep-outs of whatever floorplan is loaded. Regions and
# placement blockages come off as well, because the legalizer keeps other
# cells out of a region (the slice strips of the top).
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece low high
            if {$x0 > $low} { lappend cut [list $low [expr {min($high, $x0)}]] }
            if {$x1 < $high} { lappend cut [list [expr {max($low, $x1)}] $high] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece low high
        set low [expr {[$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        if {$high - $low < $cluster_width} continue
        lappend spans [list [$box yMin] [expr {$low + $flop_offset}] [expr {$high - $cluster_width + $flop_offset}] $site_width]
    }
}
if {![llength $spans]} { error "spare_cells: no row span is wide enough for a cluster" }
puts "spare_cells: [llength $spans] of [llength [$block getRows]] row segments hold a cluster, [llength $fences] regions and blockages left out"

# Legal site nearest a point
proc nearest_site {x y} {
    global spans
    set best ""
    foreach span $spans {
        lassign $span row_y low high site_width
        set site_x [expr {max($low, min($high, $x))}]
        set site_x [expr {$low + (($site_x - $low + $site_width / 2) / $site_width) * $site_width}]
        if {$site_x > $high} { set site_x [expr {$site_x - $site_width}] }
        set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set site [list $site_x $row_y]
        }
    }
    return $site
}

# Distance from a point to its nearest cluster, and that cluster's index
proc nearest_cluster {x y sites} {
    set best ""
    set index 0
    foreach site $sites {
        set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    list $best $nearest
}

# Legal sites within the reach of a point, on a grid of an eighth of the reach
proc sites_around {x y} {
    global reach
    set steps 8
    set found {}
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j [expr {abs($i) - $steps}]} {$j <= $steps - abs($i)} {incr j} {
            set site [nearest_site [expr {$x + $i * $reach / $steps}] [expr {$y + $j * $reach / $steps}]]
            lassign $site site_x site_y
            if {abs($site_x - $x) + abs($site_y - $y) <= $reach} { dict set found $site 1 }
        }
    }
    dict keys $found
}

# Site of some candidates that brings the most of some points within reach
# A tie goes to the site nearest the point given.
proc best_site {candidates points x y} {
    global reach
    set best ""
    foreach site $candidates {
        lassign $site site_x site_y
        set count 0
        foreach point $points {
            if {abs([lindex $point 0] - $site_x) + abs([lindex $point 1] - $site_y) <= $reach} { incr count }
        }
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$best eq "" || $count > $best || ($count == $best && $distance < $best_distance)} {
            set best $count
            set best_distance $distance
            set best_site $site
        }
    }
    list $best_site $best
}

# Reach that the sites are planned to
# Sites are planned 20 um inside the reach, because legalization moves a
# register by up to about 16 um and a cluster by up to about 11 um. The
# finishing stage checks the full reach again on the final placement.
set reach_um [expr {$spare_reach - 20.0}]
set reach [expr {round($reach_um * $dbu)}]

# Lattice of cluster sites
# Lattice points stand at (i, j) * reach from the core's corner with i + j
# even, so every point of the core lies within the reach of one point,
# counted along the routing grid. A point is kept only when some register
# has it nearest.
set pitch [expr {round($spare_reach * $dbu)}]
set owners {}
foreach register $registers {
    lassign $register name x y
    set u [expr {double($x - [$core xMin]) / $pitch}]
    set v [expr {double($y - [$core yMin]) / $pitch}]
    set best ""
    for {set i [expr {int($u) - 1}]} {$i <= int($u) + 2} {incr i} {
        for {set j [expr {int($v) - 1}]} {$j <= int($v) + 2} {incr j} {
            if {($i + $j) % 2} continue
            set distance [expr {abs($u - $i) + abs($v - $j)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set point [list $i $j]
            }
        }
    }
    dict lappend owners $point [list $x $y]
}

# Put each lattice cluster on a legal site
# The cluster takes the legal site nearest its point. Where that site leaves
# some of the point's registers beyond the planned reach, it takes the site
# nearby that keeps the most of them instead. That moves a point that lies
# in a keep-out or off the core, and shifts most others a little towards
# their registers.
set points {}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $owners]]] {
    lassign $point i j
    set own [dict get $owners $point]
    set x [expr {[$core xMin] + $i * $pitch}]
    set y [expr {[$core yMin] + $j * $pitch}]
    set site [nearest_site $x $y]
    lassign [best_site [list $site] $own $x $y] site kept
    if {$kept < [llength $own]} {
        lassign [best_site [list $site {*}[sites_around $x $y]] $own $x $y] site kept
    }
    lassign $site site_x site_y
    lappend points [list $site_x $site_y [format "lattice (%d, %d), moved %.1f um, %d of its %d registers in reach" \
        $i $j [um [expr {abs($site_x - $x) + abs($site_y - $y)}]] $kept [llength $own]]]
}
puts "spare_cells: [llength $points] lattice points hold registers, sites planned to $reach_um um"

# Add clusters among the control units' registers
# A unit gets one more cluster for each hundred registers, at least one, each
# at the centre of an equal share of the registers taken from west to east.
foreach pattern $control_units {
    set located {}
    foreach register $registers {
        if {[string match $pattern [lindex $register 0]]} { lappend located [lrange $register 1 2] }
    }
    set count [llength $located]
    if {!$count} { error "spare_cells: no register matches $pattern" }
    set extra [expr {max(1, round($count / 100.0))}]
    set located [lsort -integer -index 0 $located]
    for {set share 0} {$share < $extra} {incr share} {
        set group [lrange $located [expr {$share * $count / $extra}] [expr {($share + 1) * $count / $extra - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        lappend points [list {*}[nearest_site $x $y] $pattern]
    }
    puts "spare_cells: $pattern, $count registers, clusters added $extra"
}

# Registers beyond the reach of every cluster, farthest first
proc out_of_reach {sites} {
    global registers reach
    set outside {}
    foreach register $registers {
        lassign $register name x y
        set distance [lindex [nearest_cluster $x $y $sites] 0]
        if {$distance > $reach} { lappend outside [list $name $x $y $distance] }
    }
    lsort -integer -decreasing -index 3 $outside
}

# Cover the registers still out of reach
# Each added cluster takes the legal site, within reach of one of these
# registers, that brings the most of them within reach, and the registers
# are measured again until none is left out.
set outside [out_of_reach $points]
puts "spare_cells: [llength $outside] registers out of reach of the lattice and control-unit clusters"
while {[llength $outside]} {
    set candidates {}
    foreach register $outside {
        foreach site [sites_around {*}[lrange $register 1 2]] { dict set candidates $site 1 }
    }
    lassign [lindex $outside 0] name x y distance
    lassign [best_site [dict keys $candidates] [lmap register $outside {lrange $register 1 2}] $x $y] site count
    if {!$count} { error "spare_cells: no legal site within $reach_um um of $name" }
    lappend points [list {*}$site [format "%d registers out of reach, farthest %s at %.0f um" \
        $count $name [um $distance]]]
    set outside [out_of_reach $points]
}

# Remove one cluster for the check's bad run
# SPARE_FAULT=remove_cluster drops the cluster that is the only one within
# reach of the most registers, so the check below must fail.
if {[info exists ::env(SPARE_FAULT)]} {
    if {$::env(SPARE_FAULT) ne "remove_cluster"} { error "spare_cells: unknown fault $::env(SPARE_FAULT)" }
    set alone [lrepeat [llength $points] 0]
    foreach register $registers {
        lassign $register name x y
        set within {}
        set index 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $spare_reach * $dbu} { lappend within $index }
            incr index
        }
        if {[llength $within] == 1} { lset alone $within [expr {[lindex $alone $within] + 1}] }
    }
    set index [lsearch -exact $alone [tcl::mathfunc::max {*}$alone]]
    puts [format "spare_cells: fault: cluster at (%.1f, %.1f) um removed, the only one within reach of %d registers" \
        [um [lindex $points $index 0]] [um [lindex $points $index 1]] [lindex $alone $index]]
    set points [lreplace $points $index $index]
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
    lassign $point x y
    set name [format spare_%02d $number]
    incr number

    # Tie every input low
    # The tie cell and its net are kept from repair, so that the cluster
    # keeps one tie and an ECO finds every spare input on it.
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $low

    set left [expr {$x - $flop_offset}]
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

# Report the share of cells and area
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spare_cells: %d clusters, %d cells (%.2f%% of %d), %.0f um2 (%.2f%% of %.0f um2)" \
    $number $spares [expr {100.0 * $spares / $cells}] $cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
check_spare_reach spare_cells

save_checkpoint 4_spare_cells
