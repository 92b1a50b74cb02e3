read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_LANE_LEF)
read_def $::env(ECO2_PICTURE_DEF)

# ECO PICTURE
# The spine between the two groups that the change took: the spare cells
# that it wired and the nets that it made are highlighted, and every other
# net is hidden.
set file [open $::env(ECO2_PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set found 0
foreach name $names {
  incr found [select -type Inst -name $name -highlight 0]
}
if {$found != [llength $names]} {
  error "$found of [llength $names] cells of the change found"
}
set nets 0
foreach name $::env(ECO2_PICTURE_NETS) {
  incr nets [select -type Net -name $name -highlight 1]
}
if {$nets != [llength $::env(ECO2_PICTURE_NETS)]} {
  error "$nets of [llength $::env(ECO2_PICTURE_NETS)] nets of the change found"
}
set hidden {}
foreach option {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock false}
                {Nets/Reset false}} {
  lappend hidden -display_option $option
}
save_image -area $::env(ECO2_PICTURE_AREA) -width 2000 {*}$hidden $::env(ECO2_PICTURE_PNG)
exit
