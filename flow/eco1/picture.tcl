read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_LANE_LEF)
read_def $::env(ECO1_PICTURE_DEF)

# ECO PICTURE
# The middle of the spine, where the change's cells went, with those cells
# highlighted and every net hidden.
set file [open $::env(ECO1_PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set found 0
foreach name $names {
  incr found [select -type Inst -name $name -highlight 0]
}
if {$found != [llength $names]} {
  error "$found of [llength $names] cells of the change found"
}
set hidden {}
foreach option {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock false}
                {Nets/Reset false}} {
  lappend hidden -display_option $option
}
save_image -area $::env(ECO1_PICTURE_AREA) -width 1600 {*}$hidden $::env(ECO1_PICTURE_PNG)
exit
