source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/hold.tcl
read_db $::env(TOP_BUILD)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# LANE EDGE DIODES
# Every lane input gets a diode beside its pin, and every top gate that a
# lane drives gets one beside it, because the wire on the far side of the
# lane edge is not in this database. The diodes stand just off the lane halo
# and are legalized with the rest.
set diode_master [[ord::get_db] findMaster $antenna_diode]
lassign $lane_halo - halo_y
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master lane_diode_$diodes]
  incr diodes
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} continue
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      if {[$box yMin] <= [$lane_box yMin]} {
        set y [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y - 4.0}]
      } else {
        set y [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      }
    }
  }
}
puts "lane edge diodes: $diodes"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router ends its rounds early once two gain next to nothing, which left
# a track or two over on the spine; a set count of rounds runs them out.
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin
repair_hold route $hold_margin $hold_buffer_percent
detailed_placement
check_placement
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100 -verbose
report_hold_area

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# DECAP
source flow/common/decap.tcl
insert_decap_cells
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
puts "router markers left: [count_route_markers $reports/route_drc.rpt]"
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(TOP_BUILD)/7_route.odb
