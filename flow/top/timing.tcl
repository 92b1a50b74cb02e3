source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_BUILD)/5_place.odb
set report_mode $::env(TOP_TIMING_MODE)
read_sdc $::env(TOP_SDC_[string toupper $report_mode])
source $::env(KIT_RC)
source $::env(PNR_AFTER_SDC)
estimate_parasitics -placement
source $::env(TOP_FLOW)/report.tcl
