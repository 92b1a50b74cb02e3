source $::env(TOP_SETTINGS)
set_thread_count $::env(PNR_THREADS)
read_db $::env(TOP_BUILD)/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# FLOP SWAP
# Each plain flop becomes the scan flop of the same drive and outputs, under
# its name, on its nets and in its placement region. The scan data pins stay
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} continue
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  if {$scan_master eq "NULL"} {
    error "no scan flop [dict get $scan_flop_map $master_name]"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}

# LEFTOVER FLOPS
# A sequential cell that is neither a scan flop nor a clock gate would break
# a chain.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] eq "CORE"} {
    set name [$master getName]
    if {![string match sg13g2_sdf* $name] && ![string match sg13g2_slgcp* $name]} {
      error "flop [$inst getName] ($name) has no scan flop"
    }
  }
}
puts "scan flops: $swapped swapped"

global_connect
write_db $::env(TOP_BUILD)/4_scan.odb
