# Correlation partition, scan shift mode

set core_period 40.0

# Shift mode holds every scan multiplexer on its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/laurel_corr.sdc
