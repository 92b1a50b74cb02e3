source $::env(LANE_SETTINGS)
read_db $::env(LANE_BUILD)/1_floorplan.odb

# SIGNAL PINS
# Every pin lies in the corridor in the middle of the south edge, grouped by
# interface, with the clock pin in the middle.
source $::env(LANE_BUILD)/pin_places.tcl

write_db $::env(LANE_BUILD)/2_pins.odb
