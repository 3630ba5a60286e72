# Top-level sign-off set-up of ECO 2
include = "signoff/laurel_hrx.limits.toml"
name = "laurel_hrx_eco2"
design = "designs/laurel_hrx_eco2.json"
related_clocks = [["core_clk", "stream_clk"]]

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/hrx/final.def"
gds = "build/eco2/hrx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laurel_hrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laurel_hrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "laurel_corr"
lef = "build/corr/abstract/laurel_corr.lef"
gds = "build/corr/final.gds"
lib = { slow = "build/corr/abstract/laurel_corr_slow_1p08V_125C.lib", typical = "build/corr/abstract/laurel_corr_typ_1p20V_25C.lib", fast = "build/corr/abstract/laurel_corr_fast_1p32V_m40C.lib" }

# Scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.868]
output_ns = [0.0, 0.868]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock domain to the next"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "stream_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through two-stage synchronizers"

# The extra rules run on one core and take over an hour on this die
[decks]
extra_rules = false

# Workload power of the receiver, every partition copy counted (specification,
# section Power)
[[goal]]
figure = "power_mw"
max = 48.0

# ECO 2 on the base top's routed layout
# Only Metal1 to Metal4 and the vias between them may change: cells, fill,
# the clock tree, Via4 and every layer above it are held.
[frozen]
start = "build/hrx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's own estimate (specification, section ECO 2): its 25 nets and
# the nets below Metal5 that cross one of the 15 cells whose pins change
[[goal]]
figure = "nets_rerouted"
max = 100
