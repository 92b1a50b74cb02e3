# HOLD REPAIR
# Hold is repaired with the scan enable free and timed for hold as in shift,
# so that the paths from each flop to the next scan input and the scan enable
# tree get their hold cells in the same pass as the functional paths.
proc repair_hold {margin} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_enable
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent
  set_case_analysis 0 $scan_enable
}
