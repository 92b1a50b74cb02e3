source $::env(LANE_SETTINGS)
read_db $::env(LANE_BUILD)/2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the vertical TopMetal1 straps, which are the lane's
# supply pins. The horizontal Metal5 straps tie the TopMetal1 straps together
# and carry the supply across the SRAMs.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid lane -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Denser
# Metal5 straps cross them so that every pin range gets vias.
define_pdn_grid -name sram -macro -cells $::env(LANE_SRAM) -halo $sram_halo -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(LANE_BUILD)/3_pdn.odb
