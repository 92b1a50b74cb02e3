foreach lib $::env(SIM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SIM_LANE_NETLIST)
read_verilog $::env(SIM_TOP_NETLIST)
link_design sad_top

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(SIM_LANE_SPEF)
}
read_spef $::env(SIM_TOP_SPEF)

# ANNOTATION
# A driver without parasitics means that the netlist and its SPEF disagree on
# names. Inputs that nothing reads, and outputs that drive nothing (spare
# cells), have no wire to annotate. The open timer reads a net across the
# lane boundary as partly annotated, because each level's SPEF holds its own
# part, so a partly annotated driver counts only where it misses a load on
# its own level.
proc level {name} {
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    return $lane
  }
  return top
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section none
foreach line [split $text \n] {
  if {[string match "Found * partially unannotated drivers.*" $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers.*" $line]} {
    set section whole
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver $name
    if {$section ne "whole"} {
      continue
    }
    set net [get_nets -quiet $name]
    if {[get_ports -quiet $name] ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1} {
      continue
    }
    lappend unannotated $name
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    if {[level $load] eq [level $driver] && [lsearch -exact $unannotated $driver] < 0} {
      lappend unannotated $driver
    }
  }
}
puts "unannotated drivers [llength $unannotated] [lrange $unannotated 0 4]"
if {[llength $unannotated] > 0} {
  exit 1
}

write_sdf -divider / -digits 4 $::env(SIM_SDF)
