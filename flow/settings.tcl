# Flow settings for every stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set tech_dir $::env(TECH_DIR)
set corner slow_1p08V_125C
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set_thread_count 4

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rcx_rules $platform_dir/rcx_patterns.rules

# Layer RC of the estimates
# The platform's setRC.tcl is not read. Its table came from other designs, gives
# TopMetal1 nothing and 2 ohm per via cut, so make fit-layer-rc fits this one
# to the extraction of both levels.
set rc_script flow/layer_rc.tcl

# Memories and hardened blocks of each level
set sram_by_level {
    laurel_corr {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
    laurel_hrx {RM_IHPSG13_1P_512x32_c2_bm_bist}
}
set srams [dict get $sram_by_level $level]
set partitions {}
if {$level eq "laurel_hrx"} {
    set partitions laurel_corr
    set partition_dir $::env(PARTITION_DIR)
}

# Constraints
# LAYOUT_SDC names other constraints for a trial run off the make flow.
set flow_sdc constraints/${level}_flow.sdc
if {[info exists ::env(LAYOUT_SDC)]} { set flow_sdc $::env(LAYOUT_SDC) }

# Scan twin of each plain flop
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Flow limits
set signal_layers [dict get {laurel_corr Metal2-Metal5 laurel_hrx Metal2-TopMetal1} $level]
set dont_use [split [string trim [read [open $tech_dir/dont_use.txt]]] \n]
set clock_cells [split [string trim [read [open $tech_dir/clock_cells.txt]]] \n]
set hold_cells [split [string trim [read [open $tech_dir/hold_buffers.txt]]] \n]

# Pin order of a level: rows of edge, layer, pitch, span and ports
proc read_pin_order {level} {
    set ::pin_order_rows {}
    source flow/pins/$level.pins
    return $::pin_order_rows
}
proc pin_row {edge layer pitch span ports} {
    set names {}
    foreach port $ports {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
        } else {
            lappend names $port
        }
    }
    lappend ::pin_order_rows [list $edge $layer $pitch $span $names]
}

proc read_physical_views {} {
    global tech_lef cell_lef srams sram_dir partitions partition_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    foreach partition $partitions {
        read_lef $partition_dir/$partition.lef
    }
}

proc read_timing_views {corner {scene ""}} {
    global platform_dir srams sram_dir partitions partition_dir
    set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$options $platform_dir/lib/sg13g2_stdcell_$corner.lib
    # The SRAM views name the fast corner at -55 C where the cells use -40 C
    set sram_corner [string map {m40C m55C} $corner]
    foreach sram $srams {
        read_liberty {*}$options $sram_dir/lib/${sram}_$sram_corner.lib
    }
    foreach partition $partitions {
        read_liberty {*}$options $partition_dir/${partition}_$corner.lib
    }
}

# Load a checkpoint with its timing views and constraints
proc load_checkpoint {checkpoint} {
    global corner flow_sdc rc_script dont_use
    set ::loaded_corners {}
    read_db $checkpoint
    read_timing_views $corner
    read_sdc $flow_sdc
    source $rc_script
    set_dont_use $dont_use
}

# Hold margin at the memories
# Hold into IHP's SRAMs needs 0.1 ns in hand to pass sign-off, against 0.03 ns
# for the registers. Their clock pins get 0.07 ns of hold uncertainty over the
# clock's 0.05 ns, and repair then adds the common 0.03 ns margin. The flow
# sets it after each reading of the constraints; sign-off never sees it.
proc set_memory_hold_margin {} {
    global srams
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $srams} {
            set_clock_uncertainty -hold 0.12 [get_pins [$inst getName]/A_CLK]
        }
    }
}

# Load a checkpoint with the setup and the hold corner side by side
# A session that estimates from the placement alone scales each corner's wires
# in the layer table; the global-route and routed stages read scaled parasitics.
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
proc load_corners {checkpoint {estimates routes}} {
    global repair_corners flow_sdc rc_script dont_use
    set ::loaded_corners $repair_corners
    set ::placement_estimates [expr {$estimates eq "placement"}]
    define_corners {*}$repair_corners
    read_db $checkpoint
    foreach corner $repair_corners {
        read_timing_views $corner $corner
    }
    read_sdc $flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_memory_hold_margin
    }
    source $rc_script
    set_dont_use $dont_use
}

# Long nets
# Repair to the Liberty limits leaves drive-1 cells on nets of a millimetre,
# whose slow edges the estimates time poorly. A net with more wire than a
# drive-1 cell takes within the slew target is held to that target at the
# slow corner: a buffer or inverter that drives it is sized up, and another
# driver gets a buffer after it, sized the same way. Repair also cuts any wire
# longer than a drive-4 buffer takes within the target. The specification
# derives the three figures in its section Long nets.
set long_net_length 400.0
set long_net_wire 1200.0
set long_net_slew 0.5

# Half the perimeter of the box round a net's pins, in um
proc net_span {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] < 2} { return 0.0 }
    set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
    set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($width + $height) / double($dbu)}]
}

# Timing object of a database instance or pin name
proc sta_name {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

# Hold the long nets to the slew target
proc size_long_nets {} {
    global long_net_length long_net_slew dont_use
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {long 0 resized 0 buffered 0 over 0}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        if {[net_span $net] <= $long_net_length} continue
        set inst [$driver getInst]
        set pin [get_pins -quiet [sta_name [$inst getName]/[[$driver getMTerm] getName]]]
        if {[llength $pin] != 1 || [llength [get_property $pin clocks]]} continue
        dict incr counts long
        if {[get_property $pin slew_max] <= $long_net_slew} continue

        # Buffer a driver that has no larger size of its own
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} {
            set number [dict get $counts buffered]
            set location [$inst getLocation]
            set buffer [insert_buffer -net [get_nets [sta_name [$net getName]]] -buffer_cell sg13g2_buf_2 \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name long_net_buffer_$number -net_name long_net_$number]
            set inst [$block findInst [get_full_name $buffer]]
            set pin [get_pins [sta_name [get_full_name $buffer]]/X]
            set kind buf
            set drive 2
            dict incr counts buffered
        }

        # Size the driver up until the edge meets the target
        set sized 0
        while {[get_property $pin slew_max] > $long_net_slew && $drive < 16} {
            set larger sg13g2_${kind}_[expr {2 * $drive}]
            if {$larger in $dont_use} break
            replace_cell [get_cells [sta_name [$inst getName]]] $larger
            set drive [expr {2 * $drive}]
            set sized 1
        }
        dict incr counts resized $sized
        if {[get_property $pin slew_max] > $long_net_slew} { dict incr counts over }
    }
    puts [format "long_nets: %d nets over %.0f um, %d drivers sized up, %d buffered, %d still over %.2f ns" \
        [dict get $counts long] $long_net_length [dict get $counts resized] [dict get $counts buffered] \
        [dict get $counts over] $long_net_slew]
}

# Put back the LEF's cut resistance
# set_layer_rc -via in the layer table writes the cut resistance of the
# database, which extraction reads as well. Sign-off extracts with the LEF's
# values, so every routed stage restores them before it extracts.
proc set_lef_cut_resistance {} {
    global tech_lef
    set channel [open $tech_lef]
    set lef_layer ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set lef_layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
            set lef_layer ""
        } elseif {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $lef_layer]
            if {[$tech_layer getType] eq "CUT"} {
                $tech_layer setResistance $ohms
            }
        }
    }
    close $channel
}

# Count the violations that the last detailed route left, from its report
proc count_route_violations {report} {
    if {![file exists $report]} { error "no router report $report" }
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# Read parasitics at one corner's capacitance
# Sign-off extracts once and scales the capacitance of each corner by the
# SPEF's C_UNIT, so a corner reads a copy with its own C_UNIT line, at the
# scale that the layer table gives the placement estimates. In a session of
# one corner the copy serves every corner.
proc read_corner_parasitics {spef_corner spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regexp -indices -lineanchor {^\*C_UNIT ([0-9.eE+-]+) \w+$} $text span unit_value]} {
        error "no C_UNIT line in $spef"
    }
    set scale [dict get $::capacitance_scale $spef_corner]
    set unit [expr {[string range $text {*}$unit_value] * $scale}]
    set copy [file rootname $spef]_c$spef_corner.spef
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text {*}$unit_value $unit]
    close $channel
    if {[llength $::loaded_corners]} {
        read_spef -corner $spef_corner $copy
    } else {
        read_spef $copy
    }
    file delete $copy
    puts "parasitics: [file tail $spef] at $spef_corner, capacitance x$scale"
}

# Corners of the session
proc session_corners {} {
    return [expr {[llength $::loaded_corners] ? $::loaded_corners : [list $::corner]}]
}

# Capacitance factor of each clock net on its global routes
# The layer table fits the clock nets apart, and a net's factor weighs the
# clock values against the layers' by the length of its guides on each layer.
proc clock_net_factors {} {
    set factors [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set layers 0.0
        set clocks 0.0
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $::clock_layer_capacitance $layer]} continue
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy])}]
            set layers [expr {$layers + $length * [dict get $::layer_capacitance $layer]}]
            set clocks [expr {$clocks + $length * [dict get $::clock_layer_capacitance $layer]}]
        }
        if {$layers > 0.0} {
            dict set factors [string map {\\ {}} [$net getName]] [expr {$clocks / $layers}]
        }
    }
    return $factors
}

# Scale the capacitance of some nets of a SPEF file, each by its own factor
proc scale_net_capacitance {spef factors} {
    set channel [open $spef]
    set lines [split [read $channel] \n]
    close $channel
    set keys [dict create]
    set factor ""
    set in_caps 0
    set scaled 0
    set out {}
    foreach line $lines {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $factors $name]} { dict set keys *$index [dict get $factors $name] }
        } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> key total]} {
            set factor [expr {[dict exists $keys $key] ? [dict get $keys $key] : ""}]
            if {$factor ne ""} {
                set line "*D_NET $key [expr {$total * $factor}]"
                incr scaled
            }
        } elseif {[string match {\*CAP*} $line]} {
            set in_caps [expr {$factor ne ""}]
        } elseif {[string match {\**} $line]} {
            set in_caps 0
        } elseif {$in_caps && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
            set line "$head[expr {$value * $factor}]"
        }
        lappend out $line
    }
    set channel [open $spef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    return $scaled
}

# Time the global routes at each corner's capacitance
# The estimate is written with the layers' nominal values, its clock nets
# take their own fitted capacitance, and each corner reads it back at its
# scale. The router's own estimate gives the slack of every corner wrongly
# once any value differs between corners.
proc estimate_global_routes {name} {
    global build_dir
    set spef $build_dir/$name.spef
    estimate_parasitics -global_routing -spef_file $spef
    set factors [clock_net_factors]
    foreach spef_corner [session_corners] {
        set written [file rootname $spef]_$spef_corner.spef
        if {![file exists $written]} { set written $spef }
        set scaled [scale_net_capacitance $written $factors]
        puts "parasitics: [file tail $written], $scaled clock nets at their own capacitance"
        read_corner_parasitics $spef_corner $written
    }
}

# Extract the routed layout and time it on that extraction
proc time_extracted {name} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    foreach spef_corner [session_corners] {
        read_corner_parasitics $spef_corner $build_dir/$name.spef
    }
}

proc save_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "checkpoint: $build_dir/$name.odb"
}

# Stage figures at each loaded corner
proc report_stage {name} {
    global build_dir level
    set report_dir $build_dir/reports
    file mkdir $report_dir
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set summary [open $report_dir/$name.summary w]
    puts $summary "level $level stage $name"
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    puts $summary [format "core_area_um2 %.0f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {side label} {max setup min hold} {
            puts $summary [format "%s_wns_%s_ns %.3f" $label $scene [worst_slack -$side -scene $scene]]
            puts $summary [format "%s_tns_%s_ns %.3f" $label $scene [total_negative_slack -$side -scene $scene]]
        }
    }
    close $summary
    set channel [open $report_dir/$name.summary]
    puts -nonewline [read $channel]
    close $channel
}
