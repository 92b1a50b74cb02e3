# Chains of the top, traced from each scan input to its output. A link may
# pass buffers, delay cells and inverter pairs that repairs put in.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  $output getNet
}

# The next flop's scan data pin, or the scan output port, behind a net.
proc chain_next {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next_front {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$port\]"} { return $bterm }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
        if {[is_repeater [$iterm getInst]]} { lappend next_front [repeater_output [$iterm getInst]] }
      }
    }
    set front $next_front
  }
  return NULL
}

proc chain_members {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set members {}
  while {1} {
    set link [chain_next $net $port]
    if {$link eq "NULL"} { error "chain $port stops after [llength $members] flops at [$net getName]" }
    if {[$link getTypeName] eq "dbBTerm"} { return $members }
    set flop [$link getInst]
    lappend members $flop
    if {[llength $members] > 5000} { error "chain $port does not end" }
    set net [[$flop findITerm Q] getNet]
  }
}
