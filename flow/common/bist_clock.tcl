# SRAM BIST CLOCKS
# The wrappers tie each macro's BIST clock pin to the net of its functional
# clock pin, but the tree builder clusters the two pins apart and gives the
# BIST pin a leaf of its own. Each such pin goes back onto its functional
# pin's net, and a leaf buffer left with no load is removed.
proc join_bist_clocks {} {
  set block [ord::get_db_block]
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bist [$inst findITerm A_BIST_CLK]
    set clock [$inst findITerm A_CLK]
    if {$bist eq "NULL" || $clock eq "NULL"} continue
    set from [$bist getNet]
    set to [$clock getNet]
    if {$from eq "NULL" || $to eq "NULL" || $from eq $to} continue
    set driver [$from getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    foreach net [list $from $to] { $net setDoNotTouch 0 }
    $bist disconnect
    $bist connect $to
    if {![llength [lmap load [$from getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]} {
      lappend unloaded [[$driver getInst] getName]
    }
    puts "[$inst getName]: A_BIST_CLK joins [$to getName], leaving [$from getName]"
  }
  if {[llength $unloaded]} {
    remove_buffers {*}$unloaded
  }
}

# The pins of a macro that share its functional clock net.
proc sram_clock_pins {inst} {
  set pins [list [$inst getName]/A_CLK]
  set bist [$inst findITerm A_BIST_CLK]
  if {$bist ne "NULL" && [$bist getNet] ne "NULL" && [$bist getNet] eq [[$inst findITerm A_CLK] getNet]} {
    lappend pins [$inst getName]/A_BIST_CLK
  }
  return $pins
}
