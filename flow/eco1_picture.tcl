# Picture of ECO 1's cells and nets

source flow/settings.tcl
read_physical_views
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Keep the macros, the ECO's cells and its new and changed nets
# This session is never saved, so it removes every other cell and wire to
# let the ECO stand out at the scale of the die.
set kept [split [string trim [read [open $::env(PICTURE_NETS)]]] \n]
set kept_nets [dict create]
foreach name $kept {
    dict set kept_nets $name 1
}
foreach net [$block getNets] {
    if {[dict exists $kept_nets [$net getName]] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match eco1_* [$inst getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "picture: [llength $kept] nets kept, $removed cells left out"

# Draw the die and the ECO's region
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$options [file rootname $::env(PICTURE_OUT)]_die.png
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -width 1600 {*}$options [file rootname $::env(PICTURE_OUT)]_area.png
puts "picture: [file rootname $::env(PICTURE_OUT)]_die.png and _area.png"
