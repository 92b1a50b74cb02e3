set block [ord::get_db_block]

# CHAIN TRACE
# Each chain is walked back from its scan output through the scan data pins
# to its scan input. Every scan flop must be met exactly once.
set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[dict exists $seen [$driver getName]]} {
      error "scan flop [$driver getName] is met twice"
    }
    dict set seen [$driver getName] $chain
    incr length
    set net [[$driver findITerm SCD] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$driver getName] has an open scan input"
    }
  }
  set head [$net getBTerms]
  if {[llength $head] != 1 || [[lindex $head 0] getName] ne "scan_in\[$chain\]"} {
    error "chain $chain does not start at scan_in\[$chain\]"
  }
  if {$length != [llength [lindex $chains $chain]]} {
    error "chain $chain traces $length flops, [llength [lindex $chains $chain]] stitched"
  }
}
if {[dict size $seen] != $flop_count} {
  error "[dict size $seen] of $flop_count scan flops are on a chain"
}
