source $::env(LANE_SETTINGS)
source $::env(LANE_FLOW)/corners.tcl
source $::env(LANE_FLOW)/hold.tcl
read_db $::env(LANE_BUILD)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL ROUTE
# Metal2 carries most pin access, so it keeps the most room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(LANE_BUILD)/reports
file mkdir $reports

# Global routing leaves timing out. With it, the critical nets kept their
# direct paths across the compare tree and left one gcell edge over its
# capacity there. The repairs that follow still see the timing.
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100 -critical_nets_percentage 0 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100 -critical_nets_percentage 0 -verbose

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# DECAP
source flow/common/decap.tcl
insert_decap_cells
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
set markers [finish_route]
puts "router markers left: $markers"
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(LANE_BUILD)/7_route.odb
