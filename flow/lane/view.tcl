set corner $::env(LANE_VIEW_CORNER)
read_liberty $::env(LANE_VIEW_CELL_LIB)
read_liberty $::env(LANE_VIEW_SRAM_LIB)
read_db $::env(LANE_BUILD)/9_eco.odb
source flow/common/rc.tcl
source $::env(PNR_PROCS)
source flow/common/parasitics.tcl

# TIMING VIEW
# One corner a session, because with several loaded every view would take the
# slow corner's clock-to-output. The constraints name no driving cell, which
# the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(LANE_VIEW_SDC)
set_propagated_clock [all_clocks]
read_extracted_parasitics $::env(LANE_BUILD)/view_$corner $corner $::env(LANE_VIEW_SDC)
write_timing_model -library_name sad_lane_$corner -cell_name sad_lane $::env(LANE_BUILD)/sad_lane_$corner.lib
