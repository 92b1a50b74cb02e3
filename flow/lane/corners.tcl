# TIMING CORNERS
# Setup is repaired at the slow corner and hold at both, as sign-off checks
# them.
define_corners slow fast
read_liberty -corner slow $::env(KIT_SLOW_LIB)
read_liberty -corner slow $::env(LANE_SRAM_SLOW_LIB)
read_liberty -corner fast $::env(KIT_FAST_LIB)
read_liberty -corner fast $::env(LANE_SRAM_FAST_LIB)

source $::env(PNR_PROCS)
source flow/common/parasitics.tcl
