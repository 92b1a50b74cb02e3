# EXTRACTED WIRES AT EACH CORNER
# Sign-off extracts a routed layout once at the kit's nominal rules and scales
# the capacitance for each corner by the spread of the kit's other rule sets.
# The flow reads its own extraction the same way, so that its repairs and
# reports see the slack that sign-off will see.
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}

# Extracts, writes STEM_CORNER.spef for each corner named, with its unit of
# capacitance scaled, and reads it. The constraints are read again after the
# parasitics, because a port delay counts from the register nearest the mean
# clock arrival, and that register can only be chosen on these wires. With
# one corner the session has no corners defined and the file is read plain.
proc read_extracted_parasitics {stem corners sdc} {
  extract_for_timing $::env(KIT_RCX)
  write_spef $stem.spef
  set file [open $stem.spef]
  set text [read $file]
  close $file
  file delete $stem.spef
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> value unit]} {
    error "$stem.spef gives no capacitance unit"
  }
  foreach corner $corners {
    set scale [dict get $::rc_corner_scale $corner]
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit"]
    close $file
    if {[llength $corners] == 1} {
      read_spef ${stem}_$corner.spef
    } else {
      read_spef -corner $corner ${stem}_$corner.spef
    }
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  uplevel #0 {source $::env(PNR_AFTER_SDC)}
}
