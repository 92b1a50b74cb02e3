source $::env(LANE_SETTINGS)
read_liberty $::env(KIT_SLOW_LIB)
read_liberty $::env(LANE_SRAM_SLOW_LIB)
read_db $::env(LANE_BUILD)/4_scan.odb
read_sdc $::env(LANE_SDC_FUNC)
source $::env(KIT_RC)
source $::env(PNR_AFTER_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAM OUTPUTS
# The SRAM's Liberty limits its data outputs to 64 fF written in farads, and
# repairs would answer that with a buffer on every read bit. These nets stay
# as synthesis wired them, from the macro pin straight to its output register.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $::env(LANE_FLOW)/scan_stitch.tcl
source $::env(LANE_FLOW)/scan_trace.tcl
global_connect

# SPARE CELLS
# After the chains, so that no spare flop joins one.
if {[info exists spare_share]} {
  source flow/common/spares.tcl
  place_spare_groups
  global_connect
}

# PORTS AND DESIGN RULES
# The scan enable is held by case analysis in functional mode, yet it feeds
# every scan flop and clock gate, so the repair must take it too (the
# router's option for that is in the tools' settings).
estimate_parasitics -placement
buffer_ports
repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)

# DETAILED PLACEMENT
detailed_placement
check_placement

# SUPPLY CHECKS
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LANE_BUILD)/5_place.odb

# TIMING
estimate_parasitics -placement
source $::env(LANE_FLOW)/report.tcl
