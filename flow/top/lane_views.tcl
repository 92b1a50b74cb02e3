set_thread_count $::env(PNR_THREADS)

# PLACED LANE
# One corner a session, so that each view keeps its own delays.
foreach lib $::env(TOP_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_BUILD)/5_place.odb
read_sdc $::env(TOP_LANE_VIEWS)/sad_lane_views.sdc
source $::env(KIT_RC)

# The placed lane has no clock tree yet. A buffer at its clock pin stands in
# for the first cell of the tree, or the pin would load the top with the whole
# clock net, and the registers take the lane latency of this corner as an
# ideal latency, which the views then carry.
source $::env(TOP_SETTINGS)
insert_buffer -net clk_core -buffer_cell $trunk_buffer -buffer_name clock_pin -net_name clock_pin
set_clock_latency [dict get $lane_latency $::env(TOP_VIEW_CORNER)] [get_clocks clk_core]
estimate_parasitics -placement

# VIEWS
# Every layer that the lane uses is blocked over its whole outline, so the
# top crosses it only on TopMetal2.
if {$::env(TOP_VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_LANE_LEF)
}
write_timing_model -library_name sad_lane_$::env(TOP_VIEW_CORNER) -cell_name sad_lane \
  $::env(TOP_LANE_VIEWS)/sad_lane_$::env(TOP_VIEW_CORNER).lib
