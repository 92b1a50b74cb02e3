read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_LANE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# LAYOUT PICTURE
# Cells, macros and pins, without the power grid, which would hide them.
set hidden {}
foreach option {{Nets/Power false} {Nets/Ground false} {Layers/Metal1 false} {Layers/Metal5 false}
                {Layers/TopMetal1 false} {Layers/TopMetal2 false}} {
  lappend hidden -display_option $option
}
save_image -width 1600 {*}$hidden $::env(TOP_PICTURE_PNG)
