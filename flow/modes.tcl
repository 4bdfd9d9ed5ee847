# Both modes are timed at both corners, so that repair after the tree keeps
# the shift paths' hold as well as the functional timing. The first set_mode
# takes over the loaded constraints' mode and clears it, so the functional
# constraints are read again too, now with the tree marked as built: their
# port budgets count from the tree's mean arrival.
set ::clock_tree_built 1

set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The symbol port's clock-to-output arcs go into the hand-off models, and the
# mask by sym_valid's register lies on every sym_data path. Repair works to a
# budget SYMBOL_PORT_MARGIN tighter than the constraints' 355 ps, so that it
# shortens that fanout; the sign-off and the models keep the 355 ps.
if {[env_var_exists_and_non_empty SYMBOL_PORT_MARGIN]} {
  set_output_delay {*}[at_mean_arrival clk] -max [expr {355 + $::env(SYMBOL_PORT_MARGIN)}] \
    [get_ports {sym_data* sym_valid}]
}

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
