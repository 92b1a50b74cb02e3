source $::env(HANDOFF_FLOW)/procs.tcl
set context $::env(HANDOFF_CONTEXT)
set corner $::env(HANDOFF_CORNER)
set out [open $::env(HANDOFF_PORTS_OUT) w]

# PORT GROUPS
# Each group's inputs and outputs are judged apart.
set groups {
  rf     {rf_valid rf_data[*] rf_last rf_ready}
  iq     {iq_in[*] iq_out[*]}
  disp   {disp_ready disp_valid disp_data[*] disp_last}
  ahb    {ahb_*}
  scan   {scan_in[*] scan_out[*] scan_en test_mode}
  reset  {rst_core_n rst_ahb_n irq}
}

# Derates off stands for an SoC that times the block without them. The
# model's checks keep sign-off's derates, so its inputs then read
# pessimistic.
proc read_constraints {sdc} {
  read_sdc $sdc
  if {$::env(HANDOFF_DERATES) eq "off"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
}

if {$context eq "flat"} {
  source $::env(HANDOFF_FLOW)/flat.tcl
  read_constraints $::env(HANDOFF_SDC)

  # REFERENCE PINS
  # The wrapper has no registers, so it takes each port delay as the number
  # plus the clock arrival at its reference pin: the late arrival for input
  # maximum and output minimum, the early one otherwise.
  set file [open $::env(HANDOFF_SDC)]
  set pins [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  foreach clause $pins {
    regexp {\{([^\}]+)\}} $clause -> name
    lassign [clock_arrival [get_pins $name]] early late
    puts $out [format "reference %s %.4f %.4f" $name $early $late]
  }
} else {
  # WRAPPER
  # The top's model as the one instance of a wrapper with the same ports.
  # The kit's cells give the constraints their driving cell.
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(HANDOFF_MODEL_LIB)
  set stem [file rootname $::env(HANDOFF_PORTS_OUT)]
  link_wrapper $::env(HANDOFF_TOP_NETLIST) $stem

  # CONSTRAINTS
  # The hand-off constraints with every reference pin replaced by its clock
  # arrival in the flat design at this corner.
  set arrivals {}
  set file [open $::env(HANDOFF_REFERENCES)]
  foreach line [split [read $file] \n] {
    if {[regexp {^reference (\S+) (\S+) (\S+)} $line -> name early late]} {
      dict set arrivals $name [list $early $late]
    }
  }
  close $file
  set file [open $::env(HANDOFF_SDC)]
  set lines {}
  set command ""
  foreach line [split [read $file] \n] {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    lappend lines "$command$line"
    set command ""
  }
  close $file
  set translated {}
  foreach line $lines {
    if {[regexp {^current_design} $line]} {
      continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
           -> command way value options pin objects]} {
      lassign [dict get $arrivals $pin] early late
      set max [regexp -- {-max} $options]
      if {$way eq "input"} {
        set value [expr {$value + ($max ? $late : $early)}]
      } else {
        set value [expr {$value - ($max ? $early : $late)}]
      }
      set line [format "%s %.4f %s %s" $command $value $options $objects]
    } elseif {[regexp {^set_max_delay\s.*-to\s+\[list \[get_pins } $line] && ![regexp {get_ports|-from} $line]} {
      # A bound that ends on pins inside the block times no path between
      # ports, and the model has no such pins, so the wrapper leaves it out.
      puts "wrapper leaves out an internal bound: [string range $line 0 80]"
      continue
    } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
      error "the wrapper can't take: $line"
    }
    lappend translated $line
  }
  set sdc ${stem}_wrapper.sdc
  set file [open $sdc w]
  puts $file [join $translated \n]
  close $file
  read_constraints $sdc
}

# WORST SLACK OF EACH GROUP AND PORT
proc worst {delay key ports} {
  set paths [find_timing_paths $key $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$paths eq ""} {
    return "none"
  }
  set path [lindex $paths 0]
  format "%.4f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach {way key list} [list in -from $inputs out -to $outputs] {
    if {$list eq ""} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      puts $out "slack $group $way $check [worst $delay $key $list]"
      foreach port $list {
        puts $out "port $group $way $check [get_full_name $port] [lindex [worst $delay $key $port] 0]"
      }
    }
  }
}
puts $out "end"
close $out
