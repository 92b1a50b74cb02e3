# TIMING CORNERS
# Setup is repaired at the slow corner and hold at both, as sign-off checks
# them. The lanes come from their own view of each corner.
define_corners slow fast
foreach lib [list $::env(KIT_SLOW_LIB) $::env(TOP_SRAM_SLOW_LIB) $::env(TOP_LANE_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(KIT_FAST_LIB) $::env(TOP_SRAM_FAST_LIB) $::env(TOP_LANE_FAST_LIB)] {
  read_liberty -corner fast $lib
}

source flow/common/parasitics.tcl
