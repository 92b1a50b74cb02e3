# CORNERS
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# NETLIST AND PARASITICS
# Blocks below the level are linked from their timing views, as sign-off
# times the level.
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_DESIGN)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

# CONSTRAINTS AFTER THE CLOCK TREE
# Every port delay is placed against the register nearest the mean clock
# arrival over both corners, and write_sdc gives it as a number and that
# register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
set sdc $::env(HANDOFF_SDC_OUT)
write_sdc $sdc

# DRIVING CELLS
# write_sdc names the slow library on every driving cell, which a session of
# the fast corner does not have. The name is taken out, so that the cell
# comes from the library of the corner that is loaded, as in the committed
# constraints.
set file [open $sdc]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {$count != [regexp -all -line {^set_driving_cell } $text]} {
  error "a driving cell in $sdc keeps its library"
}
set file [open $sdc w]
puts -nonewline $file $text
close $file
