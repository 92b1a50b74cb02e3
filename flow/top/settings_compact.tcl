source [file join [file dirname [info script]] settings.tcl]

# COMPACT OUTLINE
# The outline follows from the compact lane. At 1.6:1 the spine comes out
# at 317.52 um, just above the 300 um that the merger SRAMs and the IQ band
# need.

# PLACEMENT GUIDES
# Left free, the placer put the reset synchronizer's bypass 600 um east of
# the spine's middle. The reset then ran 1,260 um back west to the south-west
# lane through some 30 repeaters, and missed its 7.5 ns in the shift mode.
dict set guide_groups reset {names {u_reset_sync.*} lane_pin rst_core_n}
set reset_guide_size   20.0       ;# least side of the reset region, um

# The IQ stages' port buffers join their regions. Outside them, the buffers
# of the lower half of the bus went into the strip below the spine, and 60
# iq_in and iq_out wires ran down there and back up to their pins.
set port_buffer_regions {iq_west iq_east}

# ROUTING
# The spine carries the first outline's horizontal wires in 60% of its
# height. Beside the east end of the merger's region global routing still
# ended 26 tracks over, on edges of Metal3 one or two tracks short, where
# the detailed router left no marker. Metal3 keeps more of its tracks for
# global routing, which then ends 2 tracks over, as the first outline did.
set route_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.05}
