source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
source $::env(TOP_FLOW)/hold.tcl
source $::env(TOP_FLOW)/clock_branches.tcl
read_db $::env(TOP_BUILD)/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set_routing_layers -signal $signal_layers -clock $signal_layers
read_extracted_parasitics $::env(TOP_BUILD)/8_final {slow fast} $::env(TOP_SDC_FUNC)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source flow/common/decap.tcl
remove_fill_cells
global_route -start_incremental

# CLOCK DELAY CELLS
# The routed wires move the arrivals that the delay cells were sized for at
# placement, so the cells are sized again on extracted wires.
set lane_sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set tap [[[[$inst findITerm clk_core] getNet] getFirstOutput] getInst]
  dict set lane_sides [$inst getName] [expr {[string match clock_lane_west* [$tap getName]] ? "west" : "east"}]
}

proc level_offset {{side both}} {
  set top_mean [mean [dict values [clock_sinks slow]]]
  set pins {}
  dict for {lane time} [lane_pins slow] {
    if {$side in [list both [dict get $::lane_sides $lane]]} { lappend pins $time }
  }
  expr {[mean $pins] + [dict get $::lane_latency slow] - $top_mean}
}

# The delay cells step by up to 0.3 ns, so they leave the lanes early or on
# time, and the buffers of the lane branches take up the rest: a smaller one
# delays its lanes by a few tens of ps. An SRAM's delay cell takes the size
# that brings its lead nearest zero.
set delay_top [lmap inst [$block getInsts] { expr {[string match clock_delay_top* [$inst getName]] ? $inst : [continue]} }]
resize_for $delay_top {level_offset} {} $level_offset_limit
foreach side {west east} {
  set branch [lmap inst [$block getInsts] { expr {[string match clock_lane_$side* [$inst getName]] ? $inst : [continue]} }]
  resize_for $branch [list level_offset $side] $lane_branch_cells
}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  set driver [[[$sram findITerm A_CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_delay_sram* [[$driver getInst] getName]]} {
    resize_for [list [$driver getInst]] [list sram_lead [$sram getName]]
  }
}

# LATE CLOCK BRANCHES
# Routed wires slow a gated branch more than the tree builder's estimate, and
# the branch below the fit divider's gate came 0.2 ns after the top's mean.
# Where the settings give a limit, the buffers above every sink further than
# that from the mean take, from the root of their branch down, the size that
# brings the mean of the sinks below them nearest the top's mean.
if {[info exists clock_branch_limit]} {
  set sinks [clock_sinks slow]
  set top_mean [mean [dict values $sinks]]
  set depth {}
  dict for {pin time} $sinks {
    if {abs($time - $top_mean) <= $clock_branch_limit} continue
    set chain {}
    set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      set chain [linsert $chain 0 [$driver getInst]]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set level 0
    foreach buffer $chain {
      if {![dict exists $depth $buffer] || [dict get $depth $buffer] > $level} { dict set depth $buffer $level }
      incr level
    }
  }
  set branch [lmap pair [lsort -integer -index 1 [lsort -index 0 [lmap {buffer level} $depth { list $buffer $level }]]] {
    lindex $pair 0
  }]
  puts [format "late clock branches: %d buffers above sinks more than %.3f ns off the top's mean" \
    [llength $branch] $clock_branch_limit]
  foreach buffer $branch {
    set pins [branch_sinks $buffer $sinks]
    if {![llength $pins]} { error "no sink found below [$buffer getName]" }
    resize_for [list $buffer] [list branch_offset $pins $top_mean] $clock_branch_cells
  }
}

# A clock gate drives its own tree of two or three levels, so sizing alone
# left a gated bank up to 0.18 ns late. Such a gate takes its clock from the
# net one level higher in the top's tree, where that brings its bank nearer
# the top's mean. The timer estimates the parasitics of a net whose extracted
# ones lack the new pin, so the choice rests on an estimate, and the final
# clock report judges the routed result.
set rewired {}
if {[info exists clock_branch_limit]} {
  foreach gate [$block getInsts] {
    if {![string match *slgcp* [[$gate getMaster] getName]]} continue
    set clock [$gate findITerm CLK]
    if {[clock_source [$clock getNet]] ne "clk_core"} continue
    set pins [branch_sinks_from [$gate findITerm GCLK] $sinks]
    if {![llength $pins]} continue
    set offset [branch_offset $pins $top_mean]
    if {$offset <= $clock_branch_limit} continue
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[info exists clock_rewire_fanout] && [llength [lmap load [$parent getITerms] {
        expr {[$load isInputSignal] ? $load : [continue]} }]] >= $clock_rewire_fanout} continue
    foreach held [list $net $parent $gate] { $held setDoNotTouch 0 }
    $clock disconnect
    $clock connect $parent
    set moved_offset [branch_offset $pins $top_mean]
    if {abs($moved_offset) < abs($offset)} {
      lappend rewired $gate
      puts [format "%s: clock from %s, bank %+.3f ns off the top's mean, was %+.3f" \
        [$gate getName] [$parent getName] $moved_offset $offset]
    } else {
      $clock disconnect
      $clock connect $net
    }
    foreach held [list $net $parent $gate] { $held setDoNotTouch 1 }
  }
}

# REPAIRS
# Only new and resized cells may move while they are legalized.
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold eco $eco_hold_margin $hold_buffer_percent

# Hold repair may size a repeater down on a long port run, which the setup
# check then misses, so setup is repaired once more.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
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
foreach gate $rewired {
  if {$gate ni $moved} { lappend moved $gate }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# CHANGED NETS
# Nets of new, resized and moved cells lose their wires and are routed again.
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $moved] cells changed, [dict size $nets] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement
set markers [count_route_markers $reports/eco_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "router markers $markers, wiring faults $faults, antenna violations $antennas"

check_decap_cells
write_db $::env(TOP_BUILD)/9_eco.odb
write_def $::env(TOP_BUILD)/9_eco.def

# REPORTS
read_extracted_parasitics $::env(TOP_BUILD)/9_eco {slow fast} $::env(TOP_SDC_FUNC)
report_hold_area
report_corner_slack $reports/eco_corners.rpt {slow fast}
report_clock_groups $reports/eco_clock.rpt {slow fast}
set report_mode eco
source $::env(TOP_FLOW)/report.tcl
