# CLOCK SINKS
# Latency of each sink of a clock at one corner, midway between the early and
# late arrival of the rising edge, as the port budgets count it. Registers and
# the merger SRAMs are sinks. Clock gates are not, and the lanes are measured
# at their clock pins.
proc clock_arrival {pin corner clock} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc clock_sinks {corner {clock clk_core}} {
  set pins [all_registers -clock_pins -rise_clock $clock]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm A_CLK] ne "NULL"} {
      set iterm [$inst findITerm A_CLK]
      if {[$iterm getNet] ne "NULL" && [clock_source [$iterm getNet]] eq $clock} {
        lappend pins [get_pins [$inst getName]/A_CLK]
      }
    }
  }
  set sinks {}
  foreach pin $pins {
    if {[string match *u_cell/CLK [get_full_name $pin]]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq $::lane_master} continue
    dict set sinks [get_full_name $pin] [clock_arrival $pin $corner $clock]
  }
  return $sinks
}

proc lane_pins {corner} {
  set pins {}
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] eq $::lane_master ? [$inst getName] : [continue]}
    }]] {
    dict set pins $inst [clock_arrival [get_pins $inst/clk_core] $corner clk_core]
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM LEAD
# How far an SRAM's clock comes ahead of the mean of the registers that
# capture its read data, at the slow corner.
proc sram_lead {sram {corner slow}} {
  set captures {}
  foreach iterm [[[ord::get_db_block] findInst $sram] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] findITerm CLK] ne "NULL"} { lappend captures [get_pins [[$load getInst] getName]/CLK] }
    }
  }
  expr {[mean [lmap pin $captures { clock_arrival $pin $corner clk_core }]] \
        - [clock_arrival [get_pins $sram/A_CLK] $corner clk_core]}
}

# SINK GROUPS
# A sink's group follows the unit that holds it: the IQ stages at the two die
# edges, the merger SRAMs, the registers at the lane ports, and the rest of
# the core logic in the spine.
proc sink_group {name} {
  foreach {group pattern} {iq_west u_iq_west.* iq_east u_iq_east.* sram *u_macro/A_CLK port gen_port*} {
    if {[string match $pattern $name]} { return $group }
  }
  return spine
}

# LATENCY AND SKEW BY GROUP
# Each group's spread about the top's mean, each lane's mean (its pin plus
# the lane latency) against the top's mean, and the insertion delay and skew
# over both levels.
proc report_clock_groups {file corners} {
  set out [open $file w]
  foreach corner $corners {
    set sinks [clock_sinks $corner]
    set top_mean [mean [dict values $sinks]]
    set latency [dict get $::lane_latency $corner]
    puts $out [format "corner %s: %d top sinks of clk_core, mean %.3f ns; lane latency %.3f ns" \
      $corner [dict size $sinks] $top_mean $latency]
    puts $out [format "  %-8s %6s %8s %8s %8s %10s" group sinks min mean max "off mean"]
    set by_group {}
    dict for {name time} $sinks {
      dict lappend by_group [sink_group $name] $time
    }
    set worst 0.0
    foreach group {iq_west iq_east sram port spine} {
      if {![dict exists $by_group $group]} continue
      set values [dict get $by_group $group]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set off [expr {max($high - $top_mean, $top_mean - $low)}]
      set worst [expr {max($worst, $off)}]
      puts $out [format "  %-8s %6d %8.3f %8.3f %8.3f %10.3f" $group [llength $values] $low [mean $values] $high $off]
    }
    set top_low [tcl::mathfunc::min {*}[dict values $sinks]]
    set top_high [tcl::mathfunc::max {*}[dict values $sinks]]
    puts $out [format "  worst top sink off the top's mean %.3f ns" $worst]
    set lane_offset 0.0
    dict for {lane pin} [lane_pins $corner] {
      set lane_mean [expr {$pin + $latency}]
      set lane_offset [expr {max($lane_offset, abs($lane_mean - $top_mean))}]
      puts $out [format "  %-8s pin %.3f ns, lane mean %.3f ns, %+.3f ns off the top's mean" $lane $pin $lane_mean \
        [expr {$lane_mean - $top_mean}]]
    }
    puts $out [format "  worst lane mean off the top's mean %.3f ns" $lane_offset]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::sram_master} continue
      puts $out [format "  %-44s lead over its read registers %+.3f ns" [$inst getName] [sram_lead [$inst getName] $corner]]
    }
    puts $out [format "  top sinks %.3f to %.3f ns; insertion delay over both levels adds each lane's own spread" \
      $top_low $top_high]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
