# Global placement

source flow/settings.tcl
load_checkpoint $build_dir/3_power_grid.odb

# Routing layers and capacity seen by the placer
set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl

global_placement -timing_driven -routability_driven -density 0.65

save_checkpoint 4_global_place
