source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
source $::env(TOP_FLOW)/hold.tcl
read_db $::env(ECO2_BUILD)/2_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set out $::env(ECO2_BUILD)
set reports $::env(TOP_BUILD)/reports

write_db $out/3_final.odb
write_def $out/3_final.def

# REPORTS
# The functional mode on the extracted wires at both corners. Each mode's
# timing of the change's own paths follows in a session of its own.
read_extracted_parasitics $out/3_final {slow fast} $::env(TOP_SDC_FUNC)
report_hold_area
report_corner_slack $reports/eco2_final_corners.rpt {slow fast}
report_clock_groups $reports/eco2_final_clock.rpt {slow fast}

set report_mode eco2_final
source $::env(TOP_FLOW)/report.tcl

