read_db $::env(LANE_BUILD)/5_place.odb
write_def $::env(LANE_BUILD)/5_place.def
