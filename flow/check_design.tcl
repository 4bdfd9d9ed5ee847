source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

proc result { name count } {
  puts "FLOW-CHECK $name $count"
}

# CONSTRAINTS AS WRITTEN
# The constraints are read here as committed, so that a name that matches
# nothing in the placed netlist shows as a warning between the markers.
puts "FLOW-CHECK-BEGIN sdc"
read_sdc $::env(FLOW_SDC)
puts "FLOW-CHECK-END sdc"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set report [file rootname $::env(STAGE_ODB)]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set handle [open $report]
while { [gets $handle line] >= 0 } {
  if { [regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count] } {
    set unconstrained $count
  }
}
close $handle
result unconstrained_endpoints $unconstrained

# PLACEMENT AND MACROS
set report [file rootname $::env(STAGE_ODB)]_placement.txt
file delete $report
if { [catch { check_placement -verbose -report_file_name $report } message] } {
  puts "check_placement: $message"
}
set placement_faults 0
if { [file exists $report] } {
  set handle [open $report]
  set placement_faults [llength [regexp -all -inline -line {^\s*\S} [read $handle]]]
  close $handle
}
result placement_faults $placement_faults

set core [$block getCoreArea]
set macro_faults 0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0 } {
    puts "Macro $name is not fixed in place ([$inst getPlacementStatus])"
    incr macro_faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "Macro $name lies outside the core"
    incr macro_faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "Macro $name overlaps [$other getName]"
      incr macro_faults
    }
  }
  lappend macros $inst
}
result macros [llength $macros]
result macro_faults $macro_faults

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $unconnected < 20 } {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr unconnected
    }
  }
}
result unconnected_supply_pins $unconnected

set grid_faults 0
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    puts "Supply net $net_name: $message"
    incr grid_faults
  }
}
result supply_net_faults $grid_faults
puts "FLOW-CHECK-DONE"
