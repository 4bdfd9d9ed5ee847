foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
set top $::env(CHECK_TOP)

# ABSTRACT
read_lef $::env(CHECK_ABSTRACT)
set abstract [[ord::get_db] findMaster $top]
if { $abstract != "NULL" } {
  puts "HANDOFF lef_size [expr { [$abstract getWidth] / 1000.0 }] [expr { [$abstract getHeight] / 1000.0 }]"
  foreach mterm [$abstract getMTerms] {
    if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
      puts "HANDOFF lef_pin [$mterm getName]"
    }
  }
}

# TIMING MODELS
# Each model is the one library that its file adds.
foreach {corner model} $::env(CHECK_MODELS) {
  set known [lmap library [get_libs *] { get_name $library }]
  puts "HANDOFF-BEGIN lib_$corner"
  read_liberty $model
  puts "HANDOFF-END lib_$corner"
  foreach library [get_libs *] {
    if { [get_name $library] ni $known } {
      foreach pin [get_lib_pins -quiet [get_name $library]/$top/*] {
        puts "HANDOFF lib_${corner}_pin [get_name $pin]"
      }
    }
  }
}

# NETLIST
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
puts "HANDOFF-BEGIN netlist"
read_verilog $::env(CHECK_NETLIST)
link_design $top
puts "HANDOFF-END netlist"
foreach port [get_ports *] {
  puts "HANDOFF netlist_port [get_full_name $port]"
}
puts "HANDOFF netlist_instances [llength [get_cells *]]"

# PARASITICS
# A driver may go without parasitics only where its net has no load.
foreach {corner spef} $::env(CHECK_SPEFS) {
  puts "HANDOFF-BEGIN spef_$corner"
  read_spef $spef
  puts "HANDOFF-END spef_$corner"
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  foreach line [split $report "\n"] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if { [llength $pin] == 1 && [get_property $pin direction] == "output"
         && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] > 0 } {
      incr unannotated
      puts "HANDOFF spef_${corner}_loaded_unannotated [get_full_name $pin]"
    }
  }
  puts "HANDOFF spef_${corner}_unannotated $unannotated"
}

# CONSTRAINTS
foreach {mode sdc} $::env(CHECK_SDCS) {
  puts "HANDOFF-BEGIN sdc_$mode"
  read_sdc $sdc
  puts "HANDOFF-END sdc_$mode"
  puts "HANDOFF sdc_${mode}_clocks [llength [all_clocks]]"
}
puts "HANDOFF-DONE"
