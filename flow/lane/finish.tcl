source $::env(LANE_SETTINGS)
source $::env(LANE_FLOW)/corners.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/corner_report.tcl
read_db $::env(LANE_BUILD)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)

# FILLER CELLS
# Plain fillers only, because the decap cells break the Metal1 spacing rule
# M1.b beside the rails.
filler_placement $fill_cells
global_connect
check_placement

# LAYOUT CHECKS
set reports $::env(LANE_BUILD)/reports
detailed_route -check_only -output_drc $reports/finish_drc.rpt
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/finish_antennas.rpt]
puts "wiring faults $faults, antenna violations $antennas"

write_db $::env(LANE_BUILD)/8_fill.odb

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics $::env(LANE_BUILD)/8_fill {slow fast} $::env(LANE_SDC_FUNC)
set report_prefix finish
source $::env(LANE_FLOW)/report.tcl
report_corners $reports/finish_corners.rpt {slow fast}
report_clock_groups $reports/finish_clock.rpt {slow fast}
