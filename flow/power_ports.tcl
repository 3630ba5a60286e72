# Port drivers and loads of a mode's constraints, for the power sessions

puts "power_ports: $::env(POWER_SDC)"

# Read the cells, the memories and the routed level
foreach liberty $::env(POWER_LIBS) {
    read_liberty $liberty
}
if {[string match *.odb $::env(POWER_LAYOUT)]} {
    read_db $::env(POWER_LAYOUT)
} else {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_def $::env(POWER_LAYOUT)
}

# Read the constraints behind a built tree and write them out resolved
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
write_sdc -digits 9 $::env(POWER_OUT_SDC)
puts "power_ports: wrote $::env(POWER_OUT_SDC)"
