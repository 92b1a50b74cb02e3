source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_BUILD)/4_scan.odb
read_sdc $::env(TOP_SDC_FUNC)
source $::env(KIT_RC)
source $::env(PNR_AFTER_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAM OUTPUTS
# The SRAM's Liberty misstates the load limit of its data outputs, and repairs
# would answer it with a buffer on read bits. These nets stay as synthesis
# wired them, from the macro pin straight to the output register beside it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SRAM READ REGISTERS
# The timing-driven placer pulls each read register towards the logic that it
# feeds, up to 450 um from its SRAM pin, and the SRAM's output then drives
# over 64 fF. Every read register goes right under its pin, below the halo.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set sram_y0 [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set register [$load getInst]
      set width [[$register getMaster] getWidth]
      $register setLocation [expr {$pin_x - $width / 2}] \
        [expr {$sram_y0 - [ord::microns_to_dbu [expr {$sram_halo + 3.78}]]}]
      incr moved
    }
  }
}
puts "SRAM read registers placed under their pins: $moved"

# SCAN CHAINS
source $::env(TOP_FLOW)/scan_stitch.tcl
global_connect

# SPARE CELLS
# After the chains, so that no spare flop joins one.
if {[info exists spare_share]} {
  source flow/common/spares.tcl
  place_spare_groups
  global_connect
}

# PORTS AND DESIGN RULES
# The scan enable is held by case analysis in functional mode, yet it feeds
# every scan flop and clock gate, so the repair must take it too (the
# router's option for that is in the tools' settings).
estimate_parasitics -placement
buffer_ports

# A port buffer joins the region of the cells that it serves, where its
# region is listed. Left out, it stays clear of the region and, beside a
# region that fills the spine's height, lands outside the spine. A port
# buffer is the one cell on its port's net.
set block [ord::get_db_block]
foreach region_name $port_buffer_regions {
  set region [$block findRegion $region_name]
  set members [dict create]
  foreach inst [$region getRegionInsts] {
    dict set members $inst 1
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    foreach other [$buffer getITerms] {
      set inner [$other getNet]
      if {$inner eq "NULL" || $inner eq $net || [$inner getSigType] ne "SIGNAL"} continue
      foreach iterm [$inner getITerms] {
        if {[dict exists $members [$iterm getInst]]} {
          lappend buffers $buffer
          break
        }
      }
    }
  }
  foreach buffer [lsort -unique $buffers] {
    $region addInst $buffer
  }
  puts "port buffers in region $region_name: [llength [lsort -unique $buffers]]"
}

# PORT NETS
# The placer and setup repair leave many port buffers by their loads, up to
# 450 um from the pin, and the top's timing model then lumps that wire onto
# the SoC's driver. The buffer of each port that the list names goes next to
# its pin and stays the one cell on its port's net.
if {[info exists port_nets_kept]} {
  set core [$block getCoreArea]
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    if {![llength [lmap pattern $port_nets_kept { expr {[string match $pattern [$bterm getName]] ? 1 : [continue]} }]]} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $net setDoNotTouch 1
    lappend port_buffers $buffer
  }
  puts "port buffers placed at their pins and kept: [llength $port_buffers]"
}

repair_design {*}$::env(PNR_REPAIR_DESIGN_ARGS)

# DETAILED PLACEMENT
detailed_placement

# Setup repair and the second legalization would walk the kept port
# buffers back towards their loads.
if {[info exists port_buffers]} {
  foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
  }
}

# LONG WIRES
# Lane scan ports and the lane port registers sit up to 2 mm from their top
# pins and partners, and the AHB inputs come 700 um down the north channel.
# Setup repair on the legal placement sizes and spaces the repeaters of those
# runs, which legalization alone moves towards the ports.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $::env(TOP_BUILD)/5_place.odb

# TIMING
estimate_parasitics -placement
set report_mode func
source $::env(TOP_FLOW)/report.tcl
