source [file join [file dirname [info script]] settings.tcl]

# COMPACT OUTLINE
# The same netlist at the same utilization as the first outline, 100 um
# narrower and 49 um taller. The corridor between the south SRAMs' halos
# shrinks from 300 to 200 um, so each side's pins sit two tracks apart.
set lane_outline       {1442.88 748.44} ;# die in um, derived at 54% with the 200 um corridor
set pin_corridor       200.0
set pin_tracks         2
