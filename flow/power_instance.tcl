# Workload power of one instance from the gate-level SAIF

set label $::env(POWER_LABEL)
set out_dir $::env(POWER_OUT)
puts "power_instance: $label"
set started [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::started} }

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
read_spef $::env(POWER_SPEF)
puts "power_instance: [elapsed] s loaded $::env(POWER_LAYOUT)"

# Take the mode's port drivers and loads, without its clocks
# The timer starts its activity propagation only from pins that are not
# clocks, and never crosses a clock-to-output arc, so the session defines
# no clock and every pin keeps the activity of the run.
source $::env(POWER_PORTS)

# Annotate the instance's pins from its scope of the SAIF
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "power_instance: [elapsed] s read $::env(POWER_SAIF) at $::env(POWER_SCOPE)"

# Count the signal pins of cells and how many the SAIF set
set pins 0
set annotated 0
set missing [open $out_dir/$label.unannotated w]
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin direction] ni {input output bidirect}} {
            continue
        }
        if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated
        } else {
            puts $missing "[get_full_name $pin] [get_property $pin activity]"
        }
    }
}
close $missing
set summary [open $out_dir/$label.pins w]
puts $summary "pins $pins"
puts $summary "annotated $annotated"
close $summary
puts "power_instance: $annotated of $pins pins annotated"

# Report the power
report_power -format json -digits 8 > $out_dir/$label.json
report_power -digits 4
puts "power_instance: [elapsed] s done"
