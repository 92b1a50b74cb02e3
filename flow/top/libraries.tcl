# SLOW CORNER VIEWS
foreach lib [list $::env(KIT_SLOW_LIB) $::env(TOP_SRAM_SLOW_LIB) $::env(TOP_LANE_SLOW_LIB)] {
  read_liberty $lib
}
