source $::env(TOP_SETTINGS)
source $::env(ECO1_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/domains.tcl
read_db $::env(ECO1_START)
source $::env(ECO1_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO1_BUILD)

# A cell by its name in the RTL's terms, where a register may carry the
# suffix that synthesis gave it, after a dollar sign.
proc unique_inst {name} {
  set stored [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set candidate [$inst getName]
    if {$candidate eq $stored || [string first "$stored\$" $candidate] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells are named $name"
  }
  return [lindex $found 0]
}

# Buffers, and the delay cells that the core clock's trunk holds.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock nets of the released tree are marked dont-touch for the repairs,
# which the new loads step over.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# BOUND NETS
proc bound_net {binding bit} {
  set block [ord::get_db_block]
  lassign $binding kind name extra
  set index [expr {$bit eq "" ? "" : "\[[expr {$bit + ($extra eq "" ? 0 : $extra)}]\]"}]
  switch $kind {
    q {
      return [[[unique_inst "$name$index"] findITerm Q] getNet]
    }
    pin {
      return [[[unique_inst $name] findITerm $extra] getNet]
    }
    port - source {
      set net [[$block findBTerm "$name$index"] getNet]
      if {$kind eq "port"} {
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
          return [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
        if {[llength $loads]} { error "port $name$index feeds logic without a buffer" }
        return [port_buffer [$block findBTerm "$name$index"]]
      }
      set driver [driver_iterm $net]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_iterm $net]
      }
      return $net
    }
  }
  error "binding $binding has no kind $kind"
}

# An input that the released top left unread gets a port buffer, as every
# read input has, of the size that the released flow gave the port buffers.
# It aims for the pin.
set port_aims {}
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst eco1_input_$count] ne "NULL"} { incr count }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco1_port_buffer] eco1_input_$count]
  set net [odb::dbNet_create $block eco1_input_net_$count]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  dict set ::created [$buffer getName] $buffer
  dict set ::port_aims [$buffer getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  return $net
}

# CELLS
# The change's flops are created as the scan flops that the released top
# uses, and a tie cell of the change stays out where only reset pins take
# it, since those take the released tie nets.
set port_pins {}
set created {}
foreach entry $eco1_instances {
  lassign $entry name master_name
  if {[dict exists $scan_flop_map $master_name]} {
    set master_name [dict get $scan_flop_map $master_name]
  }
  if {[string match sg13g2_tie* $master_name]} continue
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the released top"
  }
  dict set created $name [odb::dbInst_create $block [$db findMaster $master_name] $name]
}

proc port_net {port} {
  set block [ord::get_db_block]
  set name "eco1_port_[string map {[ _ ] {}} $port]"
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

set deferred {}
set tie_nets {}
foreach entry $eco1_connections {
  lassign $entry name pin kind reference
  if {![dict exists $created $name]} continue
  set iterm [[dict get $created $name] findITerm $pin]
  if {$kind eq "net"} {
    set net [$block findNet $reference]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
    $iterm connect $net
    continue
  }
  regexp {^(\w+)(?:\[(\d+)\])?$} $reference -> port bit
  if {[dict exists $eco1_bindings $port]} {
    set binding [dict get $eco1_bindings $port]
    if {[lindex $binding 0] eq "data"} {
      lassign $binding kind register output
      set index [expr {$bit eq "" ? "" : "\[$bit\]"}]
      set data [[unique_inst "$register$index"] findITerm D]
      set released [$data getNet]
      if {[string match eco1_port_* [$released getName]]} {
        error "[$data getName] is bound twice"
      }
      $iterm connect $released
      $data disconnect
      $data connect [port_net "$output[expr {$bit eq "" ? "" : "\[$bit\]"}]"]
    } else {
      $iterm connect [bound_net $binding $bit]
    }
  } elseif {[dict exists $eco1_clocks $port] || [dict exists $eco1_resets $port] || $port eq "scan_en"} {
    lappend deferred [list $name $pin $port]
  } else {
    $iterm connect [port_net $reference]
  }
}

# Reset pins on the change's tie nets are taken near each register.
foreach inst [dict values $created] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  set driver [driver_iterm [$reset getNet]]
  if {$driver ne "NULL" || ![string match eco1_* [[$reset getNet] getName]]} continue
  lappend tie_nets [$reset getNet]
  $reset disconnect
  lappend deferred [list [$inst getName] RESET_B tie]
}
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Every pin of the change is now on a net or waits for its clock, reset or
# scan enable, and every port net of the change has one driver.
foreach inst [dict values $created] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SCD SCE}} continue
    if {[$iterm getNet] eq "NULL" && [lsearch -index 0 -exact [lsearch -all -inline -index 1 $deferred [[$iterm getMTerm] getName]] [$inst getName]] < 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]]} continue
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers != 1} { error "[$net getName] has $drivers drivers" }
}
puts "eco1: [dict size $created] cells added, [llength $deferred] clock, reset and scan enable pins to join"
# Later stages find the change's cells by this mark.
proc mark_new {cells} {
  foreach inst $cells {
    if {[odb::dbBoolProperty_find $inst eco1] eq "NULL"} { odb::dbBoolProperty_create $inst eco1 1 }
  }
}
mark_new [dict values $created]
write_db $out/1_cells.odb

# PLACEMENT
# A new register of a released bank aims for the middle of that bank. Every
# other new cell aims for the mean of the cells that its data nets reach,
# the new ones moving with it. Ports do not pull, since the bus pins lie
# across the lanes. Aims inside a lane go to the nearer edge of the spine,
# and every new cell is then legalized into free sites with every released
# cell held where it is.
proc bank_aim {name} {
  set stem [lindex [split $name "\\"] 0]
  if {$stem eq $name} { return {} }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::created [$inst getName]] || [string first "$stem\\\[" [$inst getName]] != 0} continue
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set moving {}
set position {}
foreach {name inst} $created {
  if {[dict exists $port_aims $name]} {
    dict set position $name [dict get $port_aims $name]
    continue
  }
  set aim [bank_aim $name]
  if {[llength $aim]} {
    dict set position $name $aim
    continue
  }
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst} { lappend neighbours $peer }
    }
  }
  dict set moving $name $neighbours
}

set core [$block getCoreArea]
foreach name [dict keys $moving] {
  dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach {name neighbours} $moving {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach peer $neighbours {
      if {[dict exists $position [$peer getName]]} {
        set point [dict get $position [$peer getName]]
      } else {
        set point [center $peer]
      }
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    if {$count} { dict set position $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] }
  }
}

set spine_bottom [$core yMin]
set spine_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle && [$box yMax] > $spine_bottom} { set spine_bottom [$box yMax] }
  if {[$box yMin] > $middle && [$box yMin] < $spine_top} { set spine_top [$box yMin] }
}
set margin 20000
dict for {name aim} $position {
  lassign $aim x y
  if {[dict exists $port_aims $name]} {
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
  } else {
    set y [expr {max($spine_bottom + $margin, min($spine_top - $margin, $y))}]
  }
  dict set position $name [list $x $y]
}

remove_fillers
# The placement regions are inclusive and full, so new cells join none, and
# a new cell may still go inside one.
foreach {name inst} $created {
  lassign [dict get $position $name] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {created} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize_new $created

set largest 0
foreach {name inst} $created {
  set moved [distance [center $inst] [dict get $position $name]]
  if {$moved > $largest} { set largest $moved }
  if {$moved > 50000} {
    set region [$inst getRegion]
    puts [format "eco1: %s legalized %.1f um from its aim (%.1f, %.1f) in region %s" $name [expr {$moved / 1000.0}] \
      {*}[lmap value [dict get $position $name] { expr {$value / 1000.0} }] [expr {$region eq "NULL" ? "none" : [$region getName]}]]
  }
}
puts [format "eco1: cells legalized at most %.1f um from their aim" [expr {$largest / 1000.0}]]
global_connect
write_db $out/2_place.odb

# CLOCK LEAVES
# A leaf is a net driven by a clock buffer that clocks registers or gates
# and feeds no further clock buffer.
proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_buffer [$iterm getInst]]} { return 0 }
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr count }
  }
  return $count
}

# Leaves below a net, through clock buffers only.
proc leaves_below {net} {
  set leaves {}
  if {[clock_loads $net]} { lappend leaves $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set below [[[$iterm getInst] findITerm X] getNet]
    if {$below ne "NULL"} { lappend leaves {*}[leaves_below $below] }
  }
  return $leaves
}

proc sink_center {iterm} {
  center [$iterm getInst]
}

# Nearest leaf with room for one more load, or none.
proc nearest_leaf {leaves point} {
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if {[clock_loads $net] >= $::eco1_leaf_loads} continue
    set driver [driver_iterm $net]
    set gap [distance [center [$driver getInst]] $point]
    if {$best eq "NULL" || $gap < $best_distance} { set best $net ; set best_distance $gap }
  }
  return $best
}

# New leaf buffers of the given master, each taking up to a leaf's loads of
# the sinks, grouped by their place from west to east.
set new_buffers {}
proc add_leaves {parent sinks master_name} {
  set block [ord::get_db_block]
  set sorted [lsort -command {apply {{a b} { expr {[lindex [sink_center $a] 0] - [lindex [sink_center $b] 0]} }}} $sinks]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $::eco1_leaf_loads} {
    lappend groups [lrange $sorted $first [expr {$first + $::eco1_leaf_loads - 1}]]
  }
  foreach group $groups {
    set count 0
    while {[$block findInst eco1_clock_$count] ne "NULL"} { incr count }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco1_clock_$count]
    set leaf [odb::dbNet_create $block eco1_clock_net_$count]
    join_net [$buffer findITerm A] $parent
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $leaf
      lassign [sink_center $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    dict set ::new_buffers [$buffer getName] $buffer
  }
}

# A bank that grows by more than a register or two gets a copy of its gate
# on the same clock, enable and scan enable, with leaf buffers of its own.
# More loads on the gate's own tree would delay its released sinks.
proc clone_gate {gate sinks} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst eco1_gate_$count] ne "NULL"} { incr count }
  set clone [odb::dbInst_create $block [$gate getMaster] eco1_gate_$count]
  foreach pin {CLK GATE SCE} {
    join_net [$clone findITerm $pin] [[$gate findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create $block eco1_gate_net_$count]
  [$clone findITerm GCLK] connect $gated
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_center $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  dict set ::new_buffers [$clone getName] $clone

  # The copy's tree repeats the buffers above the gate's first leaf, so that
  # its leaves sit as deep as the released ones.
  set masters {}
  set net [lindex [leaves_below [[$gate findITerm GCLK] getNet]] 0]
  set driver [[driver_iterm $net] getInst]
  while {[is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [[driver_iterm $net] getInst]
    if {[is_buffer $driver]} { set masters [linsert $masters 0 [[$driver getMaster] getName]] }
  }
  foreach master_name $masters {
    set index 0
    while {[$block findInst eco1_clock_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco1_clock_$index]
    set below [odb::dbNet_create $block eco1_clock_net_$index]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $below
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::new_buffers [$buffer getName] $buffer
    set gated $below
  }
  return $gated
}

# Clock pins of the change, by the port that they take.
set clock_sinks {}
foreach entry $deferred {
  lassign $entry name pin port
  if {[dict exists $eco1_clocks $port]} {
    dict lappend clock_sinks $port [[dict get $created $name] findITerm $pin]
  }
}

dict for {port sinks} $clock_sinks {
  lassign [dict get $eco1_clocks $port] kind source
  if {$kind eq "root"} {
    set leaves {}
    foreach net [$block getNets] {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![clock_loads $net]} continue
      set upstream $net
      while {[driver_iterm $upstream] ne "NULL" && [is_buffer [[driver_iterm $upstream] getInst]]} {
        set upstream [[[[driver_iterm $upstream] getInst] findITerm A] getNet]
      }
      if {[llength [$upstream getBTerms]] && [[lindex [$upstream getBTerms] 0] getName] eq $source} { lappend leaves $net }
    }
    foreach sink $sinks {
      set leaf [nearest_leaf $leaves [sink_center $sink]]
      if {$leaf eq "NULL"} { error "no leaf of $source has room for [[$sink getInst] getName]" }
      join_net $sink $leaf
    }
  } else {
    set gate [unique_inst $source]
    set leaves [leaves_below [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] <= $eco1_leaf_joins} {
      foreach sink $sinks {
        set leaf [nearest_leaf $leaves [sink_center $sink]]
        if {$leaf eq "NULL"} { error "no leaf of $source has room for [[$sink getInst] getName]" }
        join_net $sink $leaf
      }
    } else {
      add_leaves [clone_gate $gate $sinks] $sinks $eco1_leaf_buffer
    }
  }
}

# A clock gate of the change drives its bank through leaf buffers.
foreach inst [dict values $created] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] > 1} { add_leaves [$gated getNet] $sinks $eco1_leaf_buffer }
}

# RESETS AND SCAN ENABLE
proc nearest_pin_net {pins point} {
  set best NULL
  set best_distance 0
  foreach iterm $pins {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > $::eco1_net_loads} continue
    set gap [distance [center [$iterm getInst]] $point]
    if {$best eq "NULL" || $gap < $best_distance} { set best $net ; set best_distance $gap }
  }
  return $best
}

proc net_root {net} {
  set driver [driver_iterm $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_iterm $net]
  }
  if {$driver eq "NULL"} { return [lindex [$net getBTerms] 0] }
  return [$driver getInst]
}

set released_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend released_flops $inst
  }
}

dict for {kind pattern} $eco1_resets {
  set root [net_root [[[unique_inst $pattern] findITerm RESET_B] getNet]]
  set pins {}
  foreach inst $released_flops {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL" && [net_root $net] eq $root} { lappend pins [$inst findITerm RESET_B] }
  }
  dict set reset_pins $kind $pins
}

set scan_enable_pins {}
foreach inst $released_flops {
  lappend scan_enable_pins [$inst findITerm SCE]
}

foreach entry $deferred {
  lassign $entry name pin port
  set iterm [[dict get $created $name] findITerm $pin]
  if {[dict exists $eco1_resets $port]} {
    set net [nearest_pin_net [dict get $reset_pins $port] [center [$iterm getInst]]]
  } elseif {$port eq "scan_en"} {
    set net [nearest_pin_net $scan_enable_pins [center [$iterm getInst]]]
  } else {
    continue
  }
  if {$net eq "NULL"} { error "no $port net with room near $name" }
  $iterm connect $net
}
foreach inst [dict values $created] {
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable ne "NULL" && [$scan_enable getNet] eq "NULL"} {
    $scan_enable connect [nearest_pin_net $scan_enable_pins [center $inst]]
  }
}

# SCAN CHAINS
# Each new flop goes into a chain of its own domain just ahead of the
# nearest released flop of that domain, in order of distance from it.
set new_flops {}
foreach inst [dict values $created] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
set ahead {}
foreach flop $new_flops {
  set domain [register_clock $flop]
  set best NULL
  set best_distance 0
  foreach inst $released_flops {
    if {[register_clock $inst] ne $domain} continue
    set gap [distance [center $inst] [center $flop]]
    if {$best eq "NULL" || $gap < $best_distance} { set best $inst ; set best_distance $gap }
  }
  if {$best eq "NULL"} { error "no released flop on $domain for [$flop getName]" }
  dict lappend ahead [$best getName] [list $best_distance $flop]
}
dict for {name entries} $ahead {
  set successor [[$block findInst $name] findITerm SCD]
  set previous [$successor getNet]
  $successor disconnect
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    set flop [lindex $entry 1]
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $successor connect $previous
}

# Chains of the top, traced from each scan input to its output. A link may
# pass buffers, delay cells and inverter pairs that repairs put in.
proc is_repeater {inst} {
  expr {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]}
}

proc repeater_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  $output getNet
}

# The next flop's scan data pin, or the scan output port, behind a net.
proc chain_next {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next_front {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$port\]"} { return $bterm }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
        if {[is_repeater [$iterm getInst]]} { lappend next_front [repeater_output [$iterm getInst]] }
      }
    }
    set front $next_front
  }
  return NULL
}

proc chain_members {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set members {}
  while {1} {
    set link [chain_next $net $port]
    if {$link eq "NULL"} { error "chain $port stops after [llength $members] flops at [$net getName]" }
    if {[$link getTypeName] eq "dbBTerm"} { return $members }
    set flop [$link getInst]
    lappend members $flop
    if {[llength $members] > 5000} { error "chain $port does not end" }
    set net [[$flop findITerm Q] getNet]
  }
}

set stitched 0
foreach port [concat $scan_core_chains $scan_ahb_chains] {
  set members [chain_members $port]
  set added 0
  foreach inst $members {
    if {[dict exists $created [$inst getName]]} { incr added }
  }
  incr stitched $added
  puts [format "scan chain %d: %d flops on %s, %s to %s" $port [llength $members] \
    [register_clock [lindex $members 0]] [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "eco1: chain $port takes $added new flops"
}
if {$stitched != [llength $new_flops]} {
  error "$stitched of [llength $new_flops] new flops are in the top's chains"
}

legalize_new [dict merge $created $new_buffers]
global_connect
puts "eco1: [dict size $new_buffers] clock gates and leaf buffers added: [dict keys $new_buffers]"
mark_new [dict values $new_buffers]
write_db $out/3_clock_scan.odb
