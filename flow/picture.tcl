# Layout picture from a DEF

source flow/settings.tcl
set def $::env(PICTURE_DEF)
read_physical_views
read_def $def

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width [file rootname $def].png
puts "picture: [file rootname $def].png"
