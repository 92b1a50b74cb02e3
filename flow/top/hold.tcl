# HOLD REPAIR
# Hold is repaired with the scan enable free and timed as in shift, so that
# the paths from each flop to the next scan input get their hold cells in the
# same pass as the functional paths. Cells that the repair adds are renamed
# hold_STAGE_N, so that every later stage and check can find them and add up
# their area.
proc repair_hold {stage margin percent} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay -clock clk_core -min 0 $scan_enable
  set_input_delay -clock clk_ahb -min 0 -add_delay $scan_enable
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
  set_case_analysis 0 $scan_enable
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    while {[$block findInst hold_${stage}_$count] ne "NULL"} { incr count }
    $inst rename hold_${stage}_$count
  }
}

proc report_hold_area {} {
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold_* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "hold cells: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" $count $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area]
}
