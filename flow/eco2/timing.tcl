source $::env(TOP_SETTINGS)
source $::env(ECO2_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
read_db $::env(ECO2_BUILD)/3_final.odb
set ::clock_tree_built 1
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set mode $::env(ECO2_MODE)
set reports $::env(TOP_BUILD)/reports
read_extracted_parasitics $::env(ECO2_BUILD)/timing_$mode {slow fast} $::env(ECO2_MODE_SDC)

# The change's own paths in each mode: through each net that it made, and
# to each pin that it joined or loaded further. A pin that a mode holds
# constant has no path there and is listed as such.
set block [ord::get_db_block]
set flop ""
foreach iterm [[$block findNet previous_high] getITerms] {
  if {[$iterm isOutputSignal]} { set flop [[$iterm getInst] getName] }
}
if {$flop eq ""} { error "no driver of previous_high" }
set change_nets {eco2_run_next eco2_run_hold previous_high eco2_sad_high_d eco2_read_data_0}
set change_ends [list $flop/SCD $flop/SCE $flop/RESET_B $eco2_accept/D $eco2_sad_high/SCD disp_last]

proc report_change {mode file} {
  global change_nets change_ends
  file delete $file
  foreach item [concat $change_nets $change_ends] {
    if {$item in $change_nets} {
      set where [list -through [get_nets $item]]
    } elseif {[llength [get_ports -quiet $item]]} {
      set where [list -to [get_ports $item]]
    } else {
      set where [list -to [get_pins $item]]
    }
    foreach corner {slow fast} {
      foreach side {max min} {
        set path [lindex [find_timing_paths {*}$where -path_delay $side -scenes $corner -sort_by_slack] 0]
        if {$path eq ""} {
          puts [format "eco2: %-5s %-28s %-4s %-3s no timed path" $mode $item $corner $side]
          continue
        }
        puts [format "eco2: %-5s %-28s %-4s %-3s slack %7.3f ns from %s to %s" $mode $item $corner $side \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
        report_checks {*}$where -path_delay $side -scenes $corner -fields {slew cap fanout} -digits 3 >> $file
      }
    }
  }
}

puts "eco2: $mode mode"
report_corner_slack $reports/eco2_final_${mode}_corners.rpt {slow fast}
report_change $mode $reports/eco2_final_${mode}_change_paths.rpt
