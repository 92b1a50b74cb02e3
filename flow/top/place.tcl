source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_BUILD)/4_scan.odb
read_sdc $::env(TOP_SDC_FUNC)
source $::env(KIT_RC)

# Placement, repairs and reports read timing as sign-off will, with its
# derates and the crosstalk that it finds on long wires.
set_signoff_aim
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
source $::env(TOP_FLOW)/scan_stitch.tcl
global_connect

# PORTS AND DESIGN RULES
# The scan enable is held by case analysis in functional mode, yet it feeds
# every scan flop and clock gate, so its net is repaired too.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement

# LONG WIRES
# Lane scan ports and the lane port registers sit up to 2 mm from their top
# pins and partners, and the AHB inputs come 700 um down the north channel.
# Setup repair on the legal placement sizes and spaces the repeaters of those
# runs, which legalization alone moves towards the ports.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $::env(TOP_BUILD)/5_place.odb

# TIMING
estimate_parasitics -placement
set report_mode func
source $::env(TOP_FLOW)/report.tcl
