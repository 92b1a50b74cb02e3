set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# RTL
# Registers keep the names and polarity of the RTL, and constant or equal
# registers stay, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
synthesize -effort medium

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
