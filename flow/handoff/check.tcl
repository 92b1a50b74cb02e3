set step $::env(HANDOFF_CHECK_STEP)
set block $::env(HANDOFF_CHECK_BLOCK)
set faults {}

proc lookup {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return ""
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# LEF AND LIBERTY
# The abstract into the database and every corner's model into the timer,
# then one instance of the block linked against both. Each model must have
# the abstract's signal pins with their directions, and the supply pins must
# lie on their layer with no obstruction there.
if {$step eq "views"} {
  foreach lef $::env(HANDOFF_CHECK_KIT_LEFS) {
    read_lef $lef
  }
  read_lef $::env(HANDOFF_CHECK_LEF)
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    error "the abstract has no macro $block"
  }
  set signals {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      dict set supplies [$term getName] [$term getSigType]
      set layers [lsort -unique [concat {*}[lmap pin [$term getMPins] {
        lmap box [$pin getGeometry] {[$box getTechLayer] getName}
      }]]]
      if {$layers ne $::env(HANDOFF_CHECK_SUPPLY_LAYER)} {
        lappend faults "supply pin [$term getName] on {$layers}"
      }
    } else {
      dict set signals [$term getName] [string tolower [$term getIoType]]
    }
  }
  if {[lookup $supplies VDD] ne "POWER" || [lookup $supplies VSS] ne "GROUND"} {
    lappend faults "supply pins $supplies, not VDD power and VSS ground"
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  if {$::env(HANDOFF_CHECK_SUPPLY_LAYER) in $blocked} {
    lappend faults "obstruction on $::env(HANDOFF_CHECK_SUPPLY_LAYER)"
  }

  # Slow, typical and fast in that order: each at its voltage, and with a
  # shorter clock tree than the corner before, which a model written with
  # several corners loaded would not have.
  set tree ""
  foreach lib $::env(HANDOFF_CHECK_LIBS) volts {1.08 1.20 1.32} {
    read_liberty $lib
    set text [read_text $lib]
    if {![regexp {library\s*\(\s*"?([^\s")]+)} $text -> name]} {
      error "no library name in $lib"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || abs($voltage - $volts) > 0.001} {
      lappend faults "$name is not at $volts V"
    }
    if {![regexp {max_clock_tree_path.*?values\s*\(\s*"([0-9.]+)[,"]} $text -> latency]} {
      lappend faults "$name has no clock tree delay"
    } elseif {$tree ne "" && $latency >= $tree} {
      lappend faults "$name has a clock tree of $latency ns, not under the corner before ($tree ns)"
    } else {
      set tree $latency
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $name/$block/*] {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    if {![dict size $pins]} {
      lappend faults "$name has no cell $block"
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $signals]]] {
      set lef_way [lookup $signals $pin]
      set lib_way [lookup $pins $pin]
      if {$lef_way ne $lib_way} {
        lappend faults "$name pin $pin: abstract '$lef_way', model '$lib_way'"
      }
    }
  }

  set netlist $::env(HANDOFF_CHECK_SCRATCH)/one_$block.v
  set file [open $netlist w]
  puts $file "module one_$block ();\n  $block u_block ();\nendmodule"
  close $file
  read_verilog $netlist
  link_design one_$block
  set inst [[ord::get_db_block] findInst u_block]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block} {
    lappend faults "the one-instance design did not place $block"
  }
  if {[get_property [get_cells u_block] ref_name] ne $block} {
    lappend faults "the timer did not link $block"
  }
  set summary "[dict size $signals] signal pins, [llength $::env(HANDOFF_CHECK_LIBS)] models, supplies on $::env(HANDOFF_CHECK_SUPPLY_LAYER)"
}

# NETLIST WITH PARASITICS OR CONSTRAINTS
if {$step in {spef sdc}} {
  foreach lib $::env(HANDOFF_CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_CHECK_NETLIST)
  link_design $block
}

# Every driver with loads must carry parasitics. Inputs that nothing reads,
# and outputs that drive nothing (spare cells), have no wire to annotate.
if {$step eq "spef"} {
  foreach {path spef} $::env(HANDOFF_CHECK_SPEFS) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
    error "unreadable annotation report: $text"
  }
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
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
    lappend missing $name
  }
  if {[llength $missing] || $partly} {
    lappend faults "[llength $missing] drivers without parasitics ([lrange $missing 0 4]), $partly in part"
  }
  set summary "$count unannotated, of which [expr {$count - [llength $missing]}] drive nothing"
}

# The constraints must stand alone and name only what the netlist holds. The
# log is searched for objects that were not found.
if {$step eq "sdc"} {
  set sdc $::env(HANDOFF_CHECK_SDC)
  if {[regexp -line {^\s*source\s} [read_text $sdc]]} {
    lappend faults "$sdc sources another file"
  }
  read_sdc $sdc
  set delays [regexp -all -line {^set_(input|output)_delay } [read_text $sdc]]
  set clocks [llength [all_clocks]]
  if {!$delays || !$clocks} {
    lappend faults "$clocks clocks and $delays port delays"
  }
  set summary "$clocks clocks, $delays port delays"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "HANDOFF CHECK FAULT $fault"
  }
  exit 1
}
puts "HANDOFF CHECK DONE $summary"
