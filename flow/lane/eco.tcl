source $::env(LANE_SETTINGS)
source $::env(LANE_FLOW)/corners.tcl
source $::env(LANE_FLOW)/hold.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/sram_clock.tcl
source $::env(LANE_FLOW)/corner_report.tcl
read_db $::env(LANE_BUILD)/8_fill.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers
read_extracted_parasitics $::env(LANE_BUILD)/8_fill {slow fast} $::env(LANE_SDC_FUNC)

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source flow/common/decap.tcl
remove_fill_cells
global_route -start_incremental

# LATENCY TRUNK
# Routed wires move the mean sink latency away from the estimate. Each trunk
# buffer in turn takes the size that brings it back nearest the target, as
# sign-off will read it.
set target $lane_latency
set trunk {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    lappend trunk $inst
  }
}
unset_dont_touch $trunk
foreach buffer $trunk {
  set best {}
  foreach cell $trunk_cells {
    replace_cell $buffer $cell
    set latency [mean [dict values [clock_sinks slow]]]
    if {$best eq "" || abs($latency - $target) < [lindex $best 1]} {
      set best [list $cell [expr {abs($latency - $target)}] $latency]
    }
  }
  replace_cell $buffer [lindex $best 0]
  puts [format "trunk buffer %s: %s, latency %.3f ns" [$buffer getName] [lindex $best 0] [lindex $best 2]]
}
set_dont_touch $trunk

# SRAM CLOCKS
# The buffers in front of the SRAM clock pins take their sizes again on the
# extracted wires.
align_sram_clocks 0 {}

# REPAIRS
# Only new and resized cells may move while they are legalized.
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold $eco_hold_margin
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend moved $inst
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED NETS
# Nets of new, resized and moved cells lose their wires and are routed again.
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $moved] cells changed, [dict size $nets] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
set reports $::env(LANE_BUILD)/reports
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "wiring faults $faults, antenna violations $antennas"

check_decap_cells
write_db $::env(LANE_BUILD)/9_eco.odb

# REPORTS
read_extracted_parasitics $::env(LANE_BUILD)/9_eco {slow fast} $::env(LANE_SDC_FUNC)
set report_prefix eco
source $::env(LANE_FLOW)/report.tcl
report_corners $reports/eco_corners.rpt {slow fast}
report_clock_groups $reports/eco_clock.rpt {slow fast}
