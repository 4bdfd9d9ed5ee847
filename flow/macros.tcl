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

# Macros are found by their place in the hierarchy, whatever the memory set.
proc macros_under { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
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

# A macro's M4 pins must lie on M4 tracks for the router to reach them. The
# pins repeat at a whole number of track pitches, so the lowest y that puts
# the first one on a track puts all of them there.
proc track_aligned_y { master y } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  set offset [tcl::mathfunc::min {*}$pin_y]
  return [expr { $y - (($y + $offset - $origin) % $step) }]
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
# Flush with the core's north edge, less what puts the pins on tracks (under
# one track pitch). MACRO_PLAN gives the row's form.
set rams [macros_under g_matcher*]
set buffers [macros_under u_sysbuf*]
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
if { $macro_count != [llength $rams] + [llength $buffers] } {
  utl::error FLW 923 "$macro_count macros, but [llength $rams] under the matchers and [llength $buffers] in the systematic buffer"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
set ram_y [track_aligned_y $ram_master [expr { [$core yMax] - $ram_height }]]
set least_channel [expr { round($::env(MACRO_CHANNEL) * $dbu) }]

if { $::env(MACRO_PLAN) == "row" } {
  # One row over the west four fifths, each SRAM with its pins facing west
  # into a channel for its own matcher's logic. The row spans the west four
  # fifths, or more where that leaves less than the least channel.
  set ram_orientation [orientation_facing $ram_master west]
  set pitch [snap [expr { 0.8 * [$core dx] / [llength $rams] }] $site_width]
  if { $pitch - $ram_width < $least_channel } {
    set pitch [expr { $ram_width + [snap [expr { $least_channel + $site_width - 1 }] $site_width] }]
  }
  set channel [expr { $pitch - $ram_width }]
  set index 0
  foreach ram $rams {
    set x [expr { [$core xMin] + $index * $pitch + $channel }]
    place $ram $x $ram_y $ram_orientation
    incr index
  }
  puts [format "SRAM channel: %.2f um, row over %.0f %% of the core's width" \
    [expr { double($channel) / $dbu }] [expr { 100.0 * [llength $rams] * $pitch / [$core dx] }]]
} elseif { $::env(MACRO_PLAN) == "pairs" } {
  # Two pairs around shared channels, from the west core edge: SRAM 0 with
  # its pins east, channel A, SRAMs 1 and 2 back to back (pins west and
  # east), channel B, SRAM 3 with its pins west. MACRO_CHANNELS gives the
  # widths of channels A and B in um; each is rounded to whole sites.
  if { [llength $rams] != 4 } {
    utl::error FLW 920 "the paired row takes 4 SRAMs, not [llength $rams]"
  }
  set channels {}
  foreach width $::env(MACRO_CHANNELS) {
    set channel [snap [expr { round($width * $dbu) }] $site_width]
    if { $channel < $least_channel } {
      utl::error FLW 921 "channel of $width um is narrower than MACRO_CHANNEL"
    }
    lappend channels $channel
  }
  lassign $channels channel_a channel_b
  set x [$core xMin]
  set layout [list east $channel_a west 0 east $channel_b west 0]
  foreach ram $rams {side gap} $layout {
    place $ram $x $ram_y [orientation_facing $ram_master $side]
    set x [expr { $x + $ram_width + $gap }]
  }
  puts [format "SRAM channels: A %.2f um, B %.2f um; row ends %.2f um from the core's east edge" \
    [expr { double($channel_a) / $dbu }] [expr { double($channel_b) / $dbu }] \
    [expr { double([$core xMax] - $x) / $dbu }]]
} else {
  utl::error FLW 922 "MACRO_PLAN is $::env(MACRO_PLAN), not row or pairs"
}

# LABEL AND SIGN BUFFERS
# BUFFER_PLAN gives the systematic buffer's memories their place. In the
# two-port plan (stack) the two buffers stand in the east centre below the
# SRAM row, pins facing east, with room in front of them for the systematic
# word register and the mapper. They stack if the height below the row
# allows, else they stand side by side with a channel in front of the
# western one. The label buffer, the wider one in use, takes the eastern
# place.
if { $::env(BUFFER_PLAN) == "stack" } {
  set regfiles $buffers
  set regfile_master [[lindex $regfiles 0] getMaster]
  set regfile_width [$regfile_master getWidth]
  set regfile_height [$regfile_master getHeight]
  set regfile_orientation [orientation_facing $regfile_master east]

  set row_height [$site getHeight]
  set gap [expr { 16 * $row_height }]
  set front [snap [expr { 0.16 * [$core dx] }] $site_width]
  set band_bottom [expr { $ram_y - round($::env(MACRO_ROWS_HALO_Y) * $dbu) - $gap }]
  set room [expr { $band_bottom - [$core yMin] }]
  set count [llength $regfiles]
  set stack_height [expr { $count * $regfile_height + ($count - 1) * $gap }]
  set east_x [expr { [$core xMax] - $front - $regfile_width }]
  set east_x [expr { [$core xMin] + [snap [expr { $east_x - [$core xMin] }] $site_width] }]

  if { $stack_height <= $room } {
    set y [expr { [$core yMin] + [snap [expr { ($room - $stack_height) / 2 }] $row_height] }]
    foreach regfile $regfiles {
      place $regfile $east_x [track_aligned_y $regfile_master $y] $regfile_orientation
      set y [expr { $y + $regfile_height + $gap }]
    }
  } else {
    set y [expr { [$core yMin] + [snap [expr { ($room - $regfile_height) / 2 }] $row_height] }]
    set x $east_x
    foreach regfile $regfiles {
      place $regfile $x [track_aligned_y $regfile_master $y] $regfile_orientation
      set x [expr { $x - $regfile_width - $least_channel - 2 * $site_width }]
    }
  }
  puts [format "Room in front of the buffers: %.2f um" [expr { double($front) / $dbu }]]
} elseif { $::env(BUFFER_PLAN) == "columns" } {
  # The single-port plan: each frame slot's label bank over its sign bank in
  # a column, the two columns facing one shared channel of BANK_CHANNEL um,
  # the western column flipped. The channel holds the systematic word
  # register, the sign staging register and the read multiplexers, and the
  # mapper lies in the BANK_FRONT um between the eastern column and the
  # core's east edge.
  set labels [macros_under *label*]
  set signs [macros_under *sign*]
  if { [llength $labels] != 2 || [llength $signs] != 2 || [llength $buffers] != 4 } {
    utl::error FLW 924 "the bank columns take two label and two sign banks, not [llength $labels] and [llength $signs]"
  }
  set label_master [[lindex $labels 0] getMaster]
  set sign_master [[lindex $signs 0] getMaster]
  set bank_width [expr { max([$label_master getWidth], [$sign_master getWidth]) }]
  set bank_gap [expr { 4 * [$site getHeight] }]
  set column_height [expr { [$label_master getHeight] + $bank_gap + [$sign_master getHeight] }]

  set band_bottom [expr { $ram_y - round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  set room [expr { $band_bottom - [$core yMin] }]
  if { $column_height > $room } {
    utl::error FLW 925 "a bank column of [expr { double($column_height) / $dbu }] um does not fit below the SRAM row"
  }
  set sign_y [expr { [$core yMin] + [snap [expr { ($room - $column_height) / 2 }] [$site getHeight]] }]
  set label_y [expr { $sign_y + [$sign_master getHeight] + $bank_gap }]

  set channel [snap [expr { round($::env(BANK_CHANNEL) * $dbu) }] $site_width]
  set front [snap [expr { round($::env(BANK_FRONT) * $dbu) }] $site_width]
  set east_x [expr { [$core xMax] - $front - $bank_width }]
  set east_x [expr { [$core xMin] + [snap [expr { $east_x - [$core xMin] }] $site_width] }]
  set west_x [expr { $east_x - $channel - $bank_width }]

  # The flipped western banks align their pin edges with the column's east side.
  foreach label $labels sign $signs x [list $west_x $east_x] side {east west} {
    set label_x [expr { $side == "east" ? $x + $bank_width - [$label_master getWidth] : $x }]
    set sign_x [expr { $side == "east" ? $x + $bank_width - [$sign_master getWidth] : $x }]
    place $label $label_x [track_aligned_y $label_master $label_y] [orientation_facing $label_master $side]
    place $sign $sign_x [track_aligned_y $sign_master $sign_y] [orientation_facing $sign_master $side]
  }
  puts [format "Bank channel: %.2f um; room in front of the banks: %.2f um" \
    [expr { double($channel) / $dbu }] [expr { double($front) / $dbu }]]
} else {
  utl::error FLW 926 "BUFFER_PLAN is $::env(BUFFER_PLAN), not stack or columns"
}

# PIN ESCAPES
# The macros' signal pins are 24 nm squares on M4, one track from the ends of
# their own M4 supply bars. A via dropped on a pin breaks spacing to those
# ends, which detailed routing cannot repair, so an M5 obstruction over each
# pin edge makes every pin leave on M4 first.
set escape_half [expr { round($::env(MACRO_PIN_ESCAPE) * $dbu / 2.0) }]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [concat $rams $buffers] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set pins_west [expr { [orientation_facing $master west] == [$inst getOrient] }]
  set edge [expr { $pins_west ? [$box xMin] : [$box xMax] }]
  odb::dbObstruction_create $block $m5 [expr { $edge - $escape_half }] [$box yMin] \
    [expr { $edge + $escape_half }] [$box yMax]
  puts [format "Pin escape over %s at x = %.3f um" [$inst getName] [expr { double($edge) / $dbu }]]
}
