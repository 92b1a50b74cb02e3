source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
source $::env(TOP_FLOW)/hold.tcl
read_db $::env(TOP_BUILD)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# FILLER CELLS
filler_placement $fill_cells
global_connect
check_placement

# LAYOUT CHECKS
set markers [count_route_markers $reports/final_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "router markers $markers, wiring faults $faults, antenna violations $antennas"

write_db $::env(TOP_BUILD)/8_final.odb
write_def $::env(TOP_BUILD)/8_final.def

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics $::env(TOP_BUILD)/8_final {slow fast} $::env(TOP_SDC_FUNC)
report_hold_area
report_corner_slack $reports/final_corners.rpt {slow fast}
report_clock_groups $reports/final_clock.rpt {slow fast}
set report_mode final
source $::env(TOP_FLOW)/report.tcl
