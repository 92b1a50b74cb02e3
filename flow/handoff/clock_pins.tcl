source $::env(HANDOFF_FLOW)/procs.tcl

# WRAPPER
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_MODEL_LIB)
link_wrapper $::env(HANDOFF_TOP_NETLIST) [file rootname $::env(HANDOFF_CLOCKS_OUT)]

# CLOCK PINS
# The hand-off's driving cell into each clock pin of the model, which loads
# it as one lumped capacitance. No derates.
set count [run_sdc_lines $::env(HANDOFF_SDC) {^(create_clock|set_propagated_clock|set_driving_cell) }]
if {[llength [all_clocks]] == 0 || $count == 0} {
  error "no clock or driving cell taken from $::env(HANDOFF_SDC)"
}
set out [open $::env(HANDOFF_CLOCKS_OUT) w]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set pin [get_pins u_top/[get_full_name $port]]
    lassign [clock_arrival $pin] early late
    puts $out [format "pin %s %s %.4f %.4f %.4f %.4f" [get_name $clock] [get_full_name $port] $early $late \
      [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
  }
}
puts $out "end"
close $out
