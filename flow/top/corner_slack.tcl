# SLACK BY CORNER
# Worst slack, total negative slack and failing ends of setup and hold at
# each corner, a line each, in the log and in the named file.
proc report_corner_slack {file corners} {
  set out [open $file w]
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set line [format "%-5s %-5s WNS %8.3f ns  TNS %9.3f ns  failing %-5d worst at %s" $corner $check \
        [get_property $worst slack] $total [llength $failing] [get_full_name [get_property $worst endpoint]]]
      puts $out $line
      puts $line
    }
  }
  close $out
}
