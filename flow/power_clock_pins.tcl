# Register clock-pin power of a sign-off power run

set run $::env(POWER_RUN)
set out_dir $::env(POWER_OUT)
puts "power_clock_pins: $run"
set started [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::started} }

# Read the cells, the memories and the routed level
foreach liberty $::env(POWER_LIBS) {
    read_liberty $liberty
}
read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef
puts "power_clock_pins: [elapsed] s loaded"

# Take the run's port loads and pin activity
# activity.tcl fills a table in the ::so namespace, which must exist first.
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
puts "power_clock_pins: [elapsed] s annotated"

# Collect the registers, without the memories
set registers {}
foreach cell [all_registers -cells] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
puts "power_clock_pins: [llength $registers] registers"

# Report them with the run's activity
report_power -instances $registers -format json -digits 8 > $out_dir/registers_run.json

# Stop every pin but the clock, each at its own duty
# The clock pin's internal power depends on the state of D and Q, so the
# duty stays as the run measured it and only the toggle rate goes to zero.
set stopped 0
set missing 0
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            set duty [lindex $::so::activity($name) 1]
        } else {
            set duty 0.5
            incr missing
        }
        set_power_activity -pins $pin -density 0 -duty $duty
        incr stopped
    }
}
puts "power_clock_pins: $stopped pins stopped, $missing of them without a duty in the run"

# Report them again, which leaves the clock pins
report_power -instances $registers -format json -digits 8 > $out_dir/registers_clock.json
puts "power_clock_pins: [elapsed] s done"
