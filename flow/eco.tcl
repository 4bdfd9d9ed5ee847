# ECO ON THE ROUTED BLOCK: PORT ARCS AND DESIGN RULES
# Output ports' arcs, slew and capacitance are judged here on parasitics
# extracted from the routed wires. Only the cells that the repairs add or
# change move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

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

# PORT ARCS
# The hand-off models give each output's arc from the block's clock pin, with
# the register's own clock insertion in it, while the constraints count the
# outside delay from the tree's mean arrival. A register clocked late can so
# meet the constraints and still take its port's arc past the inside budget,
# the period less the outside delay and the setup uncertainty. The ECO holds
# each arc to ECO_PORT_ARC_MARGIN ps inside that budget, and the symbol
# port's to SYMBOL_PORT_MARGIN more, the margin that repair after the tree
# already takes on it.
#
# ECO_PORT_ARCS lists each output's arc in a model of this routed block,
# written before the ECO as the hand-off writes it. The timer's arrival at a
# port differs from the model's arc by a part that sizing does not change
# (the clock pin's driver, the derates, the outside load), so each port gets
# a second output delay, on its clock without the tree's mean arrival, that
# leaves the timer the slack that the model leaves the arc against its
# target. The outside loads are taken off meanwhile, since the model's first
# entry, which the check reads, has none.
proc read_port_arcs { path } {
  set handle [open $path]
  set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  return $rows
}

proc port_arrival { port } {
  return [expr { max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall]) }]
}

# The loaded constraints' outside loads, off for the arcs and on again for
# the design rules.
set sdc [open $::env(RESULTS_DIR)/5_route.sdc]
set sdc_loads [regexp -all -inline -line {^set_load .*$} [read $sdc]]
close $sdc
proc outside_loads { on } {
  if { $on } {
    foreach line $::sdc_loads {
      eval $line
    }
  } else {
    set_load 0 [get_ports [lmap row [read_port_arcs $::env(ECO_PORT_ARCS)] { lindex [split $row "\t"] 0 }]]
  }
}
outside_loads 0

set port_targets {}
set arcs_over 0
foreach row [read_port_arcs $::env(ECO_PORT_ARCS)] {
  lassign [split $row "\t"] name clock outside uncertainty arc
  set budget [expr { [get_property [get_clocks $clock] period] - $outside - $uncertainty }]
  set margin $::env(ECO_PORT_ARC_MARGIN)
  if { [string match sym_* $name] } {
    set margin [expr { $margin + $::env(SYMBOL_PORT_MARGIN) }]
  }
  set target [expr { $budget - $margin }]
  set port [get_ports $name]
  set offset [expr { [port_arrival $port] - $arc }]
  set_output_delay -clock [get_clocks $clock] -max [expr { $outside + $margin - $offset }] -add_delay $port
  dict set port_targets $name [list $target $offset]
  if { $arc > $target } {
    incr arcs_over
    puts [format "ECO: %s arc %.1f ps in the model, target %.1f ps" $name $arc $target]
  }
}
puts "ECO: before, $arcs_over output arcs over their targets"
outside_loads 1

# The functional constraints hold scan_en and test_mode constant, which hides
# the slew of the scan enable's tree from every repair. Sign-off judges slew
# in every mode, so the design-rule repair sees those nets switch.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "ECO: before, $slew_before slew and $cap_before capacitance violations"
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_DIR)/before.rpt

# REPAIR
# The port arcs are repaired first, since the timing repair leaves locked
# cells alone. Every cell that it left as it was is then locked, so that the
# design-rule repair may only add cells and detailed placement moves only the
# new and resized ones.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if { !$check_only && $arcs_over } {
  # In the functional mode, with the outside loads off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  outside_loads 0
  # Sizes, threshold swaps and buffers only: no cell moves, no logic rebuilt
  # and no change to the clock tree.
  repair_timing -setup -setup_margin 0 -sequence "size,vt_swap,buffer" -skip_last_gasp
  foreach name [dict keys $port_targets] {
    lassign [dict get $port_targets $name] target offset
    set arc [expr { [port_arrival [get_ports $name]] - $offset }]
    if { $arc > $target } {
      puts [format "ECO: %s arc foretold at %.1f ps after repair, target %.1f ps" $name $arc $target]
    }
  }
  outside_loads 1
  unset_case_analysis [get_ports {scan_en test_mode}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  }
}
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
