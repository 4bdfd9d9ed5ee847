# Both modes are timed at both corners, so that repair after the tree keeps
# the shift paths' hold as well as the functional timing. The first set_mode
# takes over the loaded constraints' mode and clears it, so the functional
# constraints are read again too, now with the tree marked as built: their
# port budgets count from the tree's mean arrival.
set ::clock_tree_built 1

set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
