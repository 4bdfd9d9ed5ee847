# Every plain flop (DFFHQN) becomes the scan flop of the same drive and Vt
# (SDFH). Both have only QN, so the function is kept as it is and the chains
# carry the inverted state. Flops with an asynchronous set or clear (the reset
# synchronizers) have no scan twin and stay.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "Port scan_en has no net."
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [regexp {^DFF|^DHL|^DLL} $master_name] } {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]

  # The scan flop has two more pins than the plain one, so it replaces the
  # instance under the same name rather than by swapMaster.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# The new instances need their supply pins on the grid's nets.
global_connect

puts "Scan flops: $swapped swapped, [llength $kept] sequential cells kept"
foreach entry $kept {
  puts "  kept $entry"
}

write_db $::env(STAGE_OUT)
