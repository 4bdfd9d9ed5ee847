# The functional constraints hold scan_en and test_mode at 0, so no design
# repair sees the scan enable's tree switch, while sign-off judges its slew in
# shift. The design rules are repaired once more with both pins free.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
puts "Test nets free: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before repair"
repair_design_helper
puts "Test nets free: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
set_case_analysis 0 [get_ports {scan_en test_mode}]
