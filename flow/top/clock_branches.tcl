# A cell takes the size that brings the measure nearest zero, among those
# that leave it at most the ceiling given.
proc resize_for {cells measure {choices {}} {ceiling 1e9}} {
  if {![llength $choices]} { set choices $::delay_cells }
  foreach inst $cells {
    unset_dont_touch [get_cells [$inst getName]]
    set best {}
    set fallback {}
    foreach cell $choices {
      replace_cell $inst $cell
      set left [eval $measure]
      if {$fallback eq "" || abs($left) < abs([lindex $fallback 1])} { set fallback [list $cell $left] }
      if {$left > $ceiling} continue
      if {$best eq "" || abs($left) < abs([lindex $best 1])} { set best [list $cell $left] }
    }
    if {$best eq ""} { set best $fallback }
    replace_cell $inst [lindex $best 0]
    set_dont_touch [get_cells [$inst getName]]
    puts [format "%s: %s, %+.3f ns left" [$inst getName] {*}$best]
  }
}

proc branch_sinks {inst sinks} {
  branch_sinks_from [$inst findITerm X] $sinks
}

proc branch_sinks_from {output sinks} {
  set found {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set name [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
    if {[dict exists $sinks $name]} {
      lappend found $name
    } elseif {[string match clkbuf_* [[$load getInst] getName]]} {
      lappend found {*}[branch_sinks [$load getInst] $sinks]
    }
  }
  return $found
}

proc branch_offset {pins top_mean} {
  expr {[mean [lmap pin $pins { clock_arrival [get_pins $pin] slow clk_core }]] - $top_mean}
}
