set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set_thread_count $::env(PNR_THREADS)

# NETLISTS
# Liberty alone links the design for timing. Each lane is the lane's own
# netlist, so every path across a lane boundary is timed cell by cell.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sad_top

# PARASITICS
# The timer takes '/' alone as the divider. Sign-off writes '|' where a flat
# layout's names hold a slash, and such a file is refused here rather than
# read with its names split.
proc read_parasitics {file args} {
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $in
  if {![info exists divider] || $divider ne "/"} {
    error "$file has no '/' divider"
  }
  read_spef {*}$args $file
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  read_parasitics $::env(FLAT_LANE_SPEF) -path $lane
}
read_parasitics $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# The top's constraints of the mode, with the clocks propagated through both
# levels' trees. Placed layouts have no tree, so they are timed with ideal
# clocks, and their figures are estimates.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(FLAT_REPORT) w]
puts $out "flat $mode $corner clocks $::env(FLAT_CLOCKS)"
puts $out "source lane $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF)"
puts $out "source top $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"

# ANNOTATION
# Every driver with a load must carry parasitics, or names did not match.
# Inputs that nothing reads, and outputs that drive nothing (spare cells),
# have no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1} {
    continue
  }
  lappend unannotated $name
}
puts $out "unannotated [llength $unannotated] [lrange $unannotated 0 4]"

# SUMMARY
foreach {check delay} {setup max hold min} {
  puts $out [format "summary %s wns %.3f tns %.3f" $check [worst_slack -$delay] [total_negative_slack -$delay]]
}

# WORST PATHS
proc path_line {kind check path} {
  if {$path eq ""} {
    return "path $kind $check none"
  }
  format "path %s %s %.3f %s %s" $kind $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [path_line worst $check $path]
  }
}

# LANE BOUNDARY
# Paths through the data pins of each lane, out of it and into it, over all
# pins and over the functional pins alone, which leave out the scan chains.
# The clock pin is left out, because every path of the lane passes it.
foreach lane $lanes {
  set outputs {}
  set inputs {}
  set functional_outputs {}
  set functional_inputs {}
  foreach pin [get_pins -of_objects [get_cells $lane]] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "clk_core"} {
      continue
    }
    set scan [regexp {^(scan_|test_mode)} $port]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
      if {!$scan} { lappend functional_outputs $pin }
    } else {
      lappend inputs $pin
      if {!$scan} { lappend functional_inputs $pin }
    }
  }
  foreach {check delay} {setup max hold min} {
    foreach {kind pins} [list lane-to-top $outputs top-to-lane $inputs \
                           functional-lane-to-top $functional_outputs functional-top-to-lane $functional_inputs] {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      puts $out [path_line "$kind $lane" $check [lindex $paths 0]]
    }
  }
}

# CLOCK SINKS
# Early and late arrival of the rising clk_core edge at every flop and SRAM
# clock pin, at this corner. Clock gates are no sinks. An SRAM's BIST clock
# pin is a sink where it is wired to the clock (release 1.6), and must be
# tied off where it is not.
if {[info exists ::env(FLAT_SINKS)]} {
  set sinks [open $::env(FLAT_SINKS) w]
  puts $sinks "# $mode $corner clocks $::env(FLAT_CLOCKS)"
  set pins [all_registers -clock_pins -rise_clock clk_core]
  foreach pin [get_pins -hierarchical */A_CLK] {
    lappend pins $pin
  }
  foreach pin [get_pins -hierarchical */A_BIST_CLK] {
    lappend pins $pin
  }
  set head "(clk_core ^) r "
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set master [get_property [get_property $pin instance] ref_name]
    if {[dict exists $seen $name] || [string match *gcp* $master]} {
      continue
    }
    dict set seen $name 1
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set at [string first $head $text]
    if {$at < 0 && [string match */A_BIST_CLK $name]} {
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] && [string match *tie* [get_property [get_property [lindex $drivers 0] instance] ref_name]]} {
        continue
      }
      error "no clk_core arrival at $name, which no tie cell drives"
    }
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no clk_core arrival at $name"
    }
    puts $sinks [format "%s %s %.4f %.4f" $name $master $early $late]
  }
  close $sinks
}

puts $out "end"
close $out
