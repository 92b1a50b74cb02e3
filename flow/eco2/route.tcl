source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(ECO2_BUILD)/1_wire.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source $::env(PNR_AFTER_SDC)
source $::env(PNR_PROCS)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CHANGED NETS
# The nets that gained or lost a pin lose their wires and are routed again.
# Every other wire stays, unless the router moves it to make way.
global_route -start_incremental
set nets 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco2] eq "NULL"} continue
  incr nets
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco2: $nets nets routed again"
global_route -end_incremental
route_metal_only $reports/eco2_drc.rpt

set markers [count_route_markers $reports/eco2_drc.rpt]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco2_antennas.rpt]
puts "router markers $markers, wiring faults $faults, antenna violations $antennas"

# BASE LAYERS
# The route may add no cell and move or change none.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco2: cell $name is new or changed"
    incr changed
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  error "the route changed the base layers: $changed cells new or changed, [dict size $before] before and [llength [$block getInsts]] after"
}
puts "eco2: [dict size $before] cells, none added, moved or changed"
write_db $::env(ECO2_BUILD)/2_route.odb
