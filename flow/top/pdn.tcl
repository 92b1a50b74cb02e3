source $::env(TOP_SETTINGS)
source $::env(TOP_BUILD)/floorplan_geometry.tcl
set_thread_count $::env(PNR_THREADS)

read_db $::env(TOP_BUILD)/2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps over the spine, channels and edge strips,
# and TopMetal2 straps over the whole die, lanes included. One TopMetal1 pair
# is centred on the channels, which the lanes' own straps do not reach.
lassign $core_area core_x0 core_y0
lassign $channel channel_x0 channel_x1
set pair_gap [expr {$tm1_pair_spacing - $tm1_strap_width}]
set channel_pair_x0 [expr {($channel_x0 + $channel_x1 - $tm1_pair_spacing - $tm1_strap_width) / 2}]
set tm1_offset [expr {fmod($channel_pair_x0 - $core_x0, $tm1_strap_pitch)}]

# The TopMetal2 straps take the offset that keeps them furthest from the
# lanes' north and south edges, where a strap that overlaps a lane by a
# sliver can hold no via to the lane's straps.
set step [expr {$tm2_strap_pitch / 2}]
set lane_edges {}
foreach {slot place} $lane_places {
  lassign $place - y
  lappend lane_edges $y [expr {$y + [lindex $lane_size 1]}]
}
set tm2_offset 0
set best -1
for {set offset 0.0} {$offset < $step} {set offset [expr {$offset + 0.1}]} {
  set clearance $step
  foreach edge $lane_edges {
    set distance [expr {fmod($edge - $core_y0 - $offset + 100 * $step, $step)}]
    set clearance [expr {min($clearance, $distance, $step - $distance)}]
  }
  if {$clearance > $best} {
    set best $clearance
    set tm2_offset [format %.1f $offset]
  }
}
puts [format "TopMetal2 offset %.1f um, strap centres %.2f um from the nearest lane edge" $tm2_offset $best]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -spacing $pair_gap -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
  -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# The lanes bring their grid up to TopMetal1 straps, which the top's
# TopMetal2 straps cross.
define_pdn_grid -name lanes -macro -cells $lane_master
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# MERGER SRAMS
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and reach the
# TopMetal1 straps above.
define_pdn_grid -name srams -macro -cells $sram_master
add_pdn_stripe -grid srams -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY SOURCES
# The package feeds the grid at both ends of every TopMetal2 strap, along the
# west and east die edges. Sign-off's IR-drop check takes these points from
# a file that the configuration includes.
lassign $die_area - - die_w
set feeds {}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] <= [$box getDY]} continue
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      foreach x [list $tm2_feed_inset [expr {$die_w - $tm2_feed_inset}]] {
        lappend points [format {["TopMetal2", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} { error "no TopMetal2 strap on $net_name" }
  lappend feeds "sources.$net_name = \[[join $points {, }]\]"
}
set out [open $::env(TOP_BUILD)/power_sources.toml w]
puts $out "\[power\]"
puts $out [join $feeds \n]
close $out
puts "supply sources: [llength [regexp -all -inline TopMetal2 [join $feeds]]] points on TopMetal2"

write_db $::env(TOP_BUILD)/3_pdn.odb
