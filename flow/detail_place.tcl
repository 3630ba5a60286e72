# Port buffers, design repair and detailed placement

source flow/settings.tcl
load_checkpoint $build_dir/5_scan_stitch.odb

set_routing_layers -signal $signal_layers
source $tech_dir/layer_adjust.tcl
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout (scan enable included)
# The ties are split again first, which drops those that scan stitching left
# without a load. repair_design then lets neighbouring loads share a tie, up
# to the fanout limit.
buffer_ports
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 6_detail_place
