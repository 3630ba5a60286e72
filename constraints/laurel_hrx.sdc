# Laurel-HRX top-level constraints

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Stream clock
# The stream clock is divided from the core clock outside the block, so it is
# declared at its own port with the core clock as master.
create_generated_clock -name stream_clk -source [get_ports core_clk] -divide_by $stream_divider [get_ports stream_clk]
set stream_period [expr {$stream_divider * $core_period}]
set_clock_uncertainty -setup [expr {0.03 * $stream_period}] [get_clocks stream_clk]
set_clock_uncertainty -hold 0.05 [get_clocks stream_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# A flop input and about 60 um of wire
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Stream interface
set stream_inputs [get_ports {stream_valid stream_data[*]}]
set outside [at_mean_arrival stream_clk]
set_input_delay {*}$outside -max [expr {0.40 * $stream_period}] $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

# Report interface
set report_outputs [get_ports {report_valid report_last report_data[*]}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Scan and test interface
# The tester's share is set by the mode file, because these ports carry data
# only in shift, and in functional timing the chains of the north partitions
# cross the die to reach the scan pins on the south edge.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_port_share * $core_period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {$scan_port_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets
set reset_inputs [get_ports {core_rst_n stream_rst_n}]
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival stream_clk] 0.0 [get_ports stream_rst_n]
# The resets are asserted asynchronously and released through synchronizers,
# so the port path is bounded to one core period instead of a clock edge.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# The synchronizers make the release safe, so no hold check applies from the reset ports.
set_false_path -hold -from $reset_inputs
