# Port budgets count from the tree's mean arrival, which only exists now:
# read the constraints again with the tree marked as built, then repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The scan enable and test mode stay free here, so that repair also sees the
# shift paths' hold. The sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
