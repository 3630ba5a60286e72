# Layout picture from a DEF

source flow/settings.tcl
set def $::env(PICTURE_DEF)
read_physical_views
read_def $def

gui::set_display_controls "Instances/*" visible true
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }

# Leave the supply nets out
# The viewer draws every TopMetal2 shape of the supply pins at the pins'
# origin, the die's centre line, as a bright band over the layout.
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file rootname $def].png
puts "picture: [file rootname $def].png"
