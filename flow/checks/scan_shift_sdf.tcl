foreach lib $::env(SIM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SIM_LANE_NETLIST)
read_verilog $::env(SIM_TOP_NETLIST)
link_design sad_top

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(SIM_LANE_SPEF)
}
read_spef $::env(SIM_TOP_SPEF)
write_sdf -divider / -digits 4 $::env(SIM_SDF)
