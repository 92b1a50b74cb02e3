read_db $::env(TOP_BUILD)/5_place.odb

# SCAN OUTPUTS
# The RTL ties the top's own scan outputs low, and the reference can drop a
# port only whole, so the proof leaves every scan output out of both designs
# and holds the scan enable low.
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match scan_out* $name]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL" && [$net getName] eq $name} {
      $net rename "[string map {[ _ ] {}} $name]_chain"
    }
  }
}
write_verilog $::env(TOP_EQUIV_NETLIST)
