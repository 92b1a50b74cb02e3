set signoff [file normalize $::env(POWER_SIGNOFF)]
set out [file normalize $::env(POWER_OUT)]
file mkdir $out

# SIGN-OFF'S INPUTS
# The session reads what sign-off's power run read, as its script names
# them. A copied sign-off folder still names the folder it was written in,
# so every path under that folder is taken from the copy instead.
namespace eval ::power {}
namespace eval ::so {}
set script [open $signoff/power/power.tcl]
set text [read $script]
close $script
foreach name {here libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    error "$signoff/power/power.tcl names no $name"
  }
  eval [list set ::power::$name] $value
}
set written [file dirname $::power::here]

proc from_copy {path} {
  if {[string first $::written/ $path] == 0} {
    return $::signoff[string range $path [string length $::written] end]
  }
  return $path
}

foreach lib $::power::libs {
  read_liberty [from_copy $lib]
}
read_db [from_copy $::power::odb]

set spef [from_copy $::power::spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source [from_copy $::power::annotate]

# The activity that sign-off annotated, by the name that its file uses.
proc activity {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($name)]} {
    return [list - -]
  }
  return $::so::activity($name)
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# PINS AND PORTS
set table [open $out/pins.tsv w]
puts $table "instance\tcell\tpin\tdirection\tnet\tclock\tregister_clock\tdensity\tduty"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [expr {[$pin net] eq "NULL" ? "-" : [plain [$pin net]]}]
    puts $table [join [list [plain $inst] $cell [get_property $pin lib_pin_name] [get_property $pin direction] $net \
      [get_property $pin is_clock] [get_property $pin is_register_clock] {*}[activity $pin]] \t]
  }
}
close $table

set table [open $out/cells.tsv w]
puts $table "cell\tbuffer\tinverter\tmemory"
foreach cell [lsort -unique [lmap inst [sta::network_leaf_instances] { get_property $inst ref_name }]] {
  set library_cell [get_lib_cells -quiet */$cell]
  if {$library_cell eq ""} {
    puts $table "$cell\t-\t-\t-"
    continue
  }
  puts $table [join [list $cell [get_property $library_cell is_buffer] [get_property $library_cell is_inverter] \
    [get_property $library_cell is_memory]] \t]
}
close $table

# A port's net is the database's, which need not carry the port's name.
set table [open $out/ports.tsv w]
puts $table "port\tdirection\tnet\tdensity\tduty"
set block [ord::get_db_block]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect}} continue
  set net [[$block findBTerm [plain $port]] getNet]
  set net [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $table [join [list [plain $port] $direction [string map {\\ {}} $net] {*}[activity $port]] \t]
}
close $table

# POWER AS SIGNED OFF
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# FLOPS WITH ONLY THE CLOCK TOGGLING
# Every pin of a flop but its clock gets zero transitions and keeps its duty,
# so that the state-dependent tables weigh as in the workload. What remains
# of the flop's internal power is its clock pin's.
set flops [all_registers -cells -edge_triggered]
foreach flop $flops {
  foreach pin [get_pins -quiet -of_objects $flop] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
    set duty [lindex [activity $pin] 1]
    if {$duty eq "-"} {
      error "[plain $pin] has no activity in sign-off's annotation"
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}

set table [open $out/flops.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach flop $flops {
  puts $table [join [list [plain $flop] [get_property $flop ref_name] {*}[sta::instance_power $flop [sta::cmd_scene]]] \t]
}
close $table

puts "power session: [llength [sta::network_leaf_instances]] instances, [llength $flops] flops"
