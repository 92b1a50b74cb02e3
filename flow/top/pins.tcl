source $::env(TOP_SETTINGS)
source $::env(TOP_BUILD)/floorplan_geometry.tcl
set_thread_count $::env(PNR_THREADS)

read_db $::env(TOP_BUILD)/1_floorplan.odb
set block [ord::get_db_block]

# The bits of a bus port, bit 0 first.
proc ports {bus} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] - base bit] && $base eq $bus} {
      lappend bits [list $bit [$term getName]]
    }
  }
  if {![llength $bits]} { error "no bits of $bus" }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Places ports along an edge from a start coordinate, alternating layers.
proc place_row {names edge start step layers} {
  lassign [lindex $::die_area] - - die_w die_h
  set i 0
  foreach name $names {
    set at [expr {$start + $i * $step}]
    switch $edge {
      west  { set location [list 0 $at] }
      east  { set location [list $die_w $at] }
      south { set location [list $at 0] }
      north { set location [list $at $die_h] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$i % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr i
  }
}

proc grid_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

lassign $spine spine_y0 spine_y1
lassign $channel channel_x0 channel_x1
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]
set channel_mid [expr {($channel_x0 + $channel_x1) / 2}]

# IQ BUS
# iq_in[k] and iq_out[k] share one height and layer, bit 0 southmost, in the
# band that the floorplan sets on the lower half of the spine.
set iq_in [ports iq_in]
set iq_out [ports iq_out]
place_row $iq_in west $iq_pin_y0 $pin_step_ew $pin_layers_ew
place_row $iq_out east $iq_pin_y0 $pin_step_ew $pin_layers_ew

# RF STREAM AND DISPLACEMENT STREAM
# Centred on the upper half of the spine.
set rf [concat [ports rf_data] rf_valid rf_last rf_ready]
set span [expr {([llength $rf] - 1) * $pin_step_ew}]
place_row $rf west [grid_up [expr {($spine_mid + $spine_y1 - $span) / 2}] $pin_step_ew] $pin_step_ew $pin_layers_ew
set disp [concat [ports disp_data] disp_valid disp_last disp_ready]
set span [expr {([llength $disp] - 1) * $pin_step_ew}]
place_row $disp east [grid_up [expr {($spine_mid + $spine_y1 - $span) / 2}] $pin_step_ew] $pin_step_ew $pin_layers_ew

# AHB-LITE
# Centred on the north channel's mouth.
set ahb [concat ahb_hsel [ports ahb_haddr] [ports ahb_htrans] ahb_hwrite [ports ahb_hsize] \
           [ports ahb_hburst] [ports ahb_hprot] ahb_hready [ports ahb_hwdata] \
           ahb_hreadyout ahb_hresp [ports ahb_hrdata]]
set span [expr {([llength $ahb] - 1) * $pin_step_ahb}]
place_row $ahb north [grid_up [expr {$channel_mid - $span / 2}] $pin_step_ahb] $pin_step_ahb $pin_layers_ns

# CLOCKS, RESETS, SCAN AND INTERRUPT
# Centred on the south channel's mouth, with clk_core in the middle.
set west_half [concat [ports scan_in] test_mode scan_en rst_core_n]
set east_half [concat clk_ahb rst_ahb_n irq [ports scan_out]]
set south [concat $west_half clk_core $east_half]
set start [grid_up [expr {$channel_mid - [llength $west_half] * $pin_step_south}] $pin_step_south]
place_row $south south $start $pin_step_south $pin_layers_ns

# Every port must now have a place.
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no place" }
}

write_db $::env(TOP_BUILD)/2_pins.odb
