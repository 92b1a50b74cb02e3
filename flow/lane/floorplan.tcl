source $::env(LANE_SETTINGS)
source $::env(LANE_BUILD)/floorplan_geometry.tcl

# NETLIST
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(LANE_SRAM_LEF)
read_liberty $::env(KIT_SLOW_LIB)
read_liberty $::env(LANE_SRAM_SLOW_LIB)
read_verilog $::env(LANE_BUILD)/synth.v
link_design sad_lane
read_sdc $::env(LANE_SDC_FUNC)

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# TRACKS
# The kit's default tracks miss the cells' pin grid. Every routing layer gets
# the site pitch across and the rail pitch along the rows.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMS
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]

foreach {slot pattern} $sram_slots {
  set index [lsearch -glob $srams $pattern]
  if {$index < 0} {
    error "no SRAM left for slot $slot ($pattern)"
  }
  set name [lindex $srams $index]
  set srams [lreplace $srams $index $index]
  lassign [dict get $sram_places $slot] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %-12s %-40s %s at %.3f %.3f to %.3f %.3f" $slot $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
if {[llength $srams]} {
  error "SRAMs without a slot: $srams"
}

# MACRO CHECKS
# Every SRAM lies inside the core, on the manufacturing grid, and clear of the
# others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# HALOS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# TIE CELLS
# One tie cell feeds every reset-less flop after synthesis. Each load gets
# its own, so that none is routed across the lane.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

write_db $::env(LANE_BUILD)/1_floorplan.odb
