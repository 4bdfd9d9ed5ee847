source $::env(FLOW_SCRIPTS)/test_nets.tcl

# Setup repair right after the design repair, so detailed placement
# legalises both. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
