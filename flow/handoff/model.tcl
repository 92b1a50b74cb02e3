set corner $::env(HANDOFF_CORNER)
source $::env(HANDOFF_FLOW)/procs.tcl
source $::env(HANDOFF_FLOW)/flat.tcl

# TIMING MODEL
# One corner a session, because with several loaded the fast model would
# take the slow delays.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The writer puts the session's derates into the setup, hold, pulse width
# and period checks and leaves the delay arcs without them. An SoC's delay
# derates never reach a check arc, so the checks are written with sign-off's
# derates, taken from the hand-off constraints, and the SoC derates the rest.
if {[run_sdc_lines $::env(HANDOFF_SDC) {^set_timing_derate }] == 0} {
  error "no set_timing_derate in $::env(HANDOFF_SDC)"
}
write_timing_model -library_name sad_top_$corner -cell_name sad_top $::env(HANDOFF_LIB_OUT)

# IDEAL CLOCKS
# The same model with ideal clocks, for the ports whose maximum delay
# ignores clock latency (compensate.py).
unset_propagated_clock [all_clocks]
write_timing_model -library_name sad_top_$corner -cell_name sad_top $::env(HANDOFF_IDEAL_OUT)
