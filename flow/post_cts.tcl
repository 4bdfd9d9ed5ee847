source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
