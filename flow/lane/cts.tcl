source $::env(LANE_SETTINGS)
source $::env(LANE_FLOW)/corners.tcl
source $::env(LANE_FLOW)/hold.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/sram_clock.tcl
read_db $::env(LANE_BUILD)/5_place.odb
read_sdc $::env(LANE_SDC_FUNC)
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# CLOCK TREE
# The fanout limit of 8 holds on clock nets too, so leaves drive 8 sinks at
# most.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  {*}[clock_tree_limits $cts_max_skew]
if {[info exists bist_clock_joined]} {
  source flow/common/bist_clock.tcl
  join_bist_clocks
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY TRUNK
# The lane latency is fixed at one value for all four placements, so buffers
# are added between the clock pin and the tree until the mean sink latency at
# the slow corner reaches it. They stand in a column above the pin.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_y [ord::dbu_to_microns [$pin_box yMax]]
set latency [mean [dict values [clock_sinks slow]]]
puts [format "tree latency %.3f ns at the slow corner" $latency]
set trunk {}
while {$latency < $lane_latency && [llength $trunk] < $trunk_limit} {
  set clock_net [[$block findBTerm clk_core] getNet]
  set y [expr {$trunk_y + 20.0 + 10.0 * [llength $trunk]}]
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $trunk_buffer -location [list $trunk_x $y] \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk $buffer
  estimate_parasitics -placement
  set latency [mean [dict values [clock_sinks slow]]]
  puts [format "trunk of %d: latency %.3f ns" [llength $trunk] $latency]
}

# One trunk buffer adds about 0.13 ns, so each buffer in turn then takes the
# size that brings the mean nearest the target.
foreach buffer $trunk {
  set best {}
  foreach cell $trunk_cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set latency [mean [dict values [clock_sinks slow]]]
    if {$best eq "" || abs($latency - $lane_latency) < [lindex $best 1]} {
      set best [list $cell [expr {abs($latency - $lane_latency)}] $latency]
    }
  }
  replace_cell $buffer [lindex $best 0]
  puts [format "trunk buffer %s: %s, latency %.3f ns" [$buffer getName] [lindex $best 0] [lindex $best 2]]
}
if {$latency < $lane_latency - 0.05 || ![llength $trunk]} {
  error [format "the trunk cannot bring the lane latency to %.2f ns (%.3f ns)" $lane_latency $latency]
}
set_dont_touch $trunk

# SRAM CLOCKS
align_sram_clocks 1 {estimate_parasitics -placement}
detailed_placement

# PORT BUDGETS
# The port delays count from the mean register arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

write_db $::env(LANE_BUILD)/6_cts.odb

# REPORTS
estimate_parasitics -placement
set report_prefix cts
source $::env(LANE_FLOW)/report.tcl
report_clock_groups $reports/cts_clock.rpt {slow fast}
