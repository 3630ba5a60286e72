# Laurel-HRX top level, layout constraints

# Scan enable and test mode stay free here, so that layout repairs the
# shift paths as well as the functional ones.
set core_period 8.680
set scan_port_share 0.10
set stream_divider 3
source constraints/laurel_hrx.sdc
