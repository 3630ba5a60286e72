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
proof: read_slang --std 1800-2017 --top packets_dropped_harness laurel_hrx_config_decoder.sv count_rules.sv packets_dropped_harness.sv
bad: read_slang --std 1800-2017 -D FROZEN --top packets_dropped_harness laurel_hrx_config_decoder.sv count_rules.sv packets_dropped_harness.sv
prep -top packets_dropped_harness

[files]
proof: laurel_hrx_config_decoder.sv $ECO1_RTL_DIR/top/laurel_hrx_config_decoder.sv
bad: laurel_hrx_config_decoder.sv ../../../rtl/top/laurel_hrx_config_decoder.sv
count_rules.sv
packets_dropped_harness.sv
