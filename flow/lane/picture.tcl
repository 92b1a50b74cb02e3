read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(LANE_SRAM_LEF)
read_def $::env(LANE_BUILD)/5_place.def

# LAYOUT PICTURE
# Cells, SRAMs, pins and the TopMetal1 and Metal5 straps; signal routing is not
# built yet.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 2.0 $::env(LANE_BUILD)/5_place.png
