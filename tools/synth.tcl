# LIBRARIES
# The first file sets the units, so the slow-corner cells come before the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_thread_count $::env(NUM_CORES)

# CELL CHOICE
# Flops must have a scan twin (SDFH), so the Q-output flops are barred.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# SOURCES
set read_args {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend read_args -include $dir
}
foreach name $::env(SYNTH_DEFINES) {
  lappend read_args -define $name
}
read_rtl -top $::env(SYNTH_TOP) {*}$read_args {*}$::env(SYNTH_FILES)

# NAMES AND HIERARCHY
# Every unit keeps its cells under its own instance path, so that cells can
# be counted and guided by unit in a flat netlist.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates are instantiated cells that must survive even when their
# enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
file mkdir $::env(SYNTH_OUT)
synthesize -stages $::env(SYNTH_OUT)/stages

# RESULTS
write_netlist -flat -paths $::env(SYNTH_OUT)/$::env(SYNTH_TOP).v
report_results > $::env(SYNTH_OUT)/results.txt
report_cell_usage -flat > $::env(SYNTH_OUT)/cell_usage.txt
report_estimate -path_count 4 > $::env(SYNTH_OUT)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_OUT)/checks.txt
