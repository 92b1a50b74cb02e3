# The clock port that reaches a register, through buffers, inverters and
# clock gates; empty where no port does.
proc clock_source {net} {
  global clock_source_cache
  if {[info exists clock_source_cache($net)]} { return $clock_source_cache($net) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set pin [[$input getMTerm] getName]
        if {$pin ni {A CLK}} continue
        set upstream [$input getNet]
        if {$upstream ne "NULL"} { set source [clock_source $upstream] }
      }
    }
  }
  set clock_source_cache($net) $source
  return $source
}

proc register_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  clock_source [$iterm getNet]
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}
