source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
source $::env(TOP_FLOW)/corner_slack.tcl
source $::env(TOP_FLOW)/hold.tcl
source $::env(TOP_FLOW)/clock_branches.tcl
read_db $::env(TOP_BUILD)/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
source $::env(PNR_TRIALS)
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/common/decap.tcl
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set ::decap_before [decap_census]

# CLOCK ROUNDS
# The ECO sizes the clock branches on estimated wires for the nets that it
# routes again, and the routed result can leave a leaf's sinks later than the
# estimate said. Each round reads the extracted wires, takes every leaf
# buffer with a sink further than the limit from the top's mean and gives it
# the size that brings its sinks nearest the mean. A gated bank that stays
# late takes its gate's clock from higher up its tree. Only the changed cells move,
# and only their nets are routed again.
proc late_leaves {sinks top_mean limit} {
  set leaves {}
  dict for {pin time} $sinks {
    if {abs($time - $top_mean) <= $limit} continue
    set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set leaf [$driver getInst]
    if {$leaf ni $leaves} { lappend leaves $leaf }
  }
  return $leaves
}

# The buffers and clock gates that a clock buffer drives, and the sinks
# below either kind.
proc clock_children {buffer} {
  set children {}
  foreach load [[[$buffer findITerm X] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match clkbuf_* [$inst getName]] || [string match *slgcp* [[$inst getMaster] getName]]} {
      lappend children $inst
    }
  }
  return $children
}

proc child_sinks {child sinks} {
  if {[string match *slgcp* [[$child getMaster] getName]]} {
    return [branch_sinks_from [$child findITerm GCLK] $sinks]
  }
  branch_sinks $child $sinks
}

# The nets up a clock tree from a net, through its buffers, nearest first.
proc clock_ancestors {net levels} {
  set found {}
  while {[llength $found] < $levels} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend found $net
  }
  return $found
}

# The clock gate above a leaf, through the gate's own buffers, if any.
proc bank_gate {leaf} {
  set inst $leaf
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match *slgcp* [[$inst getMaster] getName]]} { return $inst }
    if {![string match clkbuf_* [$inst getName]]} { return "" }
  }
}

proc latest_child {children sinks top_mean} {
  tcl::mathfunc::max {*}[lmap child $children {
    set pins [child_sinks $child $sinks]
    expr {[llength $pins] ? [branch_offset $pins $top_mean] : [continue]}
  }]
}

# Only the changed cells may move while they are legalized, and only their
# nets are routed again.
proc route_changed {changed} {
  global reports antenna_diode antenna_margin fill_cells
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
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
  puts "[llength $changed] cells changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/clock_drc.rpt -droute_end_iter 64
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/clock_drc.rpt -droute_end_iter 64
  filler_placement $fill_cells
  global_connect
}

# KEPT CHANGES
# In the keep mode each change is routed and extracted on its own, and stays
# only if it brings the worst sink of its own branch nearer the top's mean
# and leaves no top sink further from the mean than the worst before it.
# Otherwise the change is taken back with its wires. A buffer that keeps its
# size has its nets routed again all the same, because a new route alone
# moved late branches by up to 5 ps. The rounds end when one keeps nothing or
# leaves the worst top sink no nearer than before it.
proc furthest {sinks pins} {
  set top_mean [mean [dict values $sinks]]
  tcl::mathfunc::max 0 {*}[lmap pin $pins { expr {abs([dict get $sinks $pin] - $top_mean)} }]
}

proc furthest_first {leaves sinks} {
  set order [lmap leaf $leaves { list $leaf [furthest $sinks [branch_sinks $leaf $sinks]] }]
  lmap pair [lsort -real -decreasing -index 1 $order] { lindex $pair 0 }
}

proc group_sinks {parent children sinks} {
  set pins [branch_sinks $parent $sinks]
  foreach child $children {
    if {![string match clkbuf_* [$child getName]]} { lappend pins {*}[child_sinks $child $sinks] }
  }
  return $pins
}

# The buffers above a leaf: its driver, and the driver of its gate's clock.
proc leaf_parents {leaf} {
  set parents {}
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  if {[string match clkbuf_* [[$driver getInst] getName]]} { lappend parents [$driver getInst] }
  set gate [bank_gate $leaf]
  if {$gate ne ""} {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} { lappend parents [$driver getInst] }
  }
  return $parents
}

# The net up to three levels above a gate, with room under the fanout limit,
# that brings its bank nearest the mean. The gate keeps its own clock.
proc gate_clock {gate bank top_mean} {
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set best [list $net [branch_offset $bank $top_mean]]
  set tried [list $net]
  $gate setDoNotTouch 0
  foreach parent [clock_ancestors $net 3] {
    if {[llength [lmap load [$parent getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]] >= $::cts_cluster_size} continue
    foreach held [list [$clock getNet] $parent] { $held setDoNotTouch 0 }
    lappend tried $parent
    $clock disconnect
    $clock connect $parent
    set offset [branch_offset $bank $top_mean]
    if {abs($offset) < abs([lindex $best 1])} { set best [list $parent $offset] }
  }
  foreach held [list [$clock getNet] $net] { $held setDoNotTouch 0 }
  $clock disconnect
  $clock connect $net
  foreach held [list {*}$tried $gate] { $held setDoNotTouch 1 }
  return $best
}

proc move_gate_clock {gate net} {
  set clock [$gate findITerm CLK]
  foreach held [list [$clock getNet] $net $gate] { $held setDoNotTouch 0 }
  $clock disconnect
  $clock connect $net
  foreach held [list [$clock getNet] $gate] { $held setDoNotTouch 1 }
}

# Runs the script, which makes one change and returns its cells, then routes
# and judges the change.
proc try_change {what pins script} {
  global sinks_now top_mean kept undone
  begin_layout_trial
  remove_fill_cells
  global_route -start_incremental
  route_changed [uplevel 1 $script]
  read_extracted_parasitics $::env(TOP_BUILD)/10_clock_round {slow fast} $::env(TOP_SDC_FUNC)
  set sinks [clock_sinks slow]
  set before [furthest $sinks_now $pins]
  set after [furthest $sinks $pins]
  set worst_before [furthest $sinks_now [dict keys $sinks_now]]
  set worst [furthest $sinks [dict keys $sinks]]
  set verdict [expr {$after < $before - $::clock_round_gain && $worst <= $worst_before ? "kept" : "undone"}]
  puts [format "%s %s: its worst sink %.3f ns, was %.3f; worst top sink %.3f ns, was %.3f" \
    $verdict $what $after $before $worst $worst_before]
  if {$verdict eq "undone"} {
    end_layout_trial 0
    incr undone
    return 0
  }
  end_layout_trial 1
  set sinks_now $sinks
  set top_mean [mean [dict values $sinks]]
  incr kept
  return 1
}

# A settings file without the keep mode runs the rounds as release 1.5 did.
if {![info exists clock_round_keep]} { set clock_round_keep 0 }

for {set round 1} {$round <= $clock_rounds} {incr round} {
  read_extracted_parasitics $::env(TOP_BUILD)/10_clock_round {slow fast} $::env(TOP_SDC_FUNC)
  set sinks [clock_sinks slow]
  set top_mean [mean [dict values $sinks]]
  set worst [tcl::mathfunc::max {*}[lmap time [dict values $sinks] { expr {abs($time - $top_mean)} }]]
  set leaves [late_leaves $sinks $top_mean $clock_round_limit]
  puts [format "clock round %d: worst sink %.3f ns off the top's mean, %d leaves over %.3f ns" \
    $round $worst [llength $leaves] $clock_round_limit]
  if {![llength $leaves]} break

  if {$clock_round_keep} {
    set sinks_now $sinks
    set kept 0
    set undone 0
    set leaves [furthest_first $leaves $sinks]
    set parents {}
    foreach leaf $leaves {
      set pins [branch_sinks $leaf $sinks]
      try_change [$leaf getName] $pins {
        $leaf setDoNotTouch 0
        resize_for [list $leaf] [list branch_offset $pins $top_mean] $clock_branch_cells
        list $leaf
      }
      if {[branch_offset $pins $top_mean] <= $clock_round_limit} continue
      foreach parent [leaf_parents $leaf] {
        if {$parent ni $parents} { lappend parents $parent }
      }
    }
    foreach parent $parents {
      set children [clock_children $parent]
      set group [list $parent {*}[lmap child $children { expr {[string match clkbuf_* [$child getName]] ? $child : [continue]} }]]
      try_change "[$parent getName] and its children" [group_sinks $parent $children $sinks] {
        $parent setDoNotTouch 0
        resize_for [list $parent] [list latest_child $children $sinks $top_mean] $clock_branch_cells
        foreach child [lrange $group 1 end] {
          set pins [branch_sinks $child $sinks]
          if {![llength $pins]} continue
          $child setDoNotTouch 0
          resize_for [list $child] [list branch_offset $pins $top_mean] $clock_branch_cells
        }
        set group
      }
    }
    set moved {}
    foreach leaf $leaves {
      set pins [branch_sinks $leaf $sinks]
      if {[branch_offset $pins $top_mean] <= $clock_round_limit} continue
      set gate [bank_gate $leaf]
      if {$gate eq "" || $gate in $moved} continue
      lappend moved $gate
      set bank [branch_sinks_from [$gate findITerm GCLK] $sinks]
      lassign [gate_clock $gate $bank $top_mean] net offset
      if {$net eq [[$gate findITerm CLK] getNet]} continue
      try_change "[$gate getName] clocked from [$net getName]" $bank {
        move_gate_clock $gate $net
        list $gate
      }
    }
    set after [furthest $sinks_now [dict keys $sinks_now]]
    puts [format "clock round %d: %d changes kept, %d undone, worst sink %.3f ns after routing, was %.3f" \
      $round $kept $undone $after $worst]
    if {!$kept} break
    if {$after >= $worst - $clock_round_gain} {
      incr round
      break
    }
    continue
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fill_cells
  global_route -start_incremental

  set changed {}
  set parents {}
  foreach leaf $leaves {
    set pins [branch_sinks $leaf $sinks]
    $leaf setDoNotTouch 0
    resize_for [list $leaf] [list branch_offset $pins $top_mean] $clock_branch_cells
    lappend changed $leaf
    if {[branch_offset $pins $top_mean] <= $clock_round_limit} continue
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match clkbuf_* [[$driver getInst] getName]]} {
      if {[$driver getInst] ni $parents} { lappend parents [$driver getInst] }
    }
    set gate [bank_gate $leaf]
    if {$gate ne ""} {
      set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]] && [$driver getInst] ni $parents} {
        lappend parents [$driver getInst]
      }
    }
  }

  # A leaf that stays late at its strongest size sits behind a parent sized
  # for the mean of all its children, or behind a gate whose clock comes from
  # such a parent. That parent takes the size that brings its latest child
  # nearest the mean, and each child buffer then the size that centres its
  # own sinks, so that the early children are slowed instead.
  foreach parent $parents {
    set children [clock_children $parent]
    $parent setDoNotTouch 0
    resize_for [list $parent] [list latest_child $children $sinks $top_mean] $clock_branch_cells
    if {$parent ni $changed} { lappend changed $parent }
    foreach child $children {
      if {![string match clkbuf_* [$child getName]]} continue
      set pins [branch_sinks $child $sinks]
      if {![llength $pins]} continue
      $child setDoNotTouch 0
      resize_for [list $child] [list branch_offset $pins $top_mean] $clock_branch_cells
      if {$child ni $changed} { lappend changed $child }
    }
  }

  # A gated bank that stays late at its strongest sizes takes the gate's
  # clock from the net up to three levels higher that brings the bank
  # nearest the mean, among those with room under the fanout limit.
  foreach leaf $leaves {
    set pins [branch_sinks $leaf $sinks]
    if {[branch_offset $pins $top_mean] <= $clock_round_limit} continue
    set gate [bank_gate $leaf]
    if {$gate eq "" || $gate in $changed} continue
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set bank [branch_sinks_from [$gate findITerm GCLK] $sinks]
    set offset [branch_offset $bank $top_mean]
    set best [list $net $offset]
    set tried [list $net]
    $gate setDoNotTouch 0
    foreach parent [clock_ancestors $net 3] {
      if {[llength [lmap load [$parent getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]] >= $cts_cluster_size} continue
      foreach held [list [$clock getNet] $parent] { $held setDoNotTouch 0 }
      lappend tried $parent
      $clock disconnect
      $clock connect $parent
      set moved_offset [branch_offset $bank $top_mean]
      if {abs($moved_offset) < abs([lindex $best 1])} { set best [list $parent $moved_offset] }
    }
    foreach held [list [$clock getNet] [lindex $best 0]] { $held setDoNotTouch 0 }
    $clock disconnect
    $clock connect [lindex $best 0]
    if {[lindex $best 0] ne $net} {
      lappend changed $gate
      puts [format "%s: clock from %s, bank %+.3f ns off the top's mean, was %+.3f" \
        [$gate getName] [[lindex $best 0] getName] [lindex $best 1] $offset]
    }
    foreach held [list {*}$tried $gate] { $held setDoNotTouch 1 }
  }

  puts "clock round $round: [llength $changed] cells changed"
  route_changed $changed
}

# LEVEL OFFSET
# The rounds move the top's mean, and the lanes' means with it only as far
# as their pins move. In keep mode the delay line in front of the top's
# tree and the lane branches are sized again on the extracted wires, as the
# ECO sized them, and the change stays only if it brings the lane means
# nearer the top's and moves no top sink more than 5 ps further out. The
# sizes shift the top's whole tree against the lanes, so the sinks' spread
# around the top's mean moves by a few picoseconds of wire either way.
proc lane_offsets {} {
  set top_mean [mean [dict values [clock_sinks slow]]]
  set offsets {}
  dict for {lane time} [lane_pins slow] {
    dict lappend offsets [dict get $::lane_sides $lane] [expr {$time + [dict get $::lane_latency slow] - $top_mean}]
  }
  dict map {side values} $offsets { mean $values }
}

proc level_offset {{side both}} {
  set offsets [lane_offsets]
  if {$side eq "both"} { return [mean [dict values $offsets]] }
  dict get $offsets $side
}

if {$clock_round_keep} {
  set lane_sides {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set tap [[[[$inst findITerm clk_core] getNet] getFirstOutput] getInst]
    dict set lane_sides [$inst getName] [expr {[string match clock_lane_west* [$tap getName]] ? "west" : "east"}]
  }
  read_extracted_parasitics $::env(TOP_BUILD)/10_clock_round {slow fast} $::env(TOP_SDC_FUNC)
  set sinks [clock_sinks slow]
  set worst_before [furthest $sinks [dict keys $sinks]]
  set offset_before [tcl::mathfunc::max {*}[lmap value [dict values [lane_offsets]] { expr {abs($value)} }]]
  begin_layout_trial
  remove_fill_cells
  global_route -start_incremental
  set delay_top [lmap inst [$block getInsts] { expr {[string match clock_delay_top* [$inst getName]] ? $inst : [continue]} }]
  resize_for $delay_top {level_offset} {} $level_offset_limit
  set changed $delay_top
  foreach side {west east} {
    set branch [lmap inst [$block getInsts] { expr {[string match clock_lane_$side* [$inst getName]] ? $inst : [continue]} }]
    resize_for $branch [list level_offset $side] $lane_branch_cells
    lappend changed {*}$branch
  }
  route_changed $changed
  read_extracted_parasitics $::env(TOP_BUILD)/10_clock_round {slow fast} $::env(TOP_SDC_FUNC)
  set sinks [clock_sinks slow]
  set worst_after [furthest $sinks [dict keys $sinks]]
  set offset_after [tcl::mathfunc::max {*}[lmap value [dict values [lane_offsets]] { expr {abs($value)} }]]
  set keep [expr {$offset_after < $offset_before && $worst_after <= $worst_before + 0.005}]
  puts [format "level offset: lanes %.3f ns off the top's mean, was %.3f; worst top sink %.3f ns, was %.3f; %s" \
    $offset_after $offset_before $worst_after $worst_before [expr {$keep ? "kept" : "undone"}]]
  end_layout_trial $keep
}

# HOLD
# The moved clocks shift hold on the paths between their banks, so hold is
# repaired once more on the extracted wires, with the ECO's margin.
read_extracted_parasitics $::env(TOP_BUILD)/10_clock_round {slow fast} $::env(TOP_SDC_FUNC)
set sinks [clock_sinks slow]
set top_mean [mean [dict values $sinks]]
set worst [tcl::mathfunc::max {*}[lmap time [dict values $sinks] { expr {abs($time - $top_mean)} }]]
puts [format "clock rounds: worst sink %.3f ns off the top's mean after %d rounds" $worst [expr {$round - 1}]]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fill_cells
global_route -start_incremental
repair_hold clock $eco_hold_margin $hold_buffer_percent

# The hold cells put in front of an SRAM's address pins slew more slowly than
# the macro's Liberty allows, so in keep mode slew and load are repaired once
# more before the changed cells are routed.
if {$clock_round_keep} {
  repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
route_changed $changed
foreach stem [glob -nocomplain $::env(TOP_BUILD)/10_clock_round_*.spef] { file delete $stem }

check_placement
set markers [count_route_markers $reports/clock_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/clock_antennas.rpt]
puts "router markers $markers, wiring faults $faults, antenna violations $antennas"

check_decap_cells
write_db $::env(TOP_BUILD)/10_clock.odb
write_def $::env(TOP_BUILD)/10_clock.def

# REPORTS
read_extracted_parasitics $::env(TOP_BUILD)/10_clock {slow fast} $::env(TOP_SDC_FUNC)
report_hold_area
report_corner_slack $reports/clock_corners.rpt {slow fast}
report_clock_groups $reports/clock_clock.rpt {slow fast}
set report_mode clock
source $::env(TOP_FLOW)/report.tcl
