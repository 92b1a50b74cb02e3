# DECAP
# Decap cells go in before detailed routing, so that the router sees their
# Metal1 and the kit's rule M1.b stays clean beside them. They are placed
# where the static drop of VDD is highest and then held in place, since a
# later move on routed wires could break that rule.
proc insert_decap_cells {} {
  global decap_cells decap_target
  if {![info exists decap_cells]} return
  analyze_power_grid -net VDD
  set before [llength [[ord::get_db_block] getInsts]]
  insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
  global_connect
  set count 0
  set area 0.0
  set capacitance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set index [lsearch -exact $decap_cells [$master getName]]
    if {$index < 0 || $index % 2} continue
    $inst setPlacementStatus FIRM
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set capacitance [expr {$capacitance + [lindex $decap_cells [expr {$index + 1}]]}]
  }
  if {$count != [llength [[ord::get_db_block] getInsts]] - $before} {
    error "decap cells counted $count, inserted [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
  }
  puts [format "decap cells: %d, %.0f um2, %.1f pF" $count $area $capacitance]
}

proc decap_census {} {
  global decap_cells
  if {![info exists decap_cells]} { return {} }
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      lappend census [list [$inst getName] {*}[$inst getLocation]]
    }
  }
  return [lsort $census]
}

# FILLERS
# Decap cells are spacers as well, and stay when the fillers go for an ECO.
# The stage ends with check_decap_cells, which fails if one has moved or gone.
proc remove_fill_cells {} {
  global decap_cells fill_cells
  set ::decap_before [decap_census]
  if {![info exists decap_cells]} {
    remove_fillers
    return
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fillers removed: $removed"
}

proc check_decap_cells {} {
  if {[decap_census] ne $::decap_before} {
    error "the ECO moved or removed decap cells"
  }
  if {[llength $::decap_before]} {
    puts "decap cells kept: [llength $::decap_before]"
  }
}
