read_db $::env(HANDOFF_TOP_ODB)

# NETLIST
# The top's own module, written as the lane's hand-off netlist is, fill
# cells included. Make appends the lane's module.
write_verilog $::env(HANDOFF_TOP_NETLIST)

# ABSTRACT
# Metal1 to TopMetal1 are blocked over the whole outline. TopMetal2 holds
# only the supply straps, which are the supply pins and reach the west and
# east edges, so its obstruction is taken out to let the SoC join them there.
set file [open $::env(HANDOFF_TOP_DEF)]
set text [read $file]
close $file
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first < 0 || $last < $first} {
  error "no NETS section in $::env(HANDOFF_TOP_DEF)"
}
if {[string first " TopMetal2 " [string range $text $first $last]] >= 0} {
  error "a signal net is routed on TopMetal2 in $::env(HANDOFF_TOP_DEF)"
}

set lef $::env(HANDOFF_TOP_LEF)
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
if {![regsub {(\n\s*OBS\n(?:.*?\n)*?)\s*LAYER TopMetal2 ;\n\s*RECT[^\n]*\n} $text {\1} text]} {
  error "no TopMetal2 obstruction in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
