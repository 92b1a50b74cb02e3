set_thread_count $::env(PNR_THREADS)

# PLACED LANE
read_liberty $::env(KIT_SLOW_LIB)
read_liberty $::env(LANE_SRAM_SLOW_LIB)
read_db $::env(LANE_BUILD)/5_place.odb
read_sdc $::env(TOP_LANE_VIEWS)/sad_lane_views.sdc
source $::env(KIT_RC)
estimate_parasitics -placement

# VIEWS
# Every layer that the lane uses is blocked over its whole outline, so the
# top routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(TOP_LANE_LEF)
write_timing_model -library_name sad_lane -cell_name sad_lane $::env(TOP_LANE_SLOW_LIB)
