read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(LANE_SRAM_LEF)
read_def $::env(LANE_BUILD)/$::env(LANE_PICTURE).def

# LAYOUT PICTURE
# Cells, SRAMs and pins, without the power grid, which would hide them.
set hidden {}
foreach option {{Nets/Power false} {Nets/Ground false} {Layers/Metal5 false} {Layers/TopMetal1 false}
                {Layers/Metal1 false} {Misc/Instances/Names false}} {
  lappend hidden -display_option $option
}
save_image -width 800 {*}$hidden $::env(LANE_BUILD)/$::env(LANE_PICTURE).png
