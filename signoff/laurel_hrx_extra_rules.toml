# Top-level DRC with the kit's extra rules, on a copy of the routed top
# The copy (make extra-rules-drc) keeps a layout fixed while the run takes
# hours, so later builds cannot change it under the run.
include = "signoff/laurel_hrx.limits.toml"
design = "designs/laurel_hrx.json"
related_clocks = [["core_clk", "stream_clk"]]
patience = 8

[files]
synth = "build/extra_drc/hrx/synth.v"
def = "build/extra_drc/hrx/final.def"
gds = "build/extra_drc/hrx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laurel_hrx_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "laurel_corr"
lef = "build/extra_drc/abstract/laurel_corr.lef"
gds = "build/extra_drc/corr/final.gds"
report = "build/extra_drc/corr/report.json"
lib = { slow = "build/extra_drc/abstract/laurel_corr_slow_1p08V_125C.lib", typical = "build/extra_drc/abstract/laurel_corr_typ_1p20V_25C.lib", fast = "build/extra_drc/abstract/laurel_corr_fast_1p32V_m40C.lib" }

[decks]
extra_rules = true
