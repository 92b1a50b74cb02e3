# SLACK BY CORNER
# Worst and total negative slack of setup and hold at each corner, one line
# each, in the log and in the named file.
proc report_corners {file corners} {
  set out [open $file w]
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set line [format "%-5s %-5s worst %8.3f ns  total %9.3f ns  failing ends %-5d at %s" $corner \
        [dict get {max setup min hold} $side] [get_property $worst slack] $total [llength $paths] \
        [get_full_name [get_property $worst endpoint]]]
      puts $out $line
      puts $line
    }
  }
  close $out
}
