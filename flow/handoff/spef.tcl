foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# CUT RESISTANCE
# The extraction rules hold no via resistance. The cuts take the technology
# LEF's values per cut, as sign-off and the drop analysis read them.
set file [open $::env(HANDOFF_TECH_LEF)]
set layer ""
set type ""
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s+TYPE\s+(\S+)} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file

# EXTRACTION
# The kit's rules are nominal only. The corners scale every ground and
# coupling capacitance from the one extraction, by 1.12 for maximum RC and
# 0.88 for minimum RC, and keep the resistance. Each factor applies to the
# extracted values, not to the last scaled ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

foreach {corner scale} {TYP 1.0 SLOW 1.12 FAST 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(HANDOFF_SPEF_$corner)
}
