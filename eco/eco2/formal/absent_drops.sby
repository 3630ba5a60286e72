[tasks]
proof
every
register

[options]
mode prove
depth 4
timeout 600

[engines]
smtbmc z3

[script]
read_slang --std 1800-2017 --top absent_drops_harness base_config_decoder.sv laurel_hrx_config_decoder.sv count_rules.sv absent_drops_harness.sv
prep -top absent_drops_harness

[files]
base_config_decoder.sv $ECO2_PROOF_INPUTS/base_config_decoder.sv
proof: laurel_hrx_config_decoder.sv $ECO2_RTL_DIR/top/laurel_hrx_config_decoder.sv
every: laurel_hrx_config_decoder.sv $ECO2_PROOF_INPUTS/every/laurel_hrx_config_decoder.sv
register: laurel_hrx_config_decoder.sv $ECO2_PROOF_INPUTS/register/laurel_hrx_config_decoder.sv
../../../tests/formal/count_rules.sv
absent_drops_harness.sv
