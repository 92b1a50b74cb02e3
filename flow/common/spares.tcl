# SPARE CELLS
# Groups of spare gates and scan flops for later metal-only changes, placed
# over the logic that they would serve once global placement has spread it.
# The settings give the share of the standard-cell area, the cells of one
# group and, for each region, the instance patterns whose cells the groups
# follow. Every spare input is tied, every output is left open, and no spare
# flop joins a scan chain. Names start with spare_, then the region and the
# group number, so that an ECO script finds a group by query.

proc spare_centers {points count} {
  # Deterministic k-means: the first centers are points evenly spaced in the
  # order of x, then y.
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    set moved {}
    foreach sum $sums center $centers {
      lassign $sum sx sy n
      lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $center}]
    }
    if {$moved eq $centers} break
    set centers $moved
  }
  return $centers
}

proc spare_tie {block master name net_name} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  return [list $inst $net]
}

proc place_spare_groups {} {
  global spare_share spare_group_cells spare_regions spare_clock spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Group size and count from the standard-cell area after global placement.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set group_area 0.0
  dict for {name count} $spare_group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the library" }
    set group_area [expr {$group_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]

  # Cells of each region, and the groups shared out by their count.
  set region_points {}
  set total 0
  dict for {region patterns} $spare_regions {
    set points {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lassign [$inst getLocation] x y
          lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          break
        }
      }
    }
    if {![llength $points]} { error "spare region $region matches no cell" }
    dict set region_points $region $points
    incr total [llength $points]
  }
  set clock_net [[$block findBTerm $spare_clock] getNet]
  set low_master [$db findMaster sg13g2_tielo]
  set high_master [$db findMaster sg13g2_tiehi]

  set left $groups
  set regions_left [dict size $region_points]
  set created 0
  dict for {region points} $region_points {
    incr regions_left -1
    set count [expr {$regions_left ? max(1, round(double($groups) * [llength $points] / $total)) : max(1, $left)}]
    incr left -$count
    set number 0
    foreach center [spare_centers $points $count] {
      set prefix [format "spare_%s_%02d" $region $number]
      incr number
      lassign $center x y
      set members {}
      set low_pins {}
      set high_pins {}
      dict for {name count} $spare_group_cells {
        for {set i 0} {$i < $count} {incr i} {
          set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_[string map {sg13g2_ {}} $name]_$i]
          lappend members $inst
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
              $iterm connect $clock_net
            } elseif {$pin eq "RESET_B"} {
              lappend high_pins $iterm
            } else {
              lappend low_pins $iterm
            }
          }
        }
      }

      # Ties, each to no more pins than the fanout limit allows.
      foreach {kind master pins} [list low $low_master $low_pins high $high_master $high_pins] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
          set index [expr {$first / $spare_tie_fanout}]
          lassign [spare_tie $block $master ${prefix}_tie_${kind}_$index ${prefix}_${kind}_$index] tie net
          lappend members $tie
          foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
          }
          $net setDoNotTouch 1
        }
      }

      # Flops stay free for the tree builder; the rest are held.
      foreach inst $members {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
      }
      incr created [llength $members]
      puts [format "spare group %s: %d cells at (%.1f, %.1f)" $prefix [llength $members] $x $y]
    }
  }
  puts [format "spare cells: %d groups, %d cells, %.0f um2 of gates and flops a group, %.0f um2 of standard cells" \
    $groups $created $group_area $cell_area]
}
