source $::env(TOP_SETTINGS)
source $::env(TOP_BUILD)/floorplan_geometry.tcl
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/hold.tcl
read_db $::env(TOP_BUILD)/5_place.odb
read_sdc $::env(TOP_SDC_FUNC)
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}

# CORE TRUNK
# Buffers at even steps up the south channel, from the clock pin to a hub at
# the spine's center. Each takes over every load of the net before it.
lassign $spine spine_y0 spine_y1
lassign $channel channel_x0 channel_x1
set hub_x [expr {($channel_x0 + $channel_x1) / 2}]
set hub_y [expr {($spine_y0 + $spine_y1) / 2}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y [expr {[ord::dbu_to_microns [$pin_box yMax]] + 20.0}]

set trunk {}
set net [[$block findBTerm clk_core] getNet]
while {1} {
  set y [expr {min($trunk_y, $hub_y)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -location [list $hub_x $y] \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk $buffer
  set net [output_net $buffer]
  if {$y >= $hub_y} break
  set trunk_y [expr {$trunk_y + $trunk_step}]
}
set hub $buffer
puts [format "core trunk: %d buffers from the clock pin to the hub at (%.1f, %.1f)" [llength $trunk] $hub_x $hub_y]

# LANE BRANCHES
# West and east of the hub a row of buffers runs along the spine's middle to
# a tap between the clock pins of the north and south lane on that side. The
# buffers are inserted from the hub outwards, each in front of the lane pins.
set lane_clock_pins {west {} east {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set iterm [$inst findITerm clk_core]
  lassign [iterm_center $iterm] x y
  dict lappend lane_clock_pins [expr {$x < $hub_x ? "west" : "east"}] [list [$inst getName]/clk_core $x $y]
}
set lane_taps {}
foreach side {west east} {
  set pins [dict get $lane_clock_pins $side]
  if {[llength $pins] != 2} { error "expected two lane clock pins $side of the hub, found [llength $pins]" }
  set tap_x [mean [lmap pin $pins { lindex $pin 1 }]]
  set tap_y [mean [lmap pin $pins { lindex $pin 2 }]]
  set names [lmap pin $pins { lindex $pin 0 }]
  set distance [expr {abs($tap_x - $hub_x)}]
  set count [expr {max(1, int(ceil($distance / $trunk_step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$hub_x + ($tap_x - $hub_x) * $i / $count}]
    set y [expr {$hub_y + ($tap_y - $hub_y) * $i / $count}]
    set buffer [insert_buffer -load_pins [get_pins $names] -buffer_cell $trunk_buffer -location [list $x $y] \
      -buffer_name clock_lane_$side -net_name clock_lane_$side]
    lappend trunk $buffer
  }
  dict set lane_taps $side $buffer
  puts [format "lane branch %s: %d buffers to the tap at (%.1f, %.1f) for %s" $side $count $tap_x $tap_y $names]
}

# TOP BRANCH
# Every other load of the hub (registers, clock gates and the merger SRAMs)
# moves behind one tap at the hub, the root of the tree of the top's sinks.
set top_loads {}
foreach iterm [[output_net $hub] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clock_lane_* [$inst getName]]} continue
  lappend top_loads [$inst getName]/[[$iterm getMTerm] getName]
}
set top_tap [insert_buffer -load_pins [get_pins $top_loads] -buffer_cell $trunk_buffer \
  -location [list [expr {$hub_x + $delay_step}] $hub_y] -buffer_name clock_top -net_name clock_top]
lappend trunk $top_tap
puts "top branch: [llength $top_loads] loads behind [$top_tap getName]"

# CLOCK GATES
# The placer leaves a clock gate beside the logic of its enable, up to 150 um
# from its registers, and the gate's weak output then drives that wire. Each
# gate moves to the middle of its registers, and its enable takes the long
# wire instead.
set gates 0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  incr gates
}
detailed_placement
puts "clock gates moved to their registers: $gates"

# TREES
# The trunk, its nets and the lane branches are dont_touch, so the tree
# builder keeps them as drawn and builds the core tree below the top's tap
# alone, where it balances the branches behind the clock gates against the
# rest. The AHB clock gets its own small tree from its pin.
set trunk_nets [list [[$block findBTerm clk_core] getNet]]
foreach buffer $trunk {
  if {$buffer ne $top_tap} { lappend trunk_nets [output_net $buffer] }
}
proc hold_trunk {cells nets} {
  set_dont_touch $cells
  foreach net $nets { set_dont_touch [get_nets [$net getName]] }
}
hold_trunk $trunk $trunk_nets

# The tree builder counts the lane clock pins as sinks of clk_core, 0.9 ns
# ahead of the top's registers by design, and then judges the rest of the
# tree by that skew; it left the registers behind one merger clock gate
# 0.27 ns late. The pins leave their taps while the trees are built and
# evened out, and join them again after.
set lane_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set iterm [$inst findITerm clk_core]
  set net [$iterm getNet]
  dict set lane_clock_nets [$inst getName] $net
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  {*}[clock_tree_limits $cts_max_skew]
if {[info exists bist_clock_joined]} {
  source flow/common/bist_clock.tcl
  join_bist_clocks
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder balances the branches behind clock gates coarsely, so the
# trees are evened out to a tighter limit, by skew alone.
even_clock_trees $cts_even_skew
dict for {name net} $lane_clock_nets {
  $net setDoNotTouch 0
  [[$block findInst $name] findITerm clk_core] connect $net
  $net setDoNotTouch 1
}
estimate_parasitics -placement

# DELAY LINES
# A line of delay cells grows in front of the given pins while the measure (a
# lateness in ns) stays above the limit. Each new cell takes the slowest size
# that does not overshoot, and the line ends when even the fastest would.
proc delay_line {pins measure name} {
  global delay_cells delay_step level_offset_limit
  set line {}
  set lateness [eval $measure]
  while {$lateness > $level_offset_limit && [llength $line] < 12} {
    set first [sta::sta_to_db_pin [lindex [get_pins $pins] 0]]
    lassign [iterm_center $first] x y
    unset_dont_touch [get_nets [[$first getNet] getName]]
    foreach pin [get_pins $pins] {
      unset_dont_touch [get_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]
    }
    set inst [insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex $delay_cells 0] \
      -location [list [expr {$x - $delay_step}] $y] -buffer_name $name -net_name $name]
    set best {}
    foreach cell $delay_cells {
      replace_cell $inst $cell
      estimate_parasitics -placement
      set left [eval $measure]
      if {$left >= -$level_offset_limit && ($best eq "" || $left < [lindex $best 1])} {
        set best [list $cell $left]
      }
    }
    if {$best eq ""} {
      remove_buffers [get_cells [$inst getName]]
      break
    }
    replace_cell $inst [lindex $best 0]
    lappend line $inst
    set lateness [lindex $best 1]
  }
  estimate_parasitics -placement
  puts [format "%s: %d cells in front of %s, %.3f ns left" $name [llength $line] $pins [eval $measure]]
  return $line
}

# LEVEL OFFSET
# Each lane's mean (pin arrival plus lane latency) must meet the top's mean.
# Where the lanes come late, a line delays the top's tap until the earlier
# side meets it; where a side then comes early, a line delays its tap.
proc level_offset {side} {
  set top_mean [mean [dict values [clock_sinks slow]]]
  set pins [lmap {lane time} [lane_pins slow] { expr {$lane in [dict get $::lane_sides $side] ? $time : [continue]} }]
  expr {[mean $pins] + [dict get $::lane_latency slow] - $top_mean}
}
set lane_sides [dict map {side pins} $lane_clock_pins { lmap pin $pins { lindex [split [lindex $pin 0] /] 0 } }]
puts [format "lanes %+.3f and %+.3f ns off the top's mean ahead of the delay lines" \
  [level_offset west] [level_offset east]]
set delay [delay_line [$top_tap getName]/A {expr {min([level_offset west], [level_offset east])}} clock_delay_top]
foreach side {west east} {
  lappend delay {*}[delay_line [[dict get $lane_taps $side] getName]/A [list expr "-\[level_offset $side\]"] \
    clock_delay_$side]
}

# SRAM CLOCKS
# An SRAM's read data is captured by its wrapper's registers, with 1.5 ns of
# margin, so the SRAM clock may lead them by 0.1 ns at most. The tree builder
# clocks the two macros early, and a line in front of each clock pin closes
# the lead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pins [expr {[info exists bist_clock_joined] ? [sram_clock_pins $inst] : "[$inst getName]/A_CLK"}]
  lappend delay {*}[delay_line $pins [list sram_lead [$inst getName]] clock_delay_sram]
}

hold_trunk [concat $trunk $delay] [concat $trunk_nets [lmap cell $delay { output_net $cell }]]
detailed_placement

# TREE KEPT
# Every cell of both clock networks, and every net between them, is
# dont_touch from here, so that the repairs that follow leave the balance of
# the trees and the level offset as measured.
proc clock_network {port} {
  set cells {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [[lindex $nets $i] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
      if {[[$load getMTerm] getName] ni {A CLK}} continue
      lappend cells $inst
      lappend nets [output_net $inst]
    }
  }
  list $cells [lrange $nets 1 end]
}
foreach port {clk_core clk_ahb} {
  lassign [clock_network $port] cells nets
  hold_trunk $cells $nets
  puts "$port: [llength $cells] cells of the clock network kept"
}
estimate_parasitics -placement
puts [format "lanes %+.3f and %+.3f ns off the top's mean after legalization" \
  [level_offset west] [level_offset east]]

# PORT BUDGETS
# The port delays count from the mean register arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
source $::env(PNR_AFTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin
repair_hold cts $hold_margin $hold_buffer_percent
detailed_placement
check_placement
report_hold_area

write_db $::env(TOP_BUILD)/6_cts.odb

# REPORTS
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_groups $reports/cts_clock.rpt {slow fast}
set report_mode cts
source $::env(TOP_FLOW)/report.tcl
