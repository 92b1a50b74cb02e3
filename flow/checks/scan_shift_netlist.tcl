foreach lef $::env(SIM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SIM_LIBS) {
  read_liberty $lib
}
read_def $::env(SIM_DEF)
write_verilog $::env(SIM_NETLIST)

# PARASITICS
# The kit's nominal rules, with the cut resistances that flat timing gives
# them, since the rules hold none.
source $::env(KIT_RC)
foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(SIM_SPEF)
