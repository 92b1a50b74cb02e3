source $::env(LANE_FLOW)/corners.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/corner_report.tcl
read_db $::env(LANE_BUILD)/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_MODE_SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_extracted_parasitics $::env(LANE_BUILD)/routed_$::env(LANE_MODE) {slow fast} $::env(LANE_MODE_SDC)

set mode $::env(LANE_MODE)
set reports $::env(LANE_BUILD)/reports
report_corners $reports/routed_${mode}_corners.rpt {slow fast}
report_clock_groups $reports/routed_${mode}_clock.rpt {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/routed_${mode}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/routed_${mode}_hold_paths.rpt

# HOLD CELLS
# Share of the standard-cell area, fillers left out, taken by the cells that
# hold repair added.
set cell_area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold cells %.0f um2 of %.0f um2 standard cells, %.2f%%" $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
