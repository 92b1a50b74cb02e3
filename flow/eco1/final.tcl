source $::env(TOP_SETTINGS)
source $::env(ECO1_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
source $::env(TOP_FLOW)/hold.tcl
read_db $::env(ECO1_BUILD)/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set_routing_layers -signal $signal_layers -clock $signal_layers
set out $::env(ECO1_BUILD)
read_extracted_parasitics $out/4_route {slow fast} $::env(TOP_SDC_FUNC)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# NEW CORE LEAVES
# A new leaf buffer of the core clock takes the size that brings the mean
# arrival of its registers nearest the mean of the top's sinks, on the
# routed wires, as the released tree's delay cells were sized.
set top_mean [mean [dict values [clock_sinks slow]]]
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco1] eq "NULL" || ![string match eco1_clock_* [$inst getName]]} continue
  set leaf [[$inst findITerm X] getNet]
  if {[clock_source $leaf] ne "clk_core"} continue
  set pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  if {![llength $pins]} continue
  set best {}
  foreach master_name $eco1_leaf_sizes {
    replace_cell $inst $master_name
    set offset [expr {[mean [lmap pin $pins { clock_arrival $pin slow clk_core }]] - $top_mean}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $master_name $offset] }
  }
  replace_cell $inst [lindex $best 0]
  puts [format "eco1: %s takes %s, its registers %+.3f ns off the top's mean" [$inst getName] {*}$best]
}

# REPAIRS
# Released cells keep their size and place. Repairs may add cells and size
# the new ones, and only new and resized cells move while they are
# legalized.
set released {}
set held {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco1] ne "NULL"} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold eco1 $eco_hold_margin $hold_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
foreach inst $released {
  $inst setDoNotTouch 0
}
# Released cells stay held to the end of the stage, since antenna repair
# legalizes its diodes too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    if {[odb::dbBoolProperty_find $inst eco1] eq "NULL"} { odb::dbBoolProperty_create $inst eco1 1 }
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[odb::dbBoolProperty_find $inst eco1] ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# CHANGED NETS
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco1: [llength $changed] cells added or changed by the repairs, [dict size $nets] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $reports/eco1_final_drc.rpt -droute_end_iter 64
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $reports/eco1_final_drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement
set markers [count_route_markers $reports/eco1_final_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco1_final_antennas.rpt]
puts "router markers $markers, wiring faults $faults, antenna violations $antennas"

foreach inst $held { $inst setPlacementStatus PLACED }
write_db $out/5_final.odb
write_def $out/5_final.def

# REPORTS
read_extracted_parasitics $out/5_final {slow fast} $::env(TOP_SDC_FUNC)
report_hold_area
report_corner_slack $reports/eco1_final_corners.rpt {slow fast}
report_clock_groups $reports/eco1_final_clock.rpt {slow fast}
set report_mode eco1_final
source $::env(TOP_FLOW)/report.tcl
