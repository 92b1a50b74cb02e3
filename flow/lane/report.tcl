set reports $::env(LANE_BUILD)/reports
file mkdir $reports
if {![info exists report_prefix]} {
  set report_prefix place
}

# CONSTRAINT GAPS
# Unconstrained endpoints, ports without delays and unclocked registers stop
# the stage.
check_setup -verbose > $reports/${report_prefix}_check_setup.rpt
set gaps [string trim [read [set file [open $reports/${report_prefix}_check_setup.rpt]]]]
close $file
if {$gaps ne ""} {
  puts $gaps
  error "the constraints leave gaps, see $reports/${report_prefix}_check_setup.rpt"
}

# SUMMARY
puts "timing at the slow corner, ideal clocks, $report_prefix"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
puts "instances: [llength [[ord::get_db_block] getInsts]]"

# WORST PATHS
# One line a path, worst endpoint first: slack, stages, start and end.
set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
set lines {}
foreach path $paths {
  set points [get_property $path points]
  set stages 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  lappend lines [format "%8.3f %4d  %-60s %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set out [open $reports/${report_prefix}_worst_paths.txt w]
puts $out [format "%8s %4s  %-60s %s" slack cells startpoint endpoint]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines 0 9] \n]

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/${report_prefix}_setup_paths.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 -format end > $reports/${report_prefix}_unconstrained.rpt
