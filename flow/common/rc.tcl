# WIRE AND VIA RESISTANCE
# The kit's RC script gives every via a tenth of the resistance that the
# technology LEF states. The cuts take the LEF's values again, as sign-off
# and the drop analysis read them, so that estimates, extraction and the
# clock latency agree with sign-off.
source $::env(KIT_RC)
set file [open $::env(KIT_TECH_LEF)]
set layer ""
set type ""
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s+TYPE\s+(\S+)} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file
