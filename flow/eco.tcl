# DESIGN-RULE ECO ON THE ROUTED BLOCK
# Slew and capacitance are judged here on parasitics extracted from the routed
# wires. Only the cells that the repair adds or changes move, and only their
# nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en and test_mode constant, which hides
# the slew of the scan enable's tree from every repair. Sign-off judges slew
# in every mode, so the ECO sees those nets switch.
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# PARASITICS FROM THE ROUTED WIRES
# Extraction takes each cut's resistance from the technology, which the LEF
# leaves at zero. The platform's RC settings give them in kilohms.
proc extract_routed { spef } {
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000 }]
  }
  close $settings
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

# A tighter limit with the repair left out is the bad input that the check
# at the end must refuse (make check-eco-bad).
set check_only [expr { [info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) }]
if { [info exists ::env(ECO_MAX_TRANSITION)] } {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}

define_process_corner -ext_model_index 0 X
extract_routed $::env(ECO_DIR)/before.spef
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "ECO: before, $slew_before slew and $cap_before capacitance violations"
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_DIR)/before.rpt

# REPAIR
# Every cell is locked first, so that detailed placement moves only the new
# and resized ones.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
if { !$check_only } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# The new and resized cells' nets lose their wires, so that detailed routing
# connects their pins afresh.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
extract_routed $::env(ECO_DIR)/after.spef
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "ECO: after, $slew_after slew and $cap_after capacitance violations"
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_DIR)/after.rpt
if { $slew_after > 0 || $cap_after > 0 } {
  utl::error FLW 930 "ECO left $slew_after slew and $cap_after capacitance violations"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
