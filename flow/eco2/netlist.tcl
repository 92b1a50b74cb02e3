read_db $::env(ECO2_START)
write_verilog $::env(ECO2_NETLIST)
