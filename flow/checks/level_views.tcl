# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

# PARASITICS
# A placed layout has no wires, so its parasitics are estimated from the
# placement, and every figure that rests on them is an estimate. The
# extraction rules hold no via resistance, so the cuts take the values that
# the flow's estimates use.
source $::env(KIT_RC)
if {$::env(CHECK_EXTRACT) eq "placed"} {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
} else {
  foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  write_spef $::env(CHECK_SPEF)
}
