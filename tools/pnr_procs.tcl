# The router's and the tree builder's own commands and options that the top's
# layout stages use, behind procs of neutral names.

# Markers left on the routed design, counted from the router's own check.
proc count_route_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# Opens, dead ends, rings and joints by metal alone.
proc count_wiring_faults {} {
  check_wiring
}

# Extraction for the timer, with the kit's rules.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# The tree builder spends skew on timing unless a limit bounds it.
proc clock_tree_limits {skew} {
  list -max_skew $skew
}

# Evens out the standing clock trees, judged by skew alone.
proc even_clock_trees {skew} {
  repair_clock_tree -max_skew $skew -no_timing -rounds 4
}

# Detailed route of a metal-only change: antenna violations are cured by
# bridges on upper metal, never by a new diode or repeater.
proc route_metal_only {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -bridge_antennas
}
