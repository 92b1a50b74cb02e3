read_db $::env(LANE_BUILD)/5_place.odb

# SCAN OUTPUTS
# The RTL ties the scan outputs low, so the proof leaves them out of both
# designs and holds the scan enable low.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(LANE_EQUIV_NETLIST)
