# CLOCK SINKS
# Latency of each clock sink at one corner, midway between the early and late
# arrival of the rising edge, as the port budgets count it. The SRAM clock
# pins are sinks too. Clock gates are not.
proc clock_sinks {corner} {
  set head "(clk_core ^) r "
  set sinks {}
  set pins [all_registers -clock_pins -rise_clock clk_core]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match *u_cell/CLK $name]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no clock arrival at $name"
    }
    dict set sinks [sta::sta_to_db_pin $pin] [expr {($early + $late) / 2}]
  }
  return $sinks
}

# Group of a sink: sram, gated (behind a clock gate) or flop.
proc clock_sink_group {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return sram
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return flop
    }
    set master [[$driver getInst] getMaster]
    if {[string match *gcp* [$master getName]]} {
      return gated
    }
    set input NULL
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      return flop
    }
    set net [$input getNet]
  }
  return flop
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# LATENCY AND SKEW BY GROUP
# Writes the mean latency over all sinks, each group's spread about that
# mean, and the lead of every SRAM over the registers that capture its read
# data.
proc report_clock_groups {file corners} {
  set out [open $file w]
  set block [ord::get_db_block]
  set groups {}
  foreach corner $corners {
    set sinks [clock_sinks $corner]
    set lane_mean [mean [dict values $sinks]]
    set worst 0.0
    puts $out [format "corner %s: %d sinks, mean latency %.3f ns" $corner [dict size $sinks] $lane_mean]
    puts $out [format "  %-6s %6s %8s %8s %8s %10s" group sinks min mean max "off mean"]
    set by_group {}
    dict for {iterm latency} $sinks {
      if {![dict exists $groups $iterm]} {
        dict set groups $iterm [clock_sink_group $iterm]
      }
      dict lappend by_group [dict get $groups $iterm] $latency
    }
    foreach group {flop gated sram} {
      if {![dict exists $by_group $group]} {
        continue
      }
      set values [dict get $by_group $group]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set off [expr {max($high - $lane_mean, $lane_mean - $low)}]
      set worst [expr {max($worst, $off)}]
      puts $out [format "  %-6s %6d %8.3f %8.3f %8.3f %10.3f" $group [llength $values] $low [mean $values] $high $off]
    }
    puts $out [format "  worst sink off the mean %.3f ns" $worst]

    # SRAM lead over its read registers
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set captures {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set clock_pin [[$load getInst] findITerm CLK]
          if {$clock_pin ne "NULL" && [dict exists $sinks $clock_pin]} {
            lappend captures [dict get $sinks $clock_pin]
          }
        }
      }
      set sram [dict get $sinks [$inst findITerm A_CLK]]
      if {[llength $captures]} {
        puts $out [format "  %-40s latency %.3f, read registers %.3f to %.3f, lead %.3f ns" [$inst getName] $sram \
          [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
          [expr {[tcl::mathfunc::max {*}$captures] - $sram}]]
      }
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
