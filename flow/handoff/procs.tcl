# run_sdc_lines,FILE,PATTERN: the lines of a hand-off SDC that match, run in
# order, with their count returned
proc run_sdc_lines {path pattern} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {[regexp $pattern $line]} {
      eval $line
      incr count
    }
  }
  return $count
}

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# The top's model as the one instance of a wrapper with the top's ports,
# written beside STEM and linked.
proc link_wrapper {netlist stem} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set ports {}
  set declarations {}
  foreach {line way range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    lappend ports $name
    lappend declarations "  $way $range$name;"
  }
  set wrapper ${stem}_wrapper.v
  set file [open $wrapper w]
  puts $file "module sad_top_wrapper ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  sad_top u_top ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design sad_top_wrapper
}
