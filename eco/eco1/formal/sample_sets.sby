[tasks]
proof
bad

[options]
mode prove
depth 4
timeout 600

[engines]
smtbmc z3

[script]
proof: read_slang --std 1800-2017 --top sample_sets_harness laurel_pkg.sv laurel_hrx_sample_sets.sv count_rules.sv sample_sets_harness.sv
bad: read_slang --std 1800-2017 -D FROZEN --top sample_sets_harness laurel_pkg.sv laurel_hrx_sample_sets.sv count_rules.sv sample_sets_harness.sv
prep -top sample_sets_harness

[files]
proof: laurel_pkg.sv $ECO1_RTL_DIR/common/laurel_pkg.sv
proof: laurel_hrx_sample_sets.sv $ECO1_RTL_DIR/top/laurel_hrx_sample_sets.sv
bad: laurel_pkg.sv ../../../rtl/common/laurel_pkg.sv
bad: laurel_hrx_sample_sets.sv ../../../rtl/top/laurel_hrx_sample_sets.sv
count_rules.sv
sample_sets_harness.sv
