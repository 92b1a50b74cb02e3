set corner $::env(HANDOFF_CORNER)
source $::env(HANDOFF_FLOW)/flat.tcl

# TIMING MODEL
# One corner a session, because with several loaded the fast model would
# take the slow delays.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name sad_top_$corner -cell_name sad_top $::env(HANDOFF_LIB_OUT)
