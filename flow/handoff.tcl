# Views of the final block at one corner. Each corner runs in a session of its
# own: with both loaded, the fast model took the slow clock-to-output times.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set corner $::env(HANDOFF_CORNER)
set name [[ord::get_db_block] getName]

# The model comes from the constraints without set_driving_cell, which it
# would otherwise count into every arc of an input.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
write_timing_model -library_name ${name}_${corner} $::env(HANDOFF_DIR)/${name}_${corner}.lib
report_checks -path_delay min_max -format end -group_path_count 1 > $::env(HANDOFF_DIR)/work/${corner}_slack.txt

# ABSTRACT AND CONSTRAINTS
# Neither depends on the corner, so the slow session writes them. A session
# given no modes writes the model alone, as the flow's ECO stage asks.
if { $corner == "SS" && $::env(HANDOFF_MODES) != "" } {
  # Every layer that the block uses is obstructed over its outline, so that
  # the chip top routes no signal over it and the abstract does not change
  # with the block's own wiring from one release to the next.
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/${name}.lef

  # Each view names a mode at one grade, whose period the functional
  # constraints read from the environment.
  foreach {view period sdc} $::env(HANDOFF_MODES) {
    set ::env(CLK_PERIOD_PS) $period
    set_mode $view
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(HANDOFF_DIR)/${name}_${view}.sdc
  }
}
