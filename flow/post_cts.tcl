# The clock pins share no path in the block, yet the crossings between the
# clocks are timed as synchronous paths. Delay cells between the pin and the
# root of the earlier tree bring its insertion at the crossing registers to
# that of the other tree at the slow corner, so that neither setup nor hold
# of a crossing pays for the difference.
set block [ord::get_db_block]

proc mean_arrival { pins property } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin $property]
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
}

proc crossing_gap { crossing early late } {
  return [expr { [mean_arrival [dict get $crossing $late] arrival_max_rise]
                 - [mean_arrival [dict get $crossing $early] arrival_max_rise] }]
}

proc report_crossing { crossing title } {
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set line "Crossing registers $title, $corner corner:"
    dict for {clock pins} $crossing {
      append line [format " %s %.1f ps (%d)," $clock [mean_arrival $pins $property] [llength $pins]]
    }
    puts [string trimright $line ,]
  }
}

# The tree's own arrivals, without the SDC's derates. The constraints are
# read again before repair.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Placement estimates put the clk tree about 20 ps later at the crossing
# registers than extraction of the routed layout does, and the pad cells
# where extraction does. Where the tools can foretell extraction from the
# platform's rules, the pad is measured so.
if { [env_var_exists_and_non_empty EXTRACTION_ESTIMATES_TCL] } {
  source $::env(EXTRACTION_ESTIMATES_TCL)
  extraction_estimates 1
}
estimate_parasitics -placement

# CROSSING REGISTERS
# Both ends of every path from one clock to the other.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
set ends [dict create]
set crossing [dict create]
foreach launch $clocks {
  foreach capture $clocks {
    if { $launch == $capture } {
      continue
    }
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend ends $launch [get_property $path startpoint]
      dict lappend ends $capture [get_property $path endpoint]
    }
  }
}
foreach clock $clocks {
  if { ![dict exists $ends $clock] } {
    error "no path between $clock and another clock"
  }
  set clock_pins [dict create]
  foreach pin [dict get $ends $clock] {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { [get_property $candidate is_register_clock] } {
        dict set clock_pins [get_full_name $candidate] $candidate
      }
    }
  }
  dict set crossing $clock [dict values $clock_pins]
}
if { [llength $clocks] != 2 } {
  error "the root pad is for two clocks, not [llength $clocks]"
}
report_crossing $crossing "before the pad"

# ROOT PAD
lassign $clocks early late
if { [crossing_gap $crossing $early $late] < 0 } {
  lassign $clocks late early
}
set pin_net [[$block findBTerm [get_full_name [get_property [get_clocks $early] sources]]] getNet]
set gap [crossing_gap $crossing $early $late]

# Each cell goes in right behind the pin and takes the master that brings
# the trees closest. It stays if that is closer than without it.
set pads {}
while { 1 } {
  set loads {}
  foreach iterm [$pin_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  # The cell and its output net take different names, since a netlist
  # cannot hold a cell and a wire of one name.
  set name "${early}_pad_[expr { [llength $pads] + 1 }]"
  set pad_net [odb::dbNet_create $block "${name}_out"]
  $pad_net setSigType CLOCK
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOCK_PAD_CELLS) 0]] $name]
  foreach load $loads {
    $load disconnect
    $load connect $pad_net
  }
  [$pad findITerm A] connect $pin_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $pad setPlacementStatus PLACED

  set best_master ""
  set best_gap $gap
  foreach master_name $::env(CLOCK_PAD_CELLS) {
    set master [[ord::get_db] findMaster $master_name]
    $pad swapMaster $master
    estimate_parasitics -placement
    set trial_gap [crossing_gap $crossing $early $late]
    if { abs($trial_gap) < abs($best_gap) } {
      set best_master $master
      set best_gap $trial_gap
    }
  }
  if { $best_master != "" } {
    $pad swapMaster $best_master
    lappend pads $pad
    set gap $best_gap
    continue
  }

  foreach load $loads {
    $load disconnect
    $load connect $pin_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  break
}

# Repair leaves the pad as it is.
foreach pad $pads {
  $pad setDoNotTouch 1
}
estimate_parasitics -placement
puts [format "Padded the root of %s with %d cells, %.1f ps from %s at the slow corner" \
        $early [llength $pads] $gap $late]
report_crossing $crossing "after the pad"
if { [llength [info procs extraction_estimates]] } {
  extraction_estimates 0
}

# REPAIR
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/test_nets.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# SPARES
# The spare flops and clock gates were left free for the tree builder and
# its repair. From here on no repair may size, move into or remove them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
