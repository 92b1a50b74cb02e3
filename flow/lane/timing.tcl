read_liberty $::env(KIT_SLOW_LIB)
read_liberty $::env(LANE_SRAM_SLOW_LIB)
read_db $::env(LANE_BUILD)/5_place.odb
read_sdc $::env(LANE_MODE_SDC)
source $::env(KIT_RC)
source $::env(PNR_AFTER_SDC)
estimate_parasitics -placement

set report_prefix $::env(LANE_MODE)
source $::env(LANE_FLOW)/report.tcl
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/${report_prefix}_hold_paths.rpt
