source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner, with ideal clocks until the tree is built.
# Hold at the fast corner counts only once it is.
set stage $::env(STAGE_NAME)
set report_file [file dirname $::env(STAGE_ODB)]/timing.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set cells [llength [[ord::get_db_block] getInsts]]

report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack \
  -fields {fanout capacitance} -digits 1 > $report_file

# WORST PATHS
# One line for each endpoint within 200 ps of failing, for the RTL's owners
# and the triage by unit (scripts/path_groups.py).
set paths_file [open [file dirname $::env(STAGE_ODB)]/worst_paths.csv w]
puts $paths_file "slack_ps,startpoint,endpoint"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
                -endpoint_path_count 1 -slack_max 200 -sort_by_slack] {
  puts $paths_file [format "%.1f,%s,%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_file

# STAGE TABLE
# One row a stage; a run replaces the stage's earlier row.
set rows {}
if { [file exists $::env(TIMING_TABLE)] } {
  set table [open $::env(TIMING_TABLE)]
  foreach line [lrange [split [string trim [read $table]] "\n"] 1 end] {
    if { [lindex [split $line ,] 0] != $stage } {
      lappend rows $line
    }
  }
  close $table
}
lappend rows [format "%s,%.1f,%.1f,%.1f,%d" $stage $wns $tns $hold_wns $cells]
set order {global_place scan_stitch resize place cts}
set rows [lsort -command [list apply {{order a b} {
  expr { [lsearch $order [lindex [split $a ,] 0]] - [lsearch $order [lindex [split $b ,] 0]] }
}} $order] $rows]
set table [open $::env(TIMING_TABLE) w]
puts $table "stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,instances"
puts $table [join $rows "\n"]
close $table
puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $wns $tns $hold_wns]
