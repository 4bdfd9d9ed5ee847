source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner, with ideal clocks until the tree is built.
set stage $::env(STAGE_NAME)
set report_file [file dirname $::env(STAGE_ODB)]/timing.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set cells [llength [[ord::get_db_block] getInsts]]

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance} \
  -digits 1 >> $report_file

set new_table [expr { ![file exists $::env(TIMING_TABLE)] }]
set table [open $::env(TIMING_TABLE) a]
if { $new_table } {
  puts $table "stage,wns_ps,tns_ps,instances"
}
puts $table [format "%s,%.1f,%.1f,%d" $stage $wns $tns $cells]
close $table
puts [format "Timing %s: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
