# Scan chain stitching by placement

source flow/settings.tcl
load_checkpoint $build_dir/4_spare_cells.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Chains of this level and their ports
set own_chains [dict get {laurel_corr {0 1} laurel_hrx {8 9}} $level]
set band_height [expr {4 * 3.78 * $dbu}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# Trace a clock pin back to its port through buffers, inverters and gates
proc clock_domain {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
    return [list unknown $inverted]
}

# A first synchronizer stage loads a constant or an input port
proc is_first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 1 }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set domain [clock_domain [$inst findITerm CLK]]
    dict lappend domains $domain $inst
}
dict for {domain insts} $domains {
    puts "scan_stitch: clock [lindex $domain 0] (inverted [lindex $domain 1]): [llength $insts] flops"
}

# Order each domain as a serpentine over row bands, south to north
# The first band runs west to east, or east to west with flip set.
proc serpentine {insts flip} {
    global band_height core
    set keyed {}
    foreach inst $insts {
        lassign [center_of $inst] x y
        set band [expr {int(($y - [$core yMin]) / $band_height)}]
        set key [expr {($band + $flip) % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc serpentines {insts} {
    set forward [serpentine $insts 0]
    set flipped [serpentine $insts 1]
    list $forward $flipped [lreverse $forward] [lreverse $flipped]
}

proc distance {from to} {
    lassign [center_of $from] x0 y0
    lassign [center_of $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Join the domains where their ends lie closest
# A serpentine can run four ways. Every way of the first domain is tried,
# each later domain takes the way that starts nearest the end before it, and
# the shortest sum of crossings wins.
set domain_names [lsort [dict keys $domains]]
set best_length ""
foreach first [serpentines [dict get $domains [lindex $domain_names 0]]] {
    set runs [list $first]
    set length 0
    foreach domain [lrange $domain_names 1 end] {
        set tail [lindex $runs end end]
        set nearest ""
        foreach run [serpentines [dict get $domains $domain]] {
            set gap [distance $tail [lindex $run 0]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $run
                set nearest_gap $gap
            }
        }
        lappend runs $nearest
        incr length $nearest_gap
    }
    if {$best_length eq "" || $length < $best_length} {
        set best_runs $runs
        set best_length $length
    }
}
set ordered {}
foreach domain $domain_names run $best_runs {
    foreach inst $run {
        lappend ordered [list $inst $domain]
    }
}
puts [format "scan_stitch: %d clock crossings, %.0f um of wire in all" \
    [expr {[llength $domain_names] - 1}] [expr {double($best_length) / $dbu}]]

# Cut the order into balanced chains
set chain_count [llength $own_chains]
set total [llength $ordered]
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {($index + 1) * $total / $chain_count}]
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
}

# Keep a first synchronizer stage off the end of a chain
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![is_first_sync_stage [lindex $chain $index 0]]} break
    }
    if {$index != $last} {
        set item [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $item
    }
    set chain
}]

proc place_near {inst target} {
    lassign [center_of $target] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "scan_stitch: net $name exists" }
    return $net
}

set tie_high NULL
proc tie_high_net {near} {
    global tie_high block db
    if {$tie_high eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        set tie_high [new_net scan_lockup_tie_net]
        [$inst findITerm L_HI] connect $tie_high
        place_near $inst $near
    }
    return $tie_high
}

# Give a port a net of its own, dropping a tie cell that held it
proc free_port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set net [new_net ${port}_scan]
    $bterm connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm getIoType}] OUTPUT]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    return $net
}

# Stitch each chain
set lockups 0
foreach chain $chains number $own_chains {
    set scan_in_net [[$block findBTerm scan_in\[$number\]] getNet]
    set previous_net $scan_in_net
    set previous_domain ""
    set previous_inst NULL
    foreach item $chain {
        lassign $item inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # A lockup latch holds the last bit of one clock until the next clock's edge
            # The latch is placed at the next flop. Its D side, from the far
            # flop, then has the whole cycle, and its Q side the half cycle.
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [tie_high_net $inst]
            set previous_net [new_net scan_lockup_${lockups}_q]
            [$latch findITerm Q] connect $previous_net
            place_near $latch $inst
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        set previous_domain $domain
        set previous_inst $inst
    }

    # Drive the scan output through a buffer at the port
    set port scan_out\[$number\]
    set port_net [free_port_net $port]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$number]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $port_net
    place_near $buffer $previous_inst
    puts "scan_stitch: chain $number, [llength $chain] flops, from scan_in\[$number\] to $port"
}
puts "scan_stitch: $lockups lockup latches"

# Pass the partitions' chains to the top's ports
# Partition u_corrP carries chains 2P and 2P+1.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} { lappend blocks $inst }
}
foreach inst $blocks {
    regexp {(\d+)} [$inst getName] -> index
    for {set bit 0} {$bit < 2} {incr bit} {
        set number [expr {2 * $index + $bit}]
        set port_in [$block findBTerm scan_in\[$number\]]
        set pin_in [$inst findITerm scan_in\[$bit\]]
        if {[$pin_in getNet] ne [$port_in getNet]} {
            $pin_in disconnect
            $pin_in connect [$port_in getNet]
        }
        set pin_out [$inst findITerm scan_out\[$bit\]]
        set port_out [$block findBTerm scan_out\[$number\]]
        if {[$pin_out getNet] ne [$port_out getNet]} {
            set port_net [free_port_net scan_out\[$number\]]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$number]
            [$buffer findITerm A] connect [$pin_out getNet]
            [$buffer findITerm X] connect $port_net
            place_near $buffer $inst
        }
        puts "scan_stitch: chain $number passes through [$inst getName]"
    }
}

save_checkpoint 5_scan_stitch
