# Correlation partition constraints

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# A top-level flop input and about 60 um of wire
set_load 0.010 [all_outputs]

# Interface budgets
# Every input is captured by a flop at the pin and every output comes from
# one, so the top and the partition each get half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
