# Floorplan

source flow/settings.tcl

read_physical_views
read_timing_views $corner
read_verilog $build_dir/synth.v
link_design $level
read_sdc $flow_sdc
source $rc_script

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frozen outline: die width and height, core margins in x and y
# The derivation from the netlist's cell area stays in the specification, so
# a change of synthesis no longer moves the outline.
set outline [dict get {
    laurel_corr {1156.80 1160.46 10.08 11.34}
    laurel_hrx {4937.28 2483.46 10.08 11.34}
} $level]
lassign $outline die_width die_height core_lx core_ly
set halo 20.0

# Macros of the netlist
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Find macros by master
proc macros_of {masters} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $masters} { lappend found $inst }
    }
    return [lsort -dictionary -command compare_by_name $found]
}
proc compare_by_name {a b} {
    string compare -nocase [$a getName] [$b getName]
}
proc width_of {inst} { global dbu; expr {double([[$inst getMaster] getWidth]) / $dbu} }
proc height_of {inst} { global dbu; expr {double([[$inst getMaster] getHeight]) / $dbu} }

# Snap to the placement grid
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

set core_ux [expr {$die_width - $core_lx}]
set core_uy [expr {$die_height - $core_ly}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
if {$level eq "laurel_hrx"} {
    set buffer_rams [macros_of $srams]
    set blocks [macros_of $partitions]
    set ram_width [width_of [lindex $buffer_rams 0]]
    set block_width [width_of [lindex $blocks 0]]
    set block_height [height_of [lindex $blocks 0]]
    # Channels of 83 sites put every partition at the same offset on the
    # top's site and track grid, so the four copies' pins meet the same tracks.
    set partition_spacing [expr {83 * $site_width}]
    set partition_row [expr {[llength $blocks] * $block_width + ([llength $blocks] - 1) * $partition_spacing}]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite
source $tech_dir/tracks.tcl

# Place a macro on the site columns and the horizontal track grid
proc put_macro {inst x y orientation} {
    global site_width
    set x [snap_down $x $site_width]
    set y [snap_down $y 0.42]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
    return $x
}

if {$level eq "laurel_corr"} {
    # Peak memory along the north edge, pins facing the lanes
    set peak [lindex [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
    set x [expr {$core_lx + ($core_width - [width_of $peak]) / 2}]
    set y [expr {$core_uy - [height_of $peak]}]
    put_macro $peak $x $y R0

    # Reference memory in the south-west corner, mirrored so its pins face north
    set reference [lindex [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
    put_macro $reference $core_lx $core_ly MX

    # Pin span on the south edge, east of the reference memory and its halo
    dict set pin_spans east_of_reference [list [expr {$core_lx + [width_of $reference] + $halo}] [expr {$core_ux - $halo}]]
} else {
    # Partitions in a row along the north edge, pins facing south
    set x [expr {$core_lx + ($core_width - $partition_row) / 2}]
    set y [expr {$core_uy - $block_height}]
    foreach inst $blocks {
        set x [put_macro $inst $x $y R0]
        set x [expr {$x + $block_width + $partition_spacing}]
    }

    # Buffer memories in pairs along the south edge, mirrored so their pins face north
    # Memories of a pair stand 3.84 um apart: abutted, their Metal1 breaks
    # M1.b, and closer than 3.2 um their wells break NBL.c, NBL.d and NW.b1
    set pair_space [expr {8 * $site_width}]
    set pair_gap [expr {($core_width - [llength $buffer_rams] * $ram_width - 4 * $pair_space) / 5}]
    set x [expr {$core_lx + $pair_gap}]
    set scan_gaps {}
    foreach {first second} $buffer_rams {
        set x [put_macro $first $x $core_ly MX]
        put_macro $second [expr {$x + $ram_width + $pair_space}] $core_ly MX
        set x [expr {$x + 2 * $ram_width + $pair_space + $pair_gap}]
        lappend scan_gaps [list [expr {$x - $pair_gap + $halo}] [expr {$x - $halo}]]
    }
    set scan_gaps [lrange $scan_gaps 0 end-1]
    foreach name {west_gap middle_gap east_gap} gap $scan_gaps {
        dict set pin_spans $name $gap
    }

    # West and east pins stay in the logic band between the memory rows
    set band_low [expr {$core_ly + [height_of [lindex $buffer_rams 0]] + $halo}]
    set band_high [expr {$core_uy - $block_height - $halo}]
    dict set pin_spans logic_band [list $band_low $band_high]
}

# Keep cells out of the macro halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep signal routes off the memories below Metal5
# A strip of 1 um along the pin edge stays open: the SRAM pins are Metal2
# squares on that edge, and a blockage over them leaves the router no legal
# way in (DRT-9934).
set pin_strip [expr {round(1.0 * $dbu)}]
foreach inst [macros_of $srams] {
    set box [$inst getBBox]
    set low [$box yMin]
    set high [$box yMax]
    if {[$inst getOrient] eq "MX"} {
        set high [expr {$high - $pin_strip}]
    } else {
        set low [expr {$low + $pin_strip}]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
            [$box xMin] $low [$box xMax] $high
    }
}

# Pins in the committed order
# Each row is centred in its span, on the tracks of its layer. Rows on the
# south edge run west to east, rows on the west and east edges north to south.
set pin_rows [read_pin_order $level]

set pin_depth 0.72
set pin_width 0.20
foreach row $pin_rows {
    lassign $row edge layer pitch span ports
    lassign [dict get $pin_spans $span] low high
    set track [expr {$edge eq "south" ? $site_width : 0.42}]
    set first [snap_down [expr {($low + $high) / 2 - ([llength $ports] - 1) * $pitch / 2}] $track]
    set last [expr {$first + ([llength $ports] - 1) * $pitch}]
    if {$first < $low || $last > $high} {
        error [format "floorplan: %d pins at %.2f um do not fit %s (%.2f to %.2f)" [llength $ports] $pitch $span $low $high]
    }
    set index 0
    foreach port $ports {
        switch $edge {
            south {
                set location [list [expr {$first + $index * $pitch}] [expr {$pin_depth / 2}]]
                set size [list $pin_width $pin_depth]
            }
            west {
                set location [list [expr {$pin_depth / 2}] [expr {$last - $index * $pitch}]]
                set size [list $pin_depth $pin_width]
            }
            east {
                set location [list [expr {$die_width - $pin_depth / 2}] [expr {$last - $index * $pitch}]]
                set size [list $pin_depth $pin_width]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge in %s, %s at %.2f um, %.2f to %.2f um" \
        [llength $ports] $edge $span $layer $pitch $first $last]
}

# Every signal port must have its place in the order
set placed [concat {*}[lmap row $pin_rows {lindex $row 4}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] is missing from flow/pins/$level.pins"
    }
}

save_checkpoint 1_floorplan
