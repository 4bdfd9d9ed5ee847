# FUNCTIONAL ECO ON THE FINAL BLOCK
# The edits file (scripts/eco_cones.py) brings the patched RTL's changed cones
# in as new cells. No start cell moves: every placed cell is locked before
# the new ones are legalized, and only nets whose pins changed lose their
# wires. There are no spare cells, so new cells take the sites that the
# fillers held, and any layer may carry their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db_master_lookup [ord::get_db]

# PARASITICS FROM THE ROUTED WIRES
# Cuts take their resistance from the platform's RC settings, which give it
# in kilohms; the technology LEF leaves it at zero.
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

proc report_round { stage } {
  set worst_setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set worst_hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $stage $worst_setup $worst_hold $slew $cap]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $::env(ECO_DIR)/${stage}_setup.rpt
  report_checks -path_delay max -through [get_ports sym_data*] -group_path_count 5 \
    -format full_clock_expanded > $::env(ECO_DIR)/${stage}_symbols.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $::env(ECO_DIR)/${stage}_hold.rpt
  return [list $worst_setup $worst_hold $slew $cap]
}

define_process_corner -ext_model_index 0 X
extract_routed $::env(ECO_DIR)/before.spef
set before_figures [report_round before]

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# EDITS
# Every output keeps its port buffer, so a port that the patch drives anew
# takes the new cone at the buffer's input. The net that fed the buffer still
# carries the old output, where the patch reads it.
set driven_ports {}
set old_outputs {}
set new_cells {}
set touched_nets {}

proc touch { net } {
  dict set ::touched_nets [$net getName] $net
}

proc port_buffer { bit } {
  set bterm [$::block findBTerm $bit]
  if { $bterm == "NULL" } {
    utl::error FLW 940 "ECO: no port $bit"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "ECO: port $bit has no port buffer"
}

proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
  return $net
}

proc eco_pin_net { inst_name pin } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 942 "ECO: no register $inst_name in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 943 "ECO: $inst_name/$pin is not connected"
  }
  touch $net
  return $net
}

proc eco_port_net { bit } {
  set bterm [$::block findBTerm $bit]
  if { $bterm == "NULL" } {
    utl::error FLW 940 "ECO: no port $bit"
  }
  touch [$bterm getNet]
  return [$bterm getNet]
}

proc eco_old_output { bit } {
  if { ![dict exists $::old_outputs $bit] } {
    dict set ::old_outputs $bit [[[port_buffer $bit] findITerm A] getNet]
  }
  set net [dict get $::old_outputs $bit]
  touch $net
  return $net
}

proc eco_drive_port { bit net } {
  set old [eco_old_output $bit]
  set input [[port_buffer $bit] findITerm A]
  $input disconnect
  $input connect $net
  touch $net
}

proc eco_drive_pin { inst_name pin net } {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

proc anchor_inst { anchor } {
  if { [lindex $anchor 0] == "pin" } {
    return [$::block findInst [lindex $anchor 1]]
  }
  return [port_buffer [lindex $anchor 1]]
}

proc eco_cell { name master_name anchor } {
  set master [$::db_master_lookup findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 943 "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set near [anchor_inst $anchor]
  if { $near == "NULL" } {
    utl::error FLW 944 "ECO: nothing to place $name beside ($anchor)"
  }
  $inst setOrient [$near getOrient]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
}

proc eco_connect { inst_name pin net } {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

set edits [open $::env(ECO_EDITS)]
foreach line [split [read $edits] "\n"] {
  if { [regexp {^eco_drive_port \{([^\}]+)\}} $line match bit] } {
    lappend driven_ports $bit
  }
}
close $edits
source $::env(ECO_EDITS)
puts "ECO: [llength $new_cells] cells copied, [llength $driven_ports] outputs driven anew"

# DEAD LOGIC
# Old cells that the patch leaves without a load stay where they are, since
# removing them would free no site that the patch needs. They are counted.
set dead {}
foreach inst [$block getInsts] {
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      incr outputs
      set net [$iterm getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        set used 1
      }
    }
  }
  if { $outputs > 0 && !$used } {
    lappend dead [$inst getName]
  }
}
puts "ECO: [llength $dead] cells drive nothing"

# REPAIR
# Only the new cells may be sized, and only nets that touch them buffered.
set new_names [lmap inst $new_cells { $inst getName }]
set old_names {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_names [$inst getName]] < 0 } {
    lappend old_names [$inst getName]
  }
}
set free_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_names {}
foreach net [$block getNets] {
  if { [lsearch {POWER GROUND CLOCK} [$net getSigType]] < 0 && ![dict exists $free_nets [$net getName]] } {
    lappend held_names [$net getName]
  }
}
foreach name $old_names {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_names {
  [$block findNet $name] setDoNotTouch 1
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach name $old_names {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_names {
  [$block findNet $name] setDoNotTouch 0
}

# PLACEMENT OF THE NEW CELLS
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend added $inst
    $inst setPlacementStatus PLACED
  } elseif { [lindex [dict get $start_cells [$inst getName]] 0] != [[$inst getMaster] getName] } {
    utl::error FLW 945 "ECO: start cell [$inst getName] was resized"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      touch $net
    }
  }
}

# WIRES OF THE CHANGED NETS
# Repair may have removed a net that it had made, so nets are found by name.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    dict unset touched_nets $name
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [llength $added] cells added, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FROZEN START CELLS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && ![string match "FILLER*" [[$inst getMaster] getName]] } {
    lassign [dict get $start_cells $name] master location orient
    if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
      lappend moved $name
    }
  }
}

# RESULT
extract_routed $::env(ECO_DIR)/after.spef
set after_figures [report_round after]
set summary [open $::env(ECO_DIR)/summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_dead [llength $dead]"
puts $summary "nets_routed_again $rerouted"
puts $summary "start_cells_moved [llength $moved]"
puts $summary "before setup_ps hold_ps slew cap $before_figures"
puts $summary "after setup_ps hold_ps slew cap $after_figures"
foreach name $dead {
  puts $summary "dead $name"
}
foreach inst $added {
  puts $summary "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $summary "net $name"
}
close $summary
if { [llength $moved] > 0 } {
  utl::error FLW 946 "ECO moved [llength $moved] start cells, such as [lindex $moved 0]"
}
lassign $after_figures setup hold slew cap
if { $slew > 0 || $cap > 0 } {
  utl::error FLW 947 "ECO left $slew slew and $cap capacitance violations"
}
write_db $::env(RESULTS_DIR)/5_route.odb
