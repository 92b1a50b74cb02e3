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
