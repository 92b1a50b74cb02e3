set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# CHAIN ORDER
# The flops are cut into upright stripes of equal count, west to east, one
# chain a stripe. A chain runs north through the west half of its stripe and
# back south through the east half, in bands of alternating direction, so
# that both its ends lie near the south edge.
proc band_order {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

set flops [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [band_order [lrange $stripe 0 [expr {$half - 1}]] $scan_band north] \
                    [band_order [lrange $stripe $half end] $scan_band south]]
  lappend chains [lmap flop $order { lindex $flop 0 }]
}

# CHAIN ENDS
# A chain never ends on the first stage of a synchronizer, whose output may
# be metastable when the chain is unloaded. The last flop that is no such
# stage moves to the end of its chain.
set checked {}
foreach chain $chains {
  set index [llength $chain]
  while {$index > 0 && [string match $scan_no_end [[lindex $chain $index-1] getName]]} {
    incr index -1
  }
  if {$index == 0} {
    error "every flop of a chain is a first synchronizer stage"
  }
  if {$index < [llength $chain]} {
    set flop [lindex $chain $index-1]
    set chain [linsert [lreplace $chain $index-1 $index-1] end $flop]
  }
  lappend checked $chain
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

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [port_net $block "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties each scan output low. The port leaves the tie net, which
  # may serve other scan outputs too, and the tie cell goes with its last
  # load.
  set scan_out [port_net $block "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads [llength [$tied getBTerms]]
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    foreach driver $drivers {
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$driver getName]"
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  set first [lindex $members 0]
  set last [lindex $members end]
  puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $members] [$first getName] [$last getName]]
}
