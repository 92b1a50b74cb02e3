source $::env(TOP_SETTINGS)
source $::env(ECO1_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
read_db $::env(ECO1_BUILD)/3_clock_scan.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set out $::env(ECO1_BUILD)

# Released cells are held where they are for the whole stage, since antenna
# repair legalizes its diodes too.
set held {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco1] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# CHANGED NETS
# Every net that a new cell touches lost or gained a pin. Those nets lose
# their wires and are routed again, and every other wire stays.
global_route -start_incremental
set nets {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco1] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
set rerouted 0
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco1: [dict size $nets] nets touched, $rerouted of them released nets whose wires are routed again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter 64
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement
set markers [count_route_markers $reports/eco1_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco1_antennas.rpt]
puts "router markers $markers, wiring faults $faults, antenna violations $antennas"
foreach inst $held { $inst setPlacementStatus PLACED }
write_db $out/4_route.odb

# REPORTS
read_extracted_parasitics $out/4_route {slow fast} $::env(TOP_SDC_FUNC)
report_corner_slack $reports/eco1_route_corners.rpt {slow fast}
report_clock_groups $reports/eco1_route_clock.rpt {slow fast}
set report_mode eco1_route
source $::env(TOP_FLOW)/report.tcl
