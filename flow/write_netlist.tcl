# Netlist of a checkpoint

read_db $::env(CHECKPOINT)
write_verilog $::env(NETLIST)
