# Global placement

source flow/settings.tcl
load_checkpoint $build_dir/3_power_grid.odb

# Routing layers and capacity seen by the placer
set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl

# Give every constant pin a tie cell of its own
# Flops without a reset have RESET_B tied high, 1,600 of them on one net at
# the top. Left whole, that net is buffered into a tree by the placer. Flow
# timing takes a tie net as constant and never repairs its slew, but sign-off
# does time it, and the routed tree broke the slew limit at its weak leaves.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

global_placement -timing_driven -routability_driven -density 0.65

save_checkpoint 4_global_place
