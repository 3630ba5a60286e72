# Top-level sign-off set-up
include = "signoff/laurel_hrx.limits.toml"
design = "designs/laurel_hrx.json"
related_clocks = [["core_clk", "stream_clk"]]

[files]
synth = "build/hrx/synth.v"
def = "build/hrx/final.def"
gds = "build/hrx/final.gds"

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

# Die of release 1.5, derived from the new netlists by the outline rule
# (specification, section Floorplan), at least 5% under release 1.4's
# 13,133,716 um2
[[goal]]
figure = "die_area_um2"
max = 12261538
