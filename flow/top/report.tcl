set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# SUMMARY
puts "timing at the slow corner, $report_mode, lanes by their views in $::env(TOP_LANE_VIEWS)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "standard cells: %d, %.0f um2, %.1f%% of the core outside the macros" \
  $cells $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# WORST PATHS
# One line a path, worst endpoint first: slack, stages, start and end.
proc path_lines {paths} {
  set lines {}
  foreach path $paths {
    set stages 0
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output"} { incr stages }
    }
    lappend lines [format "%8.3f %4d  %-60s %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

set lines [path_lines [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]]
set out [open $reports/${report_mode}_worst_paths.txt w]
puts $out [format "%8s %4s  %-60s %s" slack cells startpoint endpoint]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines 0 9] \n]
puts "worst hold paths"
puts [join [path_lines [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack]] \n]

# LANE BOUNDARY
# The worst paths that leave a lane and that enter one, over all pins and
# over the functional pins alone, which leave out the scan chains.
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
set lane_outputs [get_pins {u_lane*/res_* u_lane*/ld_ready u_lane*/sts_*}]
set lane_inputs [get_pins {u_lane*/ld_* u_lane*/res_ready u_lane*/cfg_* u_lane*/rst_core_n}]
foreach {title selection} [list \
    "lane-to-top paths" [list -from $lanes] \
    "functional lane-to-top paths" [list -through $lane_outputs] \
    "top-to-lane paths" [list -to $lanes] \
    "functional top-to-lane paths" [list -to $lane_inputs]] {
  puts "worst $title"
  puts [join [path_lines [find_timing_paths {*}$selection -path_delay max -group_path_count 4 \
    -endpoint_path_count 1 -sort_by_slack]] \n]
}
report_checks -through $lane_outputs -path_delay max -fields {fanout capacitance slew} -digits 3 \
  > $reports/${report_mode}_lane_to_top.rpt
report_checks -to $lane_inputs -path_delay max -fields {fanout capacitance slew} -digits 3 \
  > $reports/${report_mode}_top_to_lane.rpt

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/${report_mode}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/${report_mode}_hold_paths.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 -format end > $reports/${report_mode}_unconstrained.rpt
