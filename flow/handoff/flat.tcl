# FLAT DESIGN
# The lane's own netlist in all four places, and each level's parasitics of
# one corner.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_LANE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design sad_top

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  read_spef -path $lane $::env(HANDOFF_LANE_SPEF)
}
read_spef $::env(HANDOFF_TOP_SPEF)
