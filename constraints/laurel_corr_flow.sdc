# Correlation partition, layout constraints

# Scan enable and test mode stay free here, so that layout repairs the
# shift paths as well as the functional ones.
set core_period 8.680
source constraints/laurel_corr.sdc
