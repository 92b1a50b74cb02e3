source $::env(TOP_SETTINGS)
source $::env(TOP_BUILD)/floorplan_geometry.tcl
set_thread_count $::env(PNR_THREADS)

# DESIGN
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_LANE_LEF)
source $::env(TOP_FLOW)/libraries.tcl
read_verilog $::env(TOP_BUILD)/synth.v
link_design sad_top
read_sdc $::env(TOP_SDC_FUNC)
set block [ord::get_db_block]

# RESET BYPASS
# Synthesis can build the synchronizer's bypass (test_mode ? rst_core_n : q)
# as three NAND terms, one of them rst_core_n and q together, which keeps
# the output steady while test_mode moves. In functional mode that term lets
# the raw reset reach the core's reset tree past the synchronizer, where
# case analysis on test_mode cannot close it. Where the settings ask, the
# gates between the synchronizer and the first net into a reset pin become
# one mux cell.
proc drives_reset {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} { return 1 }
  }
  return 0
}

# Logic of the few cells that synthesis uses for the bypass, by input pins.
proc cell_value {master pins} {
  dict with pins {}
  switch -glob $master {
    sg13g2_nand2b_* { return [expr {!(!$A_N && $B)}] }
    sg13g2_nand2_*  { return [expr {!($A && $B)}] }
    sg13g2_nand3_*  { return [expr {!($A && $B && $C)}] }
    sg13g2_and2_*   { return [expr {$A && $B}] }
    sg13g2_and3_*   { return [expr {$A && $B && $C}] }
    sg13g2_or2_*    { return [expr {$A || $B}] }
    sg13g2_nor2_*   { return [expr {!($A || $B)}] }
    sg13g2_a21oi_*  { return [expr {!(($A1 && $A2) || $B1)}] }
    sg13g2_o21ai_*  { return [expr {!(($A1 || $A2) && $B1)}] }
    default         { error "reset bypass: no logic known for $master" }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

if {[info exists reset_bypass_mux] && $reset_bypass_mux} {
  set sync_q [[[$block findInst {u_reset_sync.u_release.q$_DFF_PN0_}] findITerm Q] getNet]
  set raw_reset [[$block findBTerm rst_core_n] getNet]
  set test_net [[$block findBTerm test_mode] getNet]
  set kept 0
  foreach iterm [$sync_q getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$inst findITerm A1] getNet] eq $raw_reset \
        && [[$inst findITerm S] getNet] eq $test_net} {
      set kept 1
    }
  }
  set bypass_out NULL
  set frontier [expr {$kept ? {} : [list $sync_q]}]
  while {[llength $frontier] && $bypass_out eq "NULL"} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set out [output_net $inst]
      if {$out eq "NULL"} continue
      if {[drives_reset $out]} { set bypass_out $out; break }
      lappend frontier $out
    }
  }
  if {!$kept && $bypass_out eq "NULL"} { error "no net from the reset synchronizer into a reset pin" }

  set cone {}
  set pending [expr {$kept ? {} : [list $bypass_out]}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in [list $sync_q $raw_reset $test_net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} { error "reset bypass: [$net getName] is not built from the bypass's inputs" }
    if {$driver in $cone} continue
    lappend cone $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  # The inverted reset that the last inverter takes may feed other logic too.
  # It is then driven from the mux through an inverter of its own.
  set narrow 0
  if {!$kept} {
    set inverted NULL
    foreach inst $cone {
      set out [output_net $inst]
      if {$out eq $bypass_out} continue
      foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $cone} continue
        set last NULL
        foreach driver [$bypass_out getITerms] {
          if {[$driver isOutputSignal]} { set last [$driver getInst] }
        }
        if {$last eq "NULL" || ![string match sg13g2_inv_* [[$last getMaster] getName]] || [[$last findITerm A] getNet] ne $out} {
          set narrow 1
        } else {
          set inverted $out
        }
      }
    }
  }
  if {!$kept && !$narrow} {
    set removed [lmap inst $cone { $inst getName }]
    foreach inst $cone {
      set out [output_net $inst]
      odb::dbInst_destroy $inst
      if {$out ne $bypass_out && $out ne $inverted && [llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
    }
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] u_reset_sync.bypass]
    [$mux findITerm A0] connect $sync_q
    [$mux findITerm A1] connect $raw_reset
    [$mux findITerm S] connect $test_net
    [$mux findITerm X] connect $bypass_out
    if {$inverted ne "NULL"} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] u_reset_sync.bypass_inverted]
      [$inverter findITerm A] connect $bypass_out
      [$inverter findITerm Y] connect $inverted
    }
    puts "reset bypass: [llength $removed] gates ($removed) replaced by one mux cell"
  }

  # Where more of the reset tree hangs between the bypass and the reset pins,
  # only the terms on the three inputs and the gate that joins them are
  # replaced. The joined net takes the mux's value, or its inverse through an
  # inverter, as the cells' logic gives it.
  if {!$kept && $narrow} {
    set inputs [list $sync_q $raw_reset $test_net]
    set terms {}
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst in $terms || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set inside 1
        set reads {}
        foreach pin [$inst getITerms] {
          if {![$pin isInputSignal]} continue
          if {[$pin getNet] ni $inputs} { set inside 0 }
          lappend reads [$pin getNet]
        }
        if {[llength $reads] < 2 || ($sync_q ni $reads && $raw_reset ni $reads)} { set inside 0 }
        if {$inside && [output_net $inst] ne "NULL"} { lappend terms $inst }
      }
    }
    set joins {}
    foreach term $terms {
      foreach iterm [[output_net $term] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inside 1
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [lsearch -exact [lmap t $terms { output_net $t }] [$pin getNet]] < 0} { set inside 0 }
        }
        if {$inside && $inst ni $joins} { lappend joins $inst }
      }
    }
    if {[llength $joins] != 1} { error "reset bypass: [llength $joins] gates join the terms on the bypass's inputs" }
    set join [lindex $joins 0]
    foreach term $terms {
      foreach iterm [[output_net $term] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $join} { error "reset bypass: [[output_net $term] getName] leaves the bypass" }
      }
    }
    set joined [output_net $join]
    set truth {}
    foreach {q r t} {0 0 0 0 0 1 0 1 0 0 1 1 1 0 0 1 0 1 1 1 0 1 1 1} {
      set value [dict create [$sync_q getName] $q [$raw_reset getName] $r [$test_net getName] $t]
      foreach term $terms {
        set pins {}
        foreach pin [$term getITerms] {
          if {[$pin isInputSignal]} { dict set pins [[$pin getMTerm] getName] [dict get $value [[$pin getNet] getName]] }
        }
        dict set value [[output_net $term] getName] [cell_value [[$term getMaster] getName] $pins]
      }
      set pins {}
      foreach pin [$join getITerms] {
        if {[$pin isInputSignal]} { dict set pins [[$pin getMTerm] getName] [dict get $value [[$pin getNet] getName]] }
      }
      lappend truth [expr {[cell_value [[$join getMaster] getName] $pins] == ($t ? $r : $q)}]
    }
    if {$truth eq {1 1 1 1 1 1 1 1}} {
      set inverse 0
    } elseif {$truth eq {0 0 0 0 0 0 0 0}} {
      set inverse 1
    } else {
      error "reset bypass: [$joined getName] is not the bypass's choice"
    }
    set removed [lmap inst [concat $terms [list $join]] { $inst getName }]
    foreach inst [concat $terms [list $join]] {
      set out [output_net $inst]
      odb::dbInst_destroy $inst
      if {$out ne $joined && [llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
    }
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] u_reset_sync.bypass]
    [$mux findITerm A0] connect $sync_q
    [$mux findITerm A1] connect $raw_reset
    [$mux findITerm S] connect $test_net
    if {$inverse} {
      set chosen [odb::dbNet_create $block u_reset_sync.bypass_out]
      [$mux findITerm X] connect $chosen
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] u_reset_sync.bypass_inverted]
      [$inverter findITerm A] connect $chosen
      [$inverter findITerm Y] connect $joined
    } else {
      [$mux findITerm X] connect $joined
    }
    puts "reset bypass: [llength $removed] gates ($removed) replaced by one mux cell"
  }
}

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# LANES
set lanes [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  $inst getName
}]]
if {[llength $lanes] != [llength [dict keys $lane_slots]]} {
  error "found lanes {$lanes}, expected [dict keys $lane_slots]"
}
foreach {name slot} $lane_slots {
  lassign [dict get $lane_places $slot] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# MERGER SRAMS
set srams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]]
if {[llength $srams] != [llength $sram_places]} {
  error "found SRAMs {$srams}, expected [llength $sram_places]"
}
foreach name $srams place $sram_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AROUND MACROS
lassign $lane_halo lane_halo_x lane_halo_y
cut_rows -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y
lassign $sram_size sram_w sram_h
foreach place $sram_places {
  lassign $place x y
  create_blockage -region [list [expr {$x - $sram_halo}] [expr {$y - $sram_halo}] \
                                [expr {$x + $sram_w + $sram_halo}] [expr {$y + $sram_h + $sram_halo}]]
}

# REPEATER-ONLY AREAS
# Channels and the strips west and east of the lanes take only repeaters,
# which soft blockages allow while they keep logic in the spine.
lassign $die_area - - die_w die_h
lassign $lane_size lane_w lane_h
lassign $spine spine_y0 spine_y1
lassign $channel channel_x0 channel_x1
set west_x [lindex [dict get $lane_places north_west] 0]
set east_x1 [expr {[lindex [dict get $lane_places north_east] 0] + $lane_w}]
set south_y [lindex [dict get $lane_places south_west] 1]
set north_y1 [expr {[lindex [dict get $lane_places north_west] 1] + $lane_h}]
foreach box [list \
    [list $channel_x0 $spine_y1 $channel_x1 $north_y1] \
    [list $channel_x0 $south_y $channel_x1 $spine_y0] \
    [list 0 $spine_y1 $west_x $north_y1] \
    [list 0 $south_y $west_x $spine_y0] \
    [list $east_x1 $spine_y1 $die_w $north_y1] \
    [list $east_x1 $south_y $die_w $spine_y0]] {
  create_blockage -region $box -soft
}

# The AHB nets leave the north channel, and the clock, reset and scan nets
# the south one, into the spine. Its rows at each mouth take only repeaters,
# so that these wires can fan out before they meet the logic.
foreach box [list \
    [list $channel_x0 [expr {$spine_y1 - $channel_mouth}] $channel_x1 $spine_y1] \
    [list $channel_x0 $spine_y0 $channel_x1 [expr {$spine_y0 + $channel_mouth}]]] {
  create_blockage -region $box -soft
}

# PLACEMENT GUIDES
# A region holds each group's cells. IQ stages sit at the die edges on the
# lower half of the spine, the AHB logic under the north channel, and the fit
# unit and merger below the SRAMs.
source $::env(TOP_FLOW)/domains.tcl

# A group's cells are named by instance patterns or by the clock port of
# their registers. Synthesis names the gates of a module anonymously, so the
# group then takes every gate whose loads all lie in the group already.
proc group_area {selector} {
  set block [ord::get_db_block]
  set patterns [expr {[dict exists $selector names] ? [dict get $selector names] : {}}]
  set clock [expr {[dict exists $selector clock] ? [dict get $selector clock] : ""}]
  set inside [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set member [expr {$clock ne "" && [is_register $inst] && [register_clock $inst] eq $clock}]
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { set member 1 }
    }
    if {$member} { dict set inside $inst 1 }
  }
  if {![dict size $inside]} { error "no cells for the guide $selector" }

  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[dict exists $inside $inst] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { set outside 1 }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          incr loads
          if {![dict exists $inside [$load getInst]]} { set outside 1 }
        }
      }
      if {$loads && !$outside} {
        dict set inside $inst 1
        set grown 1
      }
    }
  }

  set area 0
  foreach inst [dict keys $inside] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return [list $area [dict keys $inside]]
}

proc make_guide {name boxes members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * 1000)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "guide %-8s %5d cells in %s" $name [llength [$region getRegionInsts]] $boxes]
}

lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $iq_band iq_y0 iq_y1
set sram_y [lindex $sram_places 0 1]
set sram_x0 [lindex $sram_places 0 0]
set sram_x1 [expr {[lindex $sram_places 1 0] + $sram_w}]

lassign [group_area [dict get $guide_groups iq_west]] area members
set depth [expr {max($iq_stage_depth, $area / $guide_density / ($iq_y1 - $iq_y0))}]
make_guide iq_west [list [list $core_x0 $iq_y0 [expr {$core_x0 + $depth}] $iq_y1]] $members

lassign [group_area [dict get $guide_groups iq_east]] area members
set depth [expr {max($iq_stage_depth, $area / $guide_density / ($iq_y1 - $iq_y0))}]
make_guide iq_east [list [list [expr {$core_x1 - $depth}] $iq_y0 $core_x1 $iq_y1]] $members

lassign [group_area [dict get $guide_groups ahb]] area members
set ahb_x0 [expr {$sram_x0 + $sram_w + $sram_halo}]
set ahb_x1 [expr {[lindex $sram_places 1 0] - $sram_halo}]
set ahb_y1 [expr {$spine_y1 - $channel_mouth}]
set height [expr {min($ahb_y1 - $spine_y0, $area / $guide_density / ($ahb_x1 - $ahb_x0))}]
set ahb_y0 [expr {$ahb_y1 - $height}]
set ahb_boxes [list [list $ahb_x0 $ahb_y0 $ahb_x1 $ahb_y1]]

# Grown to the spine's full height, the AHB region covers the reset region
# at the south channel's mouth, and the legalizer then found no room for
# the reset cells. Where the settings ask, the AHB region goes round it.
if {[info exists ahb_clear_of_reset] && $ahb_clear_of_reset && [dict exists $guide_groups reset]} {
  lassign [group_area [dict get $guide_groups reset]] reset_area
  set side [expr {max($reset_guide_size, sqrt($reset_area / $guide_density))}]
  set reset_x0 [expr {($channel_x0 + $channel_x1 - $side) / 2}]
  set reset_y0 [expr {$spine_y0 + $channel_mouth}]
  set reset_x1 [expr {$reset_x0 + $side}]
  set reset_y1 [expr {$reset_y0 + $side}]
  if {$ahb_y0 < $reset_y1} {
    set ahb_boxes [list [list $ahb_x0 $ahb_y0 $reset_x0 $reset_y1] [list $reset_x1 $ahb_y0 $ahb_x1 $reset_y1] \
                        [list $ahb_x0 $reset_y1 $ahb_x1 $ahb_y1]]
  }
}
make_guide ahb $ahb_boxes $members

# The fit unit and the merger fill a band under both SRAMs, beside the AHB
# region, as deep as their area needs.
lassign [group_area [dict get $guide_groups merger]] area members
set merger_y1 [expr {$sram_y - $sram_halo}]
set width [expr {$sram_x1 - $sram_x0 - ($ahb_x1 - $ahb_x0) - 2 * $sram_halo}]
set merger_y0 [expr {max($spine_y0 + $lane_halo_y, $merger_y1 - $area / $guide_density / $width)}]
make_guide merger [list [list $sram_x0 $merger_y0 [expr {$ahb_x0 - $sram_halo}] $merger_y1] \
                        [list [expr {$ahb_x1 + $sram_halo}] $merger_y0 $sram_x1 $merger_y1]] $members

# A reset group sits between the lanes, just above the south channel's mouth
# where the reset pin's net enters the spine. With lane_pin it also takes the
# cell that drives that pin of every lane (the synchronizer's bypass, which
# synthesis leaves unnamed), so that its wires to the four lanes are of one
# length.
if {[dict exists $guide_groups reset]} {
  set selector [dict get $guide_groups reset]
  lassign [group_area $selector] area members
  if {[dict exists $selector lane_pin]} {
    foreach lane [dict keys $lane_slots] {
      set net [[[$block findInst $lane] findITerm [dict get $selector lane_pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $members [$iterm getInst]] < 0} {
          lappend members [$iterm getInst]
        }
      }
    }
  }
  set side [expr {max($reset_guide_size, sqrt($area / $guide_density))}]
  set reset_x0 [expr {($channel_x0 + $channel_x1 - $side) / 2}]
  set reset_y0 [expr {$spine_y0 + $channel_mouth}]
  make_guide reset [list [list $reset_x0 $reset_y0 [expr {$reset_x0 + $side}] [expr {$reset_y0 + $side}]]] $members
}

write_db $::env(TOP_BUILD)/1_floorplan.odb
