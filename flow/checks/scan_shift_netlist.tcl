foreach lef $::env(SIM_LEFS) {
  read_lef $lef
}
read_def $::env(SIM_DEF)
write_verilog $::env(SIM_NETLIST)
