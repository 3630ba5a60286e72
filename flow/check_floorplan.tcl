# Floorplan and scan check of a placed layout

source flow/settings.tcl
set def $::env(CHECK_DEF)
read_physical_views
read_def $def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# The core keeps equal margins to the die; rows may be cut at any edge
set rows_x [lmap row [$block getRows] {[$row getBBox] xMin}]
set rows_y [lmap row [$block getRows] {[$row getBBox] yMin}]
set margin_x [expr {[tcl::mathfunc::min {*}$rows_x] - [$die xMin]}]
set margin_y [expr {[tcl::mathfunc::min {*}$rows_y] - [$die yMin]}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
    [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass: $message"
    } else {
        puts "check_floorplan: FAIL: $message"
        incr failures
    }
}
proc um {value} { global dbu; expr {$value / $dbu} }

# Targets of this level
set utilization_target [dict get {laurel_corr 53.0 laurel_hrx 52.0} $level]
set aspect_target [dict get {laurel_corr 1.0 laurel_hrx 0.5} $level]
set halo 20.0
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# Collect cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
proc macros_of {masters} {
    global macros
    lsort -dictionary [lmap inst $macros {
        if {[[$inst getMaster] getName] ni $masters} continue
        $inst getName
    }]
}

# Outline and utilization
# The outline is frozen (specification, section Floorplan); cells that repairs
# add raise utilization within the band that the specification states.
lassign [dict get {
    laurel_corr {1156.80 1160.46 1136.64 1137.78 50.0 55.0}
    laurel_hrx {4937.28 2483.46 4917.12 2460.78 49.0 54.0}
} $level] die_width die_height frozen_core_width frozen_core_height band_low band_high
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um (frozen %.2f x %.2f)" [um [$die dx]] [um [$die dy]] $die_width $die_height]
check [expr {abs($core_width - $frozen_core_width) < 0.001 && abs($core_height - $frozen_core_height) < 0.001}] \
    [format "core %.2f x %.2f um (frozen %.2f x %.2f)" $core_width $core_height $frozen_core_width $frozen_core_height]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {$utilization >= $band_low && $utilization <= $band_high}] \
    [format "utilization %.1f%% in %.0f%% to %.0f%% about the target %.0f%% (cells %.0f um2, macros %.0f um2)" \
        $utilization $band_low $band_high $utilization_target $cell_area $macro_area]
set aspect [expr {$core_height / $core_width}]
check [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] \
    [format "core aspect %.3f against %.3f" $aspect $aspect_target]

# Macro orientation and place
proc macro_box {name} {
    global block
    return [[$block findInst $name] getBBox]
}
proc orientation_of {name} {
    global block
    [$block findInst $name] getOrient
}
set near [expr {round($halo * $dbu)}]
if {$level eq "laurel_corr"} {
    foreach name [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
        set box [macro_box $name]
        check [expr {[orientation_of $name] eq "R0" && [$core yMax] - [$box yMax] <= $near}] \
            "peak memory $name on the north edge, R0 (is [orientation_of $name])"
    }
    foreach name [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] {
        set box [macro_box $name]
        check [expr {[orientation_of $name] eq "MX" && [$box xMin] - [$core xMin] <= $near && [$box yMin] - [$core yMin] <= $near}] \
            "reference memory $name in the south-west corner, MX (is [orientation_of $name])"
        set pin_start [expr {[$box xMax] + $near}]
    }
} else {
    # Partitions 83 sites apart, each on the top's site, row and track grid
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set track_y [expr {round(0.42 * $dbu)}]
    set previous ""
    set channels {}
    foreach name [macros_of laurel_corr] {
        set box [macro_box $name]
        check [expr {[orientation_of $name] eq "R0" && [$core yMax] - [$box yMax] <= $near}] \
            "partition $name on the north edge, R0 (is [orientation_of $name])"
        if {$previous ne ""} {
            set channel [expr {[$box xMin] - [$previous xMax]}]
            lappend channels [list [$previous xMax] [$box xMin] [$box yMin] [$box yMax]]
            check [expr {$channel == 83 * $site_width}] [format "channel before %s is %.2f um (83 sites, at most 40 um)" $name [um $channel]]
        }
        set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0
            && [$box xMin] % $site_width == 0 && [$box yMin] % $track_y == 0}]
        check $on_grid [format "partition %s origin (%.2f, %.2f) on the site, row and track grid" $name [um [$box xMin]] [um [$box yMin]]]
        set previous $box
    }

    # No row in a channel, since no grid can feed it there
    set channel_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach channel $channels {
            lassign $channel left right low high
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} { incr channel_rows }
        }
    }
    check [expr {$channel_rows == 0}] "$channel_rows rows in the channels between partitions"
    foreach name [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
        set box [macro_box $name]
        check [expr {[orientation_of $name] eq "MX" && [$box yMin] - [$core yMin] <= $near}] \
            "buffer memory $name on the south edge, MX (is [orientation_of $name])"
    }
}

# Keep-outs: no cell inside a macro halo, no signal layer below Metal5 over a memory
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $near && [$box xMin] < [$keep_out xMax] + $near &&
            [$box yMax] > [$keep_out yMin] - $near && [$box yMin] < [$keep_out yMax] + $near} {
            incr intruders
            if {$intruders <= 5} { puts "check_floorplan: [$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside the $halo um macro halos"
# A strip of up to 1 um along the pin edge may stay open for pin access
set pin_strip [expr {round(1.0 * $dbu)}]
foreach macro $macros {
    if {[[$macro getMaster] getName] ni $srams} continue
    set box [$macro getBBox]
    set covered {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
            [$shape yMin] <= [$box yMin] + $pin_strip && [$shape yMax] >= [$box yMax] - $pin_strip} {
            lappend covered [[$shape getTechLayer] getName]
        }
    }
    set missing [lmap layer {Metal1 Metal2 Metal3 Metal4} { expr {$layer in $covered ? [continue] : $layer} }]
    check [expr {![llength $missing]}] "routing blocked over [$macro getName] (missing: $missing)"
}

# Pin sides and layers
proc side_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    list $best $x $y [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set layer_order [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set top_index [lsearch $layer_order $top_layer]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [side_of $bterm] side x y layer
    if {$level eq "laurel_corr"} {
        set expected south
        if {$side eq "south" && $x < $pin_start} { set side south-of-reference }
    } elseif {[regexp {^(core_clk|stream_clk|core_rst_n|stream_rst_n|stream_)} $name]} {
        set expected west
    } elseif {[regexp {^report_} $name]} {
        set expected east
    } else {
        set expected south
    }
    if {$side ne $expected} { lappend wrong_side "$name ($side)" }
    if {[lsearch $layer_order $layer] > $top_index} { lappend wrong_layer "$name ($layer)" }
}
check [expr {![llength $wrong_side]}] "pin sides [expr {[llength $wrong_side] ? "wrong: [lrange $wrong_side 0 9]" : "as planned"}]"
check [expr {![llength $wrong_layer]}] "pins at or below $top_layer [lrange $wrong_layer 0 9]"

# Pin order as committed, on the layers and at the pitch of each row
set ordered {}
set order_faults {}
foreach row [read_pin_order $level] {
    lassign $row edge layer pitch span ports
    set step [expr {round($pitch * $dbu)}]
    set previous ""
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { lappend order_faults "$port (no such port)"; continue }
        dict set ordered $port 1
        lassign [side_of $bterm] side x y pin_layer
        if {$side ne $edge || $pin_layer ne $layer} { lappend order_faults "$port ($side, $pin_layer)" }
        set position [expr {$edge eq "south" ? $x : -$y}]
        if {$previous ne "" && $position - $previous != $step} {
            lappend order_faults [format "%s (%.2f um after the previous pin)" $port [um [expr {$position - $previous}]]]
        }
        set previous $position
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $ordered [$bterm getName]]} continue
    lappend order_faults "[$bterm getName] (not in the order)"
}
check [expr {![llength $order_faults]}] \
    "pins in the order of flow/pins/$level.pins [expr {[llength $order_faults] ? "except [lrange $order_faults 0 9]" : ""}]"

# Routing layers of the flow and the grid
check [expr {[lindex [split $signal_layers -] end] eq $top_layer}] "flow routes signals on $signal_layers, limit $top_layer"
set grid_layers {}
set wide_top_metal2 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $grid_layers} { lappend grid_layers $layer }
            if {$layer eq "TopMetal2" && min([$wire getDX], [$wire getDY]) > 5.0 * $dbu} { incr wide_top_metal2 }
        }
    }
}

# Metal5 straps of the core grid: each centred over a rail of its own net,
# at most one a net for each TopMetal1 pitch of 75.6 um
set memory_boxes [lmap macro $macros {
    expr {[[$macro getMaster] getName] in $srams ? [$macro getBBox] : [continue]}
}]
set strap_faults {}
set strap_count 0
foreach net_name {VDD VSS} {
    set rails {}
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getDX] <= [$wire getDY]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "Metal1"} {
                dict set rails [expr {([$wire yMin] + [$wire yMax]) / 2}] 1
            } elseif {$layer eq "Metal5" && [$wire getDY] >= 2 * $dbu && [$wire getDX] >= 10 * $dbu} {
                set over_memory 0
                foreach memory $memory_boxes {
                    if {[$wire xMax] > [$memory xMin] && [$wire xMin] < [$memory xMax] &&
                        [$wire yMax] > [$memory yMin] - $near && [$wire yMin] < [$memory yMax] + $near} { set over_memory 1 }
                }
                if {!$over_memory} { dict set straps [expr {([$wire yMin] + [$wire yMax]) / 2}] 1 }
            }
        }
    }
    set previous ""
    foreach y [lsort -integer [dict keys $straps]] {
        incr strap_count
        if {![dict exists $rails $y]} { lappend strap_faults [format "%s strap at %.2f um over no %s rail" $net_name [um $y] $net_name] }
        if {$previous ne "" && $y - $previous < round(75.6 * $dbu)} {
            lappend strap_faults [format "%s straps %.2f um apart at %.2f um" $net_name [um [expr {$y - $previous}]] [um $y]]
        }
        set previous $y
    }
}
check [expr {$strap_count > 0 && ![llength $strap_faults]}] \
    "$strap_count Metal5 straps over the logic, each over a rail of its net, one a net each 75.6 um [lrange $strap_faults 0 5]"
set supply_index [lsearch $layer_order $top_supply_layer]
set above [lmap layer $grid_layers { expr {[lsearch $layer_order $layer] > $supply_index ? $layer : [continue]} }]
check [expr {![llength $above]}] "grid on [lsort $grid_layers], none above $top_supply_layer"
check [expr {$wide_top_metal2 == 0}] "$wide_top_metal2 TopMetal2 lines wider than 5 um"
foreach net {VDD VSS} {
    set pin_layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    check [expr {$pin_layers eq $top_supply_layer}] "$net pins on $top_supply_layer (found: $pin_layers)"
}

# Scan chains
proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}
proc is_scan_flop {inst} { expr {[[$inst getMaster] findMTerm SCD] ne "NULL"} }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return unknown }
        set cell [$driver getInst]
        set input [expr {[regexp {lgcp} [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {[$cell findITerm $input] eq "NULL"} { return [$cell getName] }
        set net [[$cell findITerm $input] getNet]
    }
    expr {$net eq "NULL" ? "unknown" : [[lindex [$net getBTerms] 0] getName]}
}

# Next element of a chain behind a net, through repeaters
proc next_in_chain {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list partition $inst $bit]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

set chain_numbers [dict get {laurel_corr {0 1} laurel_hrx {0 1 2 3 4 5 6 7 8 9}} $level]
set in_chain {}
foreach number $chain_numbers {
    set net [[$block findBTerm scan_in\[$number\]] getNet]
    set flops {}
    set previous_clock ""
    set lockup_seen 0
    set problem ""
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] successors after [llength $flops] flops: [lmap item $next {lindex $item 0}]"
            break
        }
        lassign [lindex $next 0] kind object bit
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$number\]"} { set problem "ends at $object" }
            break
        } elseif {$kind eq "lockup"} {
            set lockup_seen 1
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "partition"} {
            regexp {(\d+)} [$object getName] -> index
            if {2 * $index + $bit != $number} { set problem "enters [$object getName] scan_in\[$bit\]" }
            set net [[$object findITerm scan_out\[$bit\]] getNet]
            lappend flops partition
        } else {
            if {[dict exists $in_chain $object]} { set problem "[$object getName] is in two chains"; break }
            dict set in_chain $object $number
            set clock [clock_root $object]
            if {$previous_clock ne "" && $clock ne $previous_clock && !$lockup_seen} {
                set problem "clock changes from $previous_clock to $clock at [$object getName] without a lockup latch"
            }
            set previous_clock $clock
            set lockup_seen 0
            lappend flops $object
            set net [[$object findITerm Q] getNet]
        }
    }
    # A first synchronizer stage loads a constant or a port
    set last [lindex $flops end]
    if {$problem eq "" && $last ne "partition" && $last ne ""} {
        set data_net [[$last findITerm D] getNet]
        set driver [expr {$data_net eq "NULL" ? "NULL" : [driver_of $data_net]}]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set problem "ends on the first synchronizer stage [$last getName]"
        }
    }
    check [expr {$problem eq "" && [llength $flops]}] \
        "chain $number from scan_in\[$number\] to scan_out\[$number\], [llength $flops] elements $problem"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
check [expr {$plain_flops == 0}] "$plain_flops flops without scan"
check [expr {[dict size $in_chain] == $scan_flops}] "[dict size $in_chain] of $scan_flops scan flops on a chain"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $def"
    exit 1
}
puts "check_floorplan: all checks passed on $def"
