source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
source $::env(TOP_FLOW)/hold.tcl
read_db $::env(ECO2_BUILD)/2_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set out $::env(ECO2_BUILD)
set reports $::env(TOP_BUILD)/reports

write_db $out/3_final.odb
write_def $out/3_final.def

# REPORTS
# Both modes on the extracted wires at both corners.
read_extracted_parasitics $out/3_final {slow fast} $::env(TOP_SDC_FUNC)
report_hold_area
report_corner_slack $reports/eco2_final_corners.rpt {slow fast}
report_clock_groups $reports/eco2_final_clock.rpt {slow fast}

# The change's own paths, through each net that it made.
set file $reports/eco2_final_change_paths.rpt
file delete $file
foreach net {eco2_run_next eco2_run_hold previous_high eco2_sad_high_d eco2_read_data_0} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "eco2: %-18s %-4s %-3s slack %7.3f ns to %s" $net $corner $side \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      report_checks -through [get_nets $net] -path_delay $side -scenes $corner -fields {slew cap fanout} >> $file
    }
  }
}
set report_mode eco2_final
source $::env(TOP_FLOW)/report.tcl

read_sdc $::env(TOP_SDC_SHIFT)
set_propagated_clock [all_clocks]
source $::env(PNR_AFTER_SDC)
puts "shift mode"
report_corner_slack $reports/eco2_final_shift_corners.rpt {slow fast}
