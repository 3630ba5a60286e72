# Correlation partition sign-off set-up
include = "signoff/laurel_corr.limits.toml"
design = "designs/laurel_corr.json"

[files]
synth = "build/corr/synth.v"
def = "build/corr/final.def"
gds = "build/corr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laurel_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laurel_corr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's sample buffer, for the top-level testbench that tests the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Partition pins meet top-level flops on both sides
[[timing.port]]
name = "*"
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared with the scan ports for the top's scan interface; the partition takes the top's synchronized reset and has no synchronizer to bypass"

# Workload power of one copy: its share of the receiver's 48.0 mW when the
# top's own cells take their estimated 9.69 mW (specification, section Power)
[[goal]]
figure = "power_mw"
max = 9.58

# Die of release 1.5, derived from its netlist by the outline rule
# (specification, section Floorplan); the locked limit keeps release 1.4's
[[goal]]
figure = "die_area_um2"
max = 1342421
