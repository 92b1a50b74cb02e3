source [file join [file dirname [info script]] settings_low_power.tcl]

# MEMORY TEST
# Release 1.6 is release 1.5's lane with a memory test controller. Its
# three ports join the east side of the corridor as a group of their own.
set pin_groups {
  load    ld_*
  result  res_*
  control cfg_*,sts_*,rst_core_n
  mbist   mbist_*
  scan    scan_*,test_mode
}

# SRAM BIST CLOCKS
# Each macro's BIST clock pin is put back onto its functional clock pin's
# net after the tree is built, so that both pins of a macro have one arrival.
set bist_clock_joined 1
