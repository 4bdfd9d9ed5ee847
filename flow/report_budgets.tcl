read_db $::env(BUDGET_ODB)
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)
set out $::env(BUDGET_DIR)

# WORST PATHS BY ENDPOINT
# Every endpoint within 200 ps of failing, for scripts/path_groups.py.
set paths_file [open $out/worst_paths.csv w]
puts $paths_file "slack_ps,startpoint,endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max 200 -sort_by_slack] {
  puts $paths_file [format "%.1f,%s,%s" [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_file

# PAYLOAD PORT
# The clock gates that take s_axis_tvalid, and the ready output.
set lines {}
foreach pin [get_pins -hierarchical u_ingress.*/ENA] {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  lappend lines [format "gate_enable,%s,%.1f" [get_full_name $pin] [get_property $path slack]]
}
if { ![llength $lines] } {
  error "report_budgets: no clock gate enable in u_ingress"
}
set path [lindex [find_timing_paths -path_delay max -to [get_ports s_axis_tready]] 0]
lappend lines [format "output,s_axis_tready,%.1f" [get_property $path slack]]
set path [lindex [find_timing_paths -path_delay max -to [get_ports sym_*]] 0]
lappend lines [format "output,%s,%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]

# SYSTEMATIC BUFFER READ DATA
# From the buffer's macros to the mapper, whatever the memory set.
set read_pins [get_pins -hierarchical -filter "direction == output" u_sysbuf.*u_macro/*]
if { ![llength $read_pins] } {
  error "report_budgets: no output pin of a macro in u_sysbuf"
}
set path [lindex [find_timing_paths -path_delay max -through $read_pins] 0]
lappend lines [format "read_data,%s,%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
set budget_file [open $out/budgets.csv w]
puts $budget_file "kind,pin,setup_slack_ps"
puts $budget_file [join $lines "\n"]
close $budget_file
report_checks -path_delay max -to [get_pins -hierarchical u_ingress.*/ENA] -group_path_count 4 \
  -fields {fanout capacitance slew} -digits 1 > $out/payload_gates.rpt
report_checks -path_delay max -to [get_ports s_axis_tready] -fields {fanout capacitance slew} -digits 1 \
  > $out/tready.rpt
