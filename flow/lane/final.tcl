source $::env(LANE_SETTINGS)
source $::env(LANE_FLOW)/corners.tcl
read_db $::env(LANE_BUILD)/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

# HAND-OFF VIEWS
set stem $::env(LANE_BUILD)/sad_lane
write_def $stem.def
write_verilog $stem.v
write_sdc $stem.sdc
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $stem.spef

# ABSTRACT
# Metal1 to Metal5 are blocked over the whole outline. TopMetal1 holds only
# the supply straps, which are the supply pins, so its obstruction is taken
# out to let the top drop its vias onto them.
write_abstract_lef -bloat_occupied_layers $stem.lef
set file [open $stem.lef]
set text [read $file]
close $file
if {![regsub {(\n\s*OBS\n(?:.*?\n)*?)\s*LAYER TopMetal1 ;\n\s*RECT[^\n]*\n} $text {\1} text]} {
  error "no TopMetal1 obstruction in $stem.lef"
}
set file [open $stem.lef w]
puts -nonewline $file $text
close $file
