read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# GROUP MIX
# Name, master and the tie level of its inputs. The first row of the layout
# holds the flops and their gate, the second the gates and tie cells.
set mix {
  flop0  SDFHx1_ASAP7_75t_R  -
  gate0  ICGx1_ASAP7_75t_R   -
  flop1  SDFHx1_ASAP7_75t_R  -
  tielo  TIELOx1_ASAP7_75t_R -
  inv0   INVx1_ASAP7_75t_R   lo
  inv1   INVx1_ASAP7_75t_R   lo
  buf0   BUFx2_ASAP7_75t_R   lo
  nand0  NAND2x1_ASAP7_75t_R hi
  nand1  NAND2x1_ASAP7_75t_R hi
  nor0   NOR2x1_ASAP7_75t_R  lo
  nor1   NOR2x1_ASAP7_75t_R  lo
  aoi0   AOI22x1_ASAP7_75t_R hi
  oai0   OAI22x1_ASAP7_75t_R lo
  xor0   XOR2x1_ASAP7_75t_R  lo
  tiehi  TIEHIx1_ASAP7_75t_R -
}
set first_row {flop0 gate0 flop1}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set site_width [[lindex [$block getRows] 0] getSpacing]

# Footprint of a group: the wider of its two rows, and two rows high.
set row_widths {0 0}
foreach {name master_name tie} $mix {
  set row [expr { $name in $first_row ? 0 : 1 }]
  lset row_widths $row [expr { [lindex $row_widths $row] + [[$db findMaster $master_name] getWidth] }]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr { 2 * $row_height }]
set reach [expr { round(($::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)) * $dbu) }]
set group_extent [expr { ($group_width + $group_height) / 2 }]

# PLACES NO GROUP MAY TAKE
# Macros with their halos, placement blockages (the keep-out), the pin-access
# rows along the core's edges and the tapcell columns.
set core [$block getCoreArea]

# Legalization moved spare cells up to seven rows in the crowded channels,
# so eight more rows keep the groups off the edge rows after it.
set edge [expr { round($::env(SPARE_EDGE) * $dbu) + 8 * $row_height }]
set inner [list [expr { [$core xMin] + $edge }] [expr { [$core yMin] + $edge }] \
                [expr { [$core xMax] - $edge }] [expr { [$core yMax] - $edge }]]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]

set barred {}
set taps {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    lappend barred [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
                         [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    if { [string match fakeram* [$master getName]] } {
      lappend rams $inst
    }
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                 && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

# A footprint at (x, y) is free if it lies inside the inner core, clear of
# every barred box, tap and group placed so far, with a site between groups.
proc free_at { x y } {
  global inner barred taps groups group_width group_height site_width
  set box [list $x $y [expr { $x + $group_width }] [expr { $y + $group_height }]]
  if { $x < [lindex $inner 0] || $y < [lindex $inner 1] || [lindex $box 2] > [lindex $inner 2]
       || [lindex $box 3] > [lindex $inner 3] } {
    return 0
  }
  foreach other $barred {
    if { [overlaps $box $other] } {
      return 0
    }
  }
  foreach tap $taps {
    if { [overlaps $box $tap] } {
      return 0
    }
  }
  set spaced [list [expr { $x - $site_width }] $y [expr { [lindex $box 2] + $site_width }] [lindex $box 3]]
  foreach group $groups {
    if { [overlaps $spaced [dict get $group box]] } {
      return 0
    }
  }
  return 1
}

# Nearest free footprint to a point (its centre), on rows and sites, searched
# in rings of growing Manhattan distance up to limit.
proc nearest_free { center_x center_y limit } {
  global core row_height site_width group_width group_height
  set x0 [expr { $center_x - $group_width / 2 }]
  set y0 [expr { $center_y - $group_height / 2 }]
  set step_x [expr { 4 * $site_width }]
  set best {}
  set best_distance [expr { $limit + 1 }]
  for { set dy [expr { -$limit }] } { $dy <= $limit } { incr dy $row_height } {
    set y [expr { [$core yMin] + (($y0 + $dy - [$core yMin]) / $row_height) * $row_height }]
    for { set dx [expr { -$limit }] } { $dx <= $limit } { incr dx $step_x } {
      set x [expr { [$core xMin] + (($x0 + $dx - [$core xMin]) / $site_width) * $site_width }]
      set distance [expr { abs($x - $x0) + abs($y - $y0) }]
      if { $distance >= $best_distance } {
        continue
      }
      if { [free_at $x $y] } {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# REGISTERS BY CLOCK
# A register's clock is the port at the root of its clock net, traced back
# through clock gates and buffers.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if { $input == "NULL" } {
      set input [$source findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] == "NULL"
       || [string match ICG* [$master getName]] } {
    continue
  }
  set clock [clock_root $inst]
  if { $clock == "" } {
    utl::error FLW 930 "No clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend registers $clock [list [$inst getName] \
    [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }]]
}
puts "Registers by clock: [join [lmap {clock list} $registers {format "%s %d" $clock [llength $list]}] {, }]"

# GROUPS
set groups {}

proc add_group { clock place reason } {
  global groups group_width group_height
  lassign $place x y
  lappend groups [dict create clock $clock reason $reason \
    box [list $x $y [expr { $x + $group_width }] [expr { $y + $group_height }]]]
}

proc centroid { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 1] }]
    set sum_y [expr { $sum_y + [lindex $point 2] }]
  }
  return [list [expr { round($sum_x / [llength $points]) }] [expr { round($sum_y / [llength $points]) }]]
}

# Reach of a group: from the register to its farthest cell, taken as the
# distance to the footprint's centre plus half its width and height.
proc group_distance { group x y } {
  global group_extent
  lassign [dict get $group box] x1 y1 x2 y2
  return [expr { abs($x - ($x1 + $x2) / 2) + abs($y - ($y1 + $y2) / 2) + $group_extent }]
}

set search [expr { round(12 * $dbu) }]

# One group in each SRAM channel, at the mean height of the address pins.
# The channel lies on the pin side, between the halo and the next obstacle.
# Where two SRAMs face each other across one channel, it takes one group.
set channels_done {}
foreach ram [lsort -command { apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } }} } $rams] {
  set box [$ram getBBox]
  set pin_x {}
  set pin_y {}
  foreach iterm [$ram getITerms] {
    if { [string match addr_in* [[$iterm getMTerm] getName]] } {
      lappend pin_x [lindex [$iterm getAvgXY] 1]
      lappend pin_y [lindex [$iterm getAvgXY] 2]
    }
  }
  set y [expr { round([tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])) }]
  set pins_east [expr { [tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) > ([$box xMin] + [$box xMax]) / 2.0 }]
  if { $pins_east } {
    set west [expr { [$box xMax] + $halo_x }]
    set east [lindex $inner 2]
    foreach other $barred {
      if { [lindex $other 0] >= [$box xMax] + $halo_x && [lindex $other 1] < $y && [lindex $other 3] > $y } {
        set east [expr { min($east, [lindex $other 0]) }]
      }
    }
  } else {
    set west [lindex $inner 0]
    set east [expr { [$box xMin] - $halo_x }]
    foreach other $barred {
      if { [lindex $other 2] <= [$box xMin] - $halo_x && [lindex $other 1] < $y && [lindex $other 3] > $y } {
        set west [expr { max($west, [lindex $other 2]) }]
      }
    }
  }
  if { [lsearch -exact $channels_done [list $west $east]] >= 0 } {
    continue
  }
  lappend channels_done [list $west $east]
  set x [expr { ($west + $east) / 2 }]
  set place [nearest_free $x $y $search]
  if { $place == {} } {
    utl::error FLW 931 "No room for a spare group in the channel of [$ram getName]"
  }
  add_group clk $place "channel of [$ram getName]"
}

# North-east control region: east of the SRAM row's last macro and north of
# its south edge. One group of each clock at the mean of that clock's
# registers there.
set last_ram [lindex [lsort -command { apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } }} } $rams] end]
set region_x [[$last_ram getBBox] xMax]
set region_y [[$last_ram getBBox] yMin]
foreach clock [lsort [dict keys $registers]] {
  set inside {}
  foreach register [dict get $registers $clock] {
    if { [lindex $register 1] > $region_x && [lindex $register 2] > $region_y } {
      lappend inside $register
    }
  }
  if { $inside == {} } {
    utl::error FLW 932 "No $clock register in the north-east control region"
  }
  set place [nearest_free {*}[centroid $inside] $search]
  if { $place == {} } {
    utl::error FLW 933 "No room for a $clock spare group in the north-east control region"
  }
  add_group $clock $place "north-east control region"
}

# A grid over the rest, in a diamond lattice: the points of a square grid
# whose column and line add up to an even number. Each point is then no more
# than one pitch (Manhattan) from every place around it. A point gets a group
# unless one lies within half a pitch, or no free place lies within half a
# pitch of it (inside a macro or the keep-out).
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set columns [expr { int(ceil(double([$core dx]) / $pitch)) + 1 }]
set lines [expr { int(ceil(double([$core dy]) / $pitch)) + 1 }]
for { set line 0 } { $line < $lines } { incr line } {
  for { set column [expr { $line % 2 }] } { $column < $columns } { incr column 2 } {
    set x [expr { [$core xMin] + $pitch / 2 + $column * $pitch }]
    set y [expr { [$core yMin] + $pitch / 2 + $line * $pitch }]
    set near 0
    foreach group $groups {
      if { [group_distance $group $x $y] - $group_extent < $pitch / 2 } {
        set near 1
      }
    }
    if { $near } {
      continue
    }
    set place [nearest_free [expr { min($x, [lindex $inner 2]) }] [expr { min($y, [lindex $inner 3]) }] [expr { $pitch / 2 }]]
    if { $place != {} } {
      add_group clk $place "grid point $column,$line"
    }
  }
}

# Reach: every register within reach of a whole group on its own clock. While
# registers are out of reach, a group goes where the most of them would be
# reached, taken among their own places.
proc unreached { clock } {
  global registers groups reach
  set left {}
  foreach register [dict get $registers $clock] {
    set reached 0
    foreach group $groups {
      if { [dict get $group clock] == $clock && [group_distance $group {*}[lrange $register 1 2]] <= $reach } {
        set reached 1
        break
      }
    }
    if { !$reached } {
      lappend left $register
    }
  }
  return $left
}

foreach clock [lsort [dict keys $registers]] {
  while { [set left [unreached $clock]] != {} } {
    set best {}
    set best_count 0
    foreach candidate $left {
      lassign $candidate name x y
      set count 0
      foreach register $left {
        if { abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y) + $group_extent <= $reach } {
          incr count
        }
      }
      if { $count > $best_count } {
        set best $candidate
        set best_count $count
      }
    }
    lassign $best name x y
    set place [nearest_free $x $y $search]
    if { $place == {} } {
      utl::error FLW 934 "No room for a $clock spare group near $name"
    }
    add_group $clock $place "reach of $name"
    if { [llength [unreached $clock]] >= [llength $left] } {
      utl::error FLW 935 "A spare group by $name reaches none of the $clock registers left"
    }
  }
}

# CELLS AND TIES
# Gate inputs and flop data are tied through the group's own tie cells, so
# that a metal change lifts one input at a time.
# The clock gate's enable is the synchronized reset of the group's clock
# domain, high only while that domain is in reset. In functional operation
# it is low, so the spare flops take no clock edge, yet the timer sees a
# register's output and times the gated clock, which an enable tied low did
# not (runs r18 and r19). A metal change starts a group's clock by moving
# the enable to the group's own TIEHI.
# The test enable is on the scan enable like every other gate's, so every
# group is open in shift. Gates and tie cells are never touched; the flops
# and the clock gate stay free until the clock tree and its repair are done.
proc reset_in_operation_low { sync_name } {
  global block
  set bypass [$block findInst ${sync_name}.u_bypass]
  if { $bypass == "NULL" } {
    error "spares: no reset synchronizer ${sync_name}"
  }
  # The bypass drives the active-low reset; the inverter on it gives the
  # active-high one, which is low in operation.
  set reset_n [[$bypass findITerm Y] getNet]
  foreach iterm [$reset_n getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "spares: no inverter on ${sync_name}'s reset"
}
set spare_enable [dict create \
  clk      [reset_in_operation_low u_core_reset_sync] \
  ctrl_clk [reset_in_operation_low u_ctrl_reset_sync]]
proc scan_enable_near { x y } {
  global block
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best [[$inst findITerm SE] getNet]
      set best_distance $distance
    }
  }
  return $best
}

set table [open $::env(SPARE_REPORT) w]
puts $table "group,clock,x_um,y_um,reason"
set index 0
foreach group $groups {
  set group_name [format "%sg%02d" $prefix $index]
  lassign [dict get $group box] x y
  set clock_net [[$block findBTerm [dict get $group clock]] getNet]
  set scan_enable [scan_enable_near $x $y]
  set tie_lo [odb::dbNet_create $block ${group_name}_tie_lo]
  set tie_hi [odb::dbNet_create $block ${group_name}_tie_hi]
  set gated_clock [odb::dbNet_create $block ${group_name}_gclk]
  set offsets {0 0}
  foreach {name master_name tie} $mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${group_name}_$name]
    set row [expr { $name in $first_row ? 0 : 1 }]
    set orient [expr { (($y - [$core yMin]) / $row_height + $row) % 2 ? "MX" : "R0" }]
    $inst setOrient $orient
    $inst setLocation [expr { $x + [lindex $offsets $row] }] [expr { $y + $row * $row_height }]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr { [lindex $offsets $row] + [$master getWidth] }]

    switch -glob $master_name {
      TIELO* { [$inst findITerm L] connect $tie_lo }
      TIEHI* { [$inst findITerm H] connect $tie_hi }
      ICG* {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm ENA] connect [dict get $spare_enable [dict get $group clock]]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm GCLK] connect $gated_clock
      }
      SDFH* {
        [$inst findITerm CLK] connect $gated_clock
        [$inst findITerm D] connect $tie_lo
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm QN] connect [odb::dbNet_create $block ${group_name}_${name}_qn]
      }
      default {
        set level [expr { $tie == "hi" ? $tie_hi : $tie_lo }]
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
            [$inst findITerm [$mterm getName]] connect $level
          }
        }
      }
    }
    if { ![string match SDFH* $master_name] && ![string match ICG* $master_name] } {
      $inst setDoNotTouch 1
    }
  }
  puts $table [format "%s,%s,%.3f,%.3f,%s" $group_name [dict get $group clock] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [dict get $group reason]]
  incr index
}
close $table
global_connect

# SUMMARY
set cells [expr { [llength $groups] * [llength $mix] / 3 }]
foreach clock [lsort [dict keys $registers]] {
  set worst 0
  foreach register [dict get $registers $clock] {
    set nearest {}
    foreach group $groups {
      if { [dict get $group clock] == $clock } {
        set distance [group_distance $group {*}[lrange $register 1 2]]
        if { $nearest == {} || $distance < $nearest } {
          set nearest $distance
        }
      }
    }
    set worst [expr { max($worst, $nearest) }]
  }
  set count [llength [lsearch -all -index 1 [lmap group $groups {list x [dict get $group clock]}] $clock]]
  puts [format "Spare groups on %s: %d, farthest register %.1f um from a whole group (limit %.1f here)" \
    $clock $count [expr { double($worst) / $dbu }] [expr { double($reach) / $dbu }]]
}
puts "Spare groups: [llength $groups] of [expr { [llength $mix] / 3 }] cells, $cells cells in all"

write_db $::env(STAGE_OUT)
