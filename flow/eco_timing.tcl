# METAL-ONLY ECO: TIMING OF A ROUND
# One mode a session, both corners, on parasitics extracted from the routed
# wires as in the flow's own ECO step. The change's endpoints must all be
# timed, since a held-open gate or a lost arc would leave them unconstrained.
# The port budgets count from the tree's mean arrival only once the tree is
# marked as built.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set mode $::env(ECO_MODE)
set report $::env(ECO_DIR)/$mode

if { [file exists $::env(ECO_DIR)/final.spef] } {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(ECO_DIR)/final.spef
  }
} else {
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000 }]
  }
  close $settings
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/final.spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(ECO_DIR)/final.spef
  }
}

# WORST PATHS
set figures [open $report.txt w]
foreach corner {slow fast} {
  puts $figures [format "%s %s setup_ps %.1f hold_ps %.1f" $mode $corner \
    [expr { [worst_slack -max -corner $corner] }] [expr { [worst_slack -min -corner $corner] }]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > ${report}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > ${report}_hold.rpt

# ENDPOINTS OF THE CHANGE
set unconstrained {}
foreach pin $::env(ECO_ENDPOINTS) {
  if { [get_pins -quiet $pin] == "" } {
    utl::error FLW 953 "ECO: no pin $pin"
  }
  foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -corner $corner -to [get_pins $pin]]
    set hold [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin]]
    if { [llength $setup] == 0 || [llength $hold] == 0 } {
      lappend unconstrained "$pin ($corner)"
      continue
    }
    puts $figures [format "%s %s endpoint %s setup_ps %.1f hold_ps %.1f" $mode $corner $pin \
      [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
  }
  report_checks -path_delay max -corner slow -to [get_pins $pin] -format full_clock_expanded >> ${report}_endpoints.rpt
  report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded >> ${report}_endpoints.rpt
}
close $figures
if { [llength $unconstrained] > 0 } {
  utl::error FLW 954 "ECO: unconstrained endpoints in $mode: [join $unconstrained {, }]"
}
