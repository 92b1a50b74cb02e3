set block [ord::get_db_block]
source $::env(TOP_FLOW)/domains.tcl

# SCAN FLOPS BY DOMAIN
set domains [dict create clk_core {} clk_ahb {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [register_clock $inst]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CHAIN ORDER
# A domain's flops are cut into stripes of equal count, west to east, one
# chain a stripe. A chain runs away from the die's middle through the south
# half of its stripe and comes back through the north half, in columns of
# alternating direction, so that both its ends lie near the scan pins.
proc column_order {flops width outward} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 1] / $width))}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$outward} { set keys [lreverse $keys] }
  set order {}
  set up 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$up} { set column [lreverse $column] }
    lappend order {*}$column
    set up [expr {!$up}]
  }
  return $order
}

proc stripe_order {stripe width middle} {
  set ys [lsort -real [lmap flop $stripe { lindex $flop 2 }]]
  set split [lindex $ys [expr {[llength $ys] / 2}]]
  set south {}
  set north {}
  foreach flop $stripe {
    if {[lindex $flop 2] < $split} { lappend south $flop } else { lappend north $flop }
  }
  # Eastward means away from the middle for a stripe east of it.
  set xs [lmap flop $stripe { lindex $flop 1 }]
  set east [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) >= $middle}]
  concat [column_order $south $width $east] [column_order $north $width [expr {!$east}]]
}

lassign [ord::get_die_area] die_x0 - die_x1
set middle [expr {($die_x0 + $die_x1) / 2}]
set chains {}
foreach {clock ports} [list clk_core $scan_core_chains clk_ahb $scan_ahb_chains] {
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set number [llength $ports]
  if {$count < $number} { error "only $count scan flops on $clock for $number chains" }
  for {set chain 0} {$chain < $number} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $count / $number}] [expr {($chain + 1) * $count / $number - 1}]]
    lappend chains [lindex $ports $chain] [lmap flop [stripe_order $stripe $scan_band $middle] { lindex $flop 0 }]
  }
}

# CHAIN ENDS
# A chain never ends on the first stage of a synchronizer, whose output may
# be metastable when the chain is unloaded. Such a flop moves one place up.
set checked {}
foreach {port chain} $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match $scan_no_end [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    incr last -1
  }
  if {[string match $scan_no_end [[lindex $chain end] getName]]} {
    error "every flop of chain $port is a first synchronizer stage"
  }
  lappend checked $port $chain
}
set chains $checked

# STITCHING
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc port_term {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

foreach {port members} $chains {
  set scan_in [port_term $block "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties each of these scan outputs low. The tie cell and its net go,
  # and the port joins the last flop's output.
  set scan_out [port_term $block "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "scan_out\[$port\] is driven by [$driver getName]"
      }
    }
    odb::dbNet_destroy $tied
  }
  $scan_out connect $net

  puts [format "scan chain %d: %d flops on %s, %s to %s" $port [llength $members] \
    [register_clock [lindex $members 0]] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
