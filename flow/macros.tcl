set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Signal pins of these macros lie on one vertical edge. The orientation that
# turns that edge to the wanted side is taken from the LEF, not assumed.
proc orientation_facing { master side } {
  set pin_x {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) }]
  set pins_west [expr { $mean < [$master getWidth] / 2.0 }]
  if { ($side == "west") == $pins_west } {
    return R0
  }
  return MY
}

proc snap { value grid } {
  return [expr { int(round(double($value) / $grid)) * $grid }]
}

proc place { inst x y orientation } {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orientation]
}

# MATCHER SRAMS
# One row flush with the core's north edge over the west four fifths, each
# with its pins facing west into a channel for its own matcher's logic.
set rams [instances_of fakeram_256x64]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
set ram_orientation [orientation_facing $ram_master west]

# The row spans the west four fifths, or more where that leaves less than
# the least channel.
set least_channel [expr { round($::env(MACRO_CHANNEL) * $dbu) }]
set pitch [snap [expr { 0.8 * [$core dx] / [llength $rams] }] $site_width]
if { $pitch - $ram_width < $least_channel } {
  set pitch [expr { $ram_width + [snap [expr { $least_channel + $site_width - 1 }] $site_width] }]
}
set channel [expr { $pitch - $ram_width }]
set ram_y [expr { [$core yMax] - $ram_height }]
set index 0
foreach ram $rams {
  set x [expr { [$core xMin] + $index * $pitch + $channel }]
  place $ram $x $ram_y $ram_orientation
  incr index
}
puts [format "SRAM channel: %.2f um, row over %.0f %% of the core's width" \
  [expr { double($channel) / $dbu }] [expr { 100.0 * [llength $rams] * $pitch / [$core dx] }]]

# LABEL AND SIGN BUFFERS
# Stacked in the east centre, just east of the SRAM row's back, pins facing
# east, with room in front of them for the systematic word register and the
# mapper.
set regfiles [instances_of fakeregfile_128x64]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [$regfile_master getWidth]
set regfile_height [$regfile_master getHeight]
set regfile_orientation [orientation_facing $regfile_master east]

set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set gap [snap [expr { 4.0 * $dbu }] $site_width]
set stack_height [expr { [llength $regfiles] * $regfile_height + ([llength $regfiles] - 1) * $gap }]
set ram_row_east [expr { [$core xMin] + [llength $rams] * $pitch }]
set regfile_x [expr { $ram_row_east + [snap [expr { 2 * $halo_x }] $site_width] }]
set regfile_y [expr { [$core yMin] + [snap [expr { ([$core dy] - $stack_height) / 2 }] [$site getHeight]] }]
foreach regfile $regfiles {
  place $regfile $regfile_x $regfile_y $regfile_orientation
  set regfile_y [expr { $regfile_y + $regfile_height + $gap }]
}
puts [format "Room in front of the buffers: %.2f um" \
  [expr { double([$core xMax] - $regfile_x - $regfile_width) / $dbu }]]
