# Laurel-HRX top level, functional mode

set core_period 8.680
set scan_port_share 0.10
set stream_divider 3

# Functional mode holds the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes every reset through its synchronizer, never the bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/laurel_hrx.sdc
