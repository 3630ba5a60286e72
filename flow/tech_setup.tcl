# Technology set-up from the installed PDK

set out_dir [lindex $argv 0]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "tech_setup: wrote $path"
}

# Read the cell names from the slow Liberty
set matches [regexp -all -inline -line {^\s*cell\s*\(\s*"?(sg13g2_\w+)} [read_text $stdcell_lib]]
set cells [lsort -unique [lmap {match name} $matches {set name}]]
if {[llength $cells] < 50} {
    error "tech_setup: only [llength $cells] cells read from $stdcell_lib"
}

# Routing tracks
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um pin grid);
# the top metals keep the platform's tracks.
set tracks ""
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
}
foreach line [split [read_text $platform/make_tracks.tcl] \n] {
    if {[regexp {^make_tracks\s+TopMetal} $line]} { append tracks "$line\n" }
}
if {[llength [regexp -all -inline {TopMetal} $tracks]] != 2} {
    error "tech_setup: TopMetal tracks missing from the platform"
}
write_text $out_dir/tracks.tcl $tracks

# Global routing adjustments
# Metal2 and Metal3 carry most pin access, so they are derated most; no layer
# gets more capacity than the platform gives it.
regexp {set_global_routing_layer_adjustment\s+\S+\s+([0-9.]+)} [read_text $platform/fastroute.tcl] -> platform_adjust
set adjust ""
foreach {layer value} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
    append adjust "set_global_routing_layer_adjustment $layer [expr {max($value, $platform_adjust)}]\n"
}
write_text $out_dir/layer_adjust.tcl $adjust

# Cells kept out of synthesis and repair
regexp {export DONT_USE_CELLS \+= \\\n((?:[^\n]*\\\n)*[^\n]*)} [read_text $platform/config.mk] -> platform_list
set dont_use [regexp -all -inline {sg13g2_\w+} $platform_list]
if {![llength $dont_use]} {
    error "tech_setup: no DONT_USE_CELLS in the platform"
}
# Tristate drivers, latches and the set-reset scan flop are never needed in
# this design; latches are only placed by hand as scan lockups.
foreach cell $cells {
    if {[regexp {^sg13g2_(ebufn|einvn|dlh|dll|sdfbbp|sighold|antenna|fill|decap)} $cell]} {
        lappend dont_use $cell
    }
}
write_text $out_dir/dont_use.txt "[join [lsort -unique $dont_use] \n]\n"

# Clock tree cells
set clock_cells [lsearch -all -inline -regexp $cells {^sg13g2_buf_(2|4|8|16)$}]
write_text $out_dir/clock_cells.txt "[join $clock_cells \n]\n"

# Hold buffers
set hold_cells [lsearch -all -inline -regexp $cells {^sg13g2_dlygate4sd[0-9]_1$}]
if {![llength $hold_cells]} {
    error "tech_setup: no delay cells in $stdcell_lib"
}
write_text $out_dir/hold_buffers.txt "[join $hold_cells \n]\n"
