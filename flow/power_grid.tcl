# Power grid

source flow/settings.tcl
load_checkpoint $build_dir/2_scan_swap.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "laurel_corr"} {
    # Partition core grid, supply pins on TopMetal1 for the top to land on
    # Metal5 is left to signals over the logic and carries supply only across
    # the memories, because Metal5 straps parallel to the rails would block
    # the rail-to-TopMetal1 via stacks.
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
} else {
    # Top core grid, supply pins on TopMetal2
    # TopMetal2 straps stay narrower than 5 um, so TM2.bR never applies to them.
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
    add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

    # Partitions joined from TopMetal2 onto their TopMetal1 pins
    define_pdn_grid -name partitions -macro -cells $partitions -grid_over_boundary
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

# Memory grids
# Metal5 straps cross the memories' upright Metal4 supply pins.
define_pdn_grid -name memories -macro -cells $srams -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_power_grid
