# Congestion picture of a placed layout

source flow/settings.tcl
set def $::env(PICTURE_DEF)
read_physical_views
read_def $def

# Route it again in the open router with the flow's layers and capacity
# cuts, because the heat map needs a global route of the same session.
set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
global_route -allow_congestion -verbose

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width -display_option {{Heat Maps/Routing Congestion} true} -display_option {Instances/* false} -display_option {Nets/* false} [file rootname $def]_congestion.png
puts "picture: [file rootname $def]_congestion.png"
