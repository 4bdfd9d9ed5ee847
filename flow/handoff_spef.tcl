foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Extraction takes each cut's resistance from the technology, which the LEF
# leaves at zero. The platform's RC settings give them in kilohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000 }]
}
close $settings

# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
