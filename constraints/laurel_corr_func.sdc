# Correlation partition, functional mode

set core_period 8.680

# Functional mode holds the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the reset from the top's synchronizer, never the bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/laurel_corr.sdc
