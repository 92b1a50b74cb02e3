# SRAM CLOCK ALIGNMENT
# The tree treats an SRAM clock pin as one more leaf, and the SRAM came out
# up to 0.104 ns ahead of the registers that capture its read data. Each SRAM
# whose lead is over the aim gets a buffer in front of its clock pin, and the
# buffer of every SRAM takes the size that brings the lead nearest zero.
# The update script renews the parasitics after each change of size.
proc sram_lead {sinks inst} {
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
  expr {[mean $captures] - [dict get $sinks [$inst findITerm A_CLK]]}
}

proc sram_clock_buffer {inst} {
  set driver [[[$inst findITerm A_CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sram_clock* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc align_sram_clocks {insert update} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set buffer [sram_clock_buffer $inst]
    set lead [sram_lead [clock_sinks slow] $inst]
    if {$buffer eq "" && $insert && $lead > $::sram_lead_aim} {
      set pin [[$inst findITerm A_CLK] getBBox]
      set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      set y [expr {[$pin yMin] > $middle ? $y - 2 * $::sram_halo : $y + 2 * $::sram_halo}]
      set buffer [insert_buffer -buffer_cell [lindex $::sram_clock_cells 0] \
        -load_pins [get_pins [expr {[info exists ::bist_clock_joined] ? [sram_clock_pins $inst] : "[$inst getName]/A_CLK"}]] \
        -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
    }
    if {$buffer eq ""} {
      puts [format "%s: lead %.3f ns, no buffer" [$inst getName] $lead]
      continue
    }
    unset_dont_touch $buffer
    set best {}
    foreach cell $::sram_clock_cells {
      replace_cell $buffer $cell
      eval $update
      set lead [sram_lead [clock_sinks slow] $inst]
      if {$best eq "" || abs($lead) < [lindex $best 1]} {
        set best [list $cell [expr {abs($lead)}] $lead]
      }
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    puts [format "%s: %s in front of the clock pin, lead %.3f ns" [$inst getName] [lindex $best 0] [lindex $best 2]]
  }
}
