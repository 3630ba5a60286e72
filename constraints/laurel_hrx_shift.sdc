# Laurel-HRX top level, scan shift mode

# The tester runs both clock ports at 25 MHz, edge-aligned, during shift.
set core_period 40.0
set scan_port_share 0.40
set stream_divider 1

# Shift mode holds every scan multiplexer on its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/laurel_hrx.sdc
