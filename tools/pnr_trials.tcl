# The router's trials, for stages that try a change on the routed design and
# may take it back, wires and parasitics included.
proc begin_layout_trial {} {
  begin_trial
}

proc end_layout_trial {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}
