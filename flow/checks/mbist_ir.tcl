set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

# LAYOUT
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# PARASITICS
# The typical corner's wires. A file with another divider is read with the
# timer's divider set to match, so that names with a slash stay whole.
set file [open $::env(IR_SPEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $file
if {![info exists divider]} {
  error "$::env(IR_SPEF) has no divider"
}
sta::set_path_divider $divider
read_spef $::env(IR_SPEF)
sta::set_path_divider /

set_cmd_units -time ns
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
set core_clock [get_clocks clk_core]

# SUPPLY
# The nominal voltage of the typical corner, at which sign-off takes power.
set file [open [lindex $::env(IR_LIBS) 0]]
set text [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
  error "[lindex $::env(IR_LIBS) 0] gives no nominal voltage"
}
puts $summary "volts $volts"

# MACROS UNDER TEST
# The test reaches a macro through its BIST port. A layout that ties the
# port's enable to a constant has no BIST wiring yet, and its functional
# port stands in for the test's accesses.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(IR_SRAMS)} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "no SRAM of $::env(IR_SRAMS) in $::env(IR_DEF)"
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]}
}

set ports {}
foreach macro $macros {
  lappend ports [expr {[tied [$macro findITerm A_BIST_EN]] ? "A_" : "A_BIST_"}]
}
set port_names [lsort -unique $ports]
if {[llength $port_names] != 1} {
  error "the macros are reached through both ports"
}
set port [lindex $port_names 0]
set idle_port [expr {$port eq "A_" ? "A_BIST_" : "A_"}]
puts $summary "port $port"
puts $summary "macros [llength $macros]"

proc macro_pins {macro pattern} {
  get_pins [$macro getName]/$pattern
}

# One access every cycle of clk_core, with the address, data and mask
# moving on half the cycles. The timer takes the enables as independent
# signals, so a mixed share of writes would count accesses with both or
# neither enable. Each macro is priced once all writes and once all reads.
proc set_access {write} {
  global macros port idle_port core_clock
  foreach macro $macros {
    foreach {pin duty} [list ${port}MEN 1 ${port}WEN $write ${port}REN [expr {1 - $write}] ${idle_port}MEN 0] {
      set_power_activity -pins [macro_pins $macro $pin] -activity 0 -duty $duty
    }
    if {$port eq "A_BIST_"} {
      set_power_activity -pins [macro_pins $macro A_BIST_EN] -activity 0 -duty 1
    }
    foreach bus {ADDR* DIN* BM*} {
      set_power_activity -pins [macro_pins $macro $port$bus] -activity 0.5 -duty 0.5 -clock $core_clock
    }
  }
}

proc total_power {} {
  lindex [sta::design_power [sta::cmd_scene]] 3
}

proc macro_power {macro} {
  lindex [sta::instance_power [get_cells [$macro getName]] [sta::cmd_scene]] 3
}

# The level's power with its macros at half writes and half reads, and each
# macro's own share in the array access_power.
proc test_power {} {
  global macros access_power
  set_access 1
  set level_total [total_power]
  foreach macro $macros {
    set access_power($macro) [macro_power $macro]
    set level_total [expr {$level_total - $access_power($macro)}]
  }
  set_access 0
  foreach macro $macros {
    set access_power($macro) [expr {($access_power($macro) + [macro_power $macro]) / 2}]
    set level_total [expr {$level_total + $access_power($macro)}]
  }
  return $level_total
}

# LOGIC IDLE
# No input moves, so only the clock trees, the macros and the logic behind
# their read data draw power. The timer clocks every gated branch as if its
# gate were open.
set_power_activity -input -activity 0 -duty 0.5
puts $summary "idle_w [test_power]"

# LOGIC AT THE SUSTAINED WORKLOAD
# The test holds the datapath idle, so the workload's activity, as sign-off
# annotated it, bounds the rest of the logic from above. Its figures are
# transitions a second.
namespace eval ::workload {}
set file [open $::env(IR_ACTIVITY)]
set read_count 0
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set ::workload::activity([subst -nocommands -novariables $name]) [list $density $duty]
    incr read_count
  }
}
close $file
if {!$read_count} {
  error "$::env(IR_ACTIVITY) holds no activity"
}

set pin_count 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  incr pin_count
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::workload::activity($name)]} continue
  lassign $::workload::activity($name) density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  incr annotated
}
foreach input [get_ports -quiet * -filter "direction == input"] {
  set name [string map {\\ {}} [get_full_name $input]]
  if {![info exists ::workload::activity($name)]} continue
  lassign $::workload::activity($name) density duty
  set_power_activity -input_ports $input -density [expr {$density * 1e-9}] -duty $duty
}
puts $summary "annotated $annotated $pin_count"

set level_power [test_power]
set macro_total 0.0
foreach macro $macros {
  set macro_total [expr {$macro_total + $access_power($macro)}]
  set_pdnsim_inst_power -inst [$macro getName] -power $access_power($macro)
}
puts $summary "bound_w $level_power"
puts $summary "macros_w $macro_total"

# The lanes draw what the lane's own session found for them.
if {[info exists ::env(IR_LANE_SUMMARY)]} {
  set file [open $::env(IR_LANE_SUMMARY)]
  set lane {}
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} { dict set lane [lindex $line 0] [lindex $line 1] }
  }
  close $file
  foreach key {bound_w idle_w} {
    if {![dict exists $lane $key]} {
      error "$::env(IR_LANE_SUMMARY) gives no $key"
    }
  }
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sad_lane"} {
      lappend lanes [$inst getName]
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $lane bound_w]
    }
  }
  puts $summary "lanes [llength $lanes]"
}

# STATIC DROP
# The top takes the package's feed points that the power grid stage wrote,
# each as a square of its strap's width. The lane is fed over its TopMetal1
# straps, which are its supply pins and where the top's grid meets it.
proc strap_width {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        return [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      }
    }
  }
  error "no TopMetal2 strap of [$net getName] at $x $y"
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
if {$::env(IR_SOURCES) ne ""} {
  set file [open $::env(IR_SOURCES)]
  set text [read $file]
  close $file
}
foreach net_name {VDD VSS} supply [list $volts 0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    error "$net_name has no grid in $::env(IR_DEF)"
  }
  set sources {}
  if {$::env(IR_SOURCES) ne ""} {
    if {![regexp -line "^sources\\.$net_name = (.*)\$" $text -> points]} {
      error "$::env(IR_SOURCES) gives no sources of $net_name"
    }
    set vsrc [open $out/$net_name.vsrc w]
    foreach {- x y} [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $points] {
      puts $vsrc "$x, $y, [strap_width $net $x $y], $supply"
    }
    close $vsrc
    set sources [list -vsrc $out/$net_name.vsrc]
  } elseif {![llength [$net getBTerms]]} {
    error "$net_name has no supply pins in $::env(IR_DEF)"
  }
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.csv {*}$sources
}
close $summary
puts "mbist_ir session: $level done"
