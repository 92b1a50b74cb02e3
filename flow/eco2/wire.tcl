source $::env(TOP_SETTINGS)
source $::env(ECO2_SETTINGS)
source $::env(ECO2_TAPS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/domains.tcl
source $::env(TOP_FLOW)/chains.tcl
read_db $::env(ECO2_START)
set block [ord::get_db_block]
set out $::env(ECO2_BUILD)

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in release 1.3's top" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# The port or cell behind a net and the buffers that repeat it.
proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every net that gains or loses a pin is marked, so that the route stage
# routes it again.
proc mark {net} {
  if {[odb::dbBoolProperty_find $net eco2] eq "NULL"} { odb::dbBoolProperty_create $net eco2 1 }
}

# A pin moves from its net, a tie net for a spare cell, to another.
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  mark $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  mark $net
  return $net
}

# SPARE GROUPS
# A spare cell is unused while every input of it is on a tie net of its
# group (spare_<region>_<nn>_low_<i> or _high_<i>).
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+_\d\d)_(.+)_(\d+)$} [$inst getName] -> group kind number]} continue
  if {[string match tie_* $kind]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${group}_low_* [$net getName]] && ![string match ${group}_high_* [$net getName]]} {
      set unused 0
    }
  }
  if {!$unused} continue
  set same {}
  if {[dict exists $groups $group $kind]} { set same [dict get $groups $group $kind] }
  dict set groups $group $kind [lappend same $inst]
}
puts "eco2: [dict size $groups] spare groups with unused cells"

# Each part takes the nearest group that has every cell it needs, measured
# from the mean place of the registers that it joins.
set chosen {}
dict for {part spec} $eco2_parts {
  set points [lmap name [dict get $spec joins] { center [inst_of $name] }]
  set aim [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  set best ""
  foreach group [lsort [dict keys $groups]] {
    set free [dict get $groups $group]
    set cells {}
    foreach kind [dict get $spec cells] {
      if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { set cells {} ; break }
      dict set cells $kind [lindex [dict get $free $kind] 0]
    }
    if {![dict size $cells]} continue
    set gap [tcl::mathop::+ {*}[lmap inst [dict values $cells] { distance [center $inst] $aim }]]
    set gap [expr {$gap / [dict size $cells]}]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $group $gap $cells] }
  }
  if {$best eq ""} { error "no spare group has the cells of part $part: [dict get $spec cells]" }
  lassign $best group gap cells
  dict for {kind inst} $cells {
    dict set groups $group $kind [lrange [dict get $groups $group $kind] 1 end]
  }
  dict set chosen $part $cells

  # Spare gates are held from repairs. They are freed to be wired here and
  # held again at the end, and the flop joins them.
  foreach inst [dict values $cells] { $inst setDoNotTouch 0 }
  puts [format "eco2: part %s takes %s, %.1f um from (%.1f, %.1f) on average: %s" $part $group $gap {*}$aim \
    [join [lmap inst [dict values $cells] { $inst getName }] ", "]]
}

# RUN RULE
# previous_high <= accept ? above && !last : previous_high, and sad_high
# takes its old D (accept && above) and previous_high. The old D comes from
# a NOR with an inverted input, !A && B_N, whose B_N is accept, so its A is
# !above.
set run [dict get $chosen run]
set flop [dict get $run sdfrbpq_1]
set mux [dict get $run mux2_1]
set nor [dict get $run nor2_1]
set and [dict get $run and2_1]

set sad_high [inst_of $eco2_sad_high]
set accept [pin_net [inst_of $eco2_accept] D]
set single_high [pin_net $sad_high D]
set gate ""
foreach iterm [$single_high getITerms] {
  if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_nor2b_1" || [pin_net $gate B_N] ne $accept} {
  error "the D net of $eco2_sad_high is not driven by a NOR of accept and !above"
}
set not_above [pin_net $gate A]
set last [pin_net [inst_of $eco2_last] Q]

set previous_high [new_net previous_high]
set run_next [new_net eco2_run_next]
set run_hold [new_net eco2_run_hold]
set run_high [new_net eco2_sad_high_d]

wire_pin $nor A $not_above
wire_pin $nor B $last
wire_pin $nor Y $run_next
wire_pin $mux A0 $previous_high
wire_pin $mux A1 $run_next
wire_pin $mux S $accept
wire_pin $mux X $run_hold
wire_pin $flop D $run_hold
wire_pin $flop Q $previous_high
wire_pin $and A $single_high
wire_pin $and B $previous_high
wire_pin $and X $run_high
wire_pin $sad_high D $run_high
puts "eco2: accept [$accept getName], !above [$not_above getName], last [$last getName], single-word event [$single_high getName]"

# RESET
# The flop takes the core reset, from the root that resets sad_high, on the
# net of the nearest core register with room on it. It stays on the
# clk_core leaf that release 1.3 gave it.
if {[register_clock $flop] ne "clk_core"} { error "[$flop getName] is not on the clk_core tree" }
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[register_clock $inst] ne "clk_core"} continue
  lappend registers [list [distance [center $inst] [center $flop]] $inst]
}
set registers [lsort -real -index 0 $registers]
set reset_root [net_root [pin_net $sad_high RESET_B]]
set reset ""
foreach entry $registers {
  set inst [lindex $entry 1]
  set net [pin_net $inst RESET_B]
  if {[load_count $net] >= $eco2_net_loads || [net_root $net] ne $reset_root} continue
  set reset [list $inst $net]
  break
}
if {$reset eq ""} { error "no core reset net with room near [$flop getName]" }
wire_pin $flop RESET_B [lindex $reset 1]
puts "eco2: reset [[lindex $reset 1] getName] of [[lindex $reset 0] getName] from $reset_root, now [load_count [lindex $reset 1]] loads"

# SCAN
# The flop joins the core chain just ahead of the nearest core register on
# a chain, and takes the scan enable net of the nearest core register whose
# net has room.
set chains {}
foreach port $scan_core_chains {
  foreach inst [chain_members $port] { dict set chains [$inst getName] $port }
}
set successor ""
foreach entry $registers {
  set inst [lindex $entry 1]
  if {[dict exists $chains [$inst getName]]} { set successor $inst ; break }
}
if {$successor eq ""} { error "no core chain near [$flop getName]" }
set scan_enable ""
foreach entry $registers {
  set net [pin_net [lindex $entry 1] SCE]
  if {[load_count $net] < $eco2_net_loads && [net_root $net] eq "scan_en"} { set scan_enable $net ; break }
}
if {$scan_enable eq ""} { error "no scan enable net with room near [$flop getName]" }
wire_pin $flop SCD [pin_net $successor SCD]
wire_pin $flop SCE $scan_enable
wire_pin $successor SCD $previous_high
puts "eco2: [$flop getName] ahead of [$successor getName] on chain [dict get $chains [$successor getName]], scan enable [$scan_enable getName], now [load_count $scan_enable] loads"

# ID
# Bit 0 of the read data takes the select of ID, which reads 5AD0_0101.
set id [dict get $chosen id]
set or [dict get $id or2_1]
set read_data [inst_of $eco2_read_data]
set read_before [pin_net $read_data D]
set select [$block findNet $eco2_id_select]
if {$select eq "NULL"} { error "no net $eco2_id_select" }
set read_after [new_net eco2_read_data_0]
wire_pin $or A $read_before
wire_pin $or B $select
wire_pin $or X $read_after
wire_pin $read_data D $read_after
puts "eco2: read data [$read_before getName] or ID select [$select getName] into [$read_data getName]"

# CHAINS AFTER THE CHANGE
foreach port [concat $scan_core_chains $scan_ahb_chains] {
  set members [chain_members $port]
  puts [format "scan chain %d: %d flops on %s, %s to %s" $port [llength $members] \
    [register_clock [lindex $members 0]] [[lindex $members 0] getName] [[lindex $members end] getName]]
  if {[lsearch -exact $members $flop] >= 0} { puts "eco2: chain $port takes [$flop getName]" }
}

# USED SPARE CELLS
set used {}
dict for {part cells} $chosen {
  foreach inst [dict values $cells] {
    $inst setDoNotTouch 1
    lappend used [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^spare_.*_(low|high)_\d+$} [$net getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is still on tie net [$net getName]"
      }
    }
  }
}
puts "eco2: spare cells used: [join $used {, }]"
set marked 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco2] ne "NULL"} { incr marked }
}
puts "eco2: $marked nets gained or lost a pin"
write_db $out/1_wire.odb
