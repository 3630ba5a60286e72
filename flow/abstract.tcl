# Partition abstract and timing view for one corner

source flow/settings.tcl
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Load one corner only, so that the view carries that corner's delays alone
read_db $build_dir/6_detail_place.odb
read_timing_views $corner
read_sdc $flow_sdc
source $rc_script
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
