source $::env(HANDOFF_FLOW)/procs.tcl
source $::env(HANDOFF_FLOW)/flat.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model's arcs start at its clock pins, and the SoC's driver sees each
# pin as one lumped capacitance, where the real net shields part of it. The
# clock then reaches the first cells later through the model than in the
# flat design. Each clock's offset is read at the outputs of the cells that
# its port drives: through the model, the pin's arrival plus the cells'
# delay under a ramp of the pin's slew, against the flat design with the
# driving cell on the real net.
set pins {}
set file [open $::env(HANDOFF_CLOCK_PINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock port early late slew_min slew_max]} {
    dict set pins $port [list $clock $early $late $slew_min $slew_max]
  }
}
close $file
if {[dict size $pins] == 0} {
  error "no clock pin in $::env(HANDOFF_CLOCK_PINS)"
}

# CELLS AFTER EACH CLOCK PORT
set outputs {}
dict for {port values} $pins {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {$loads eq ""} {
    error "clock port $port drives no cell"
  }
  foreach load $loads {
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      dict lappend outputs $port $output
    }
  }
}

# RAMP OF THE PIN'S SLEW
set ramp {}
dict for {port values} $pins {
  lassign $values clock early late slew_min slew_max
  set_input_transition -rise -min $slew_min [get_ports $port]
  set_input_transition -rise -max $slew_max [get_ports $port]
}
dict for {port list} $outputs {
  foreach output $list {
    dict set ramp [get_full_name $output] [clock_arrival $output]
  }
}

# DRIVING CELL ON THE REAL NET
if {[run_sdc_lines $::env(HANDOFF_SDC) {^set_driving_cell }] == 0} {
  error "no set_driving_cell in $::env(HANDOFF_SDC)"
}
set out [open $::env(HANDOFF_CLOCKS_OUT) w]
dict for {port list} $outputs {
  lassign [dict get $pins $port] clock pin_early pin_late
  foreach output $list {
    set name [get_full_name $output]
    lassign [dict get $ramp $name] ramp_early ramp_late
    lassign [clock_arrival $output] flat_early flat_late
    puts $out [format "offset %s %s %s %.4f %.4f" $clock $port $name \
      [expr {$pin_early + $ramp_early - $flat_early}] [expr {$pin_late + $ramp_late - $flat_late}]]
  }
}
puts $out "end"
close $out
