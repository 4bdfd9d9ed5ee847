# FROZEN PINS
# From release 1.1 on, every signal pin stands where release 1.0 put it, so
# that a chip top that placed 1.0 takes later releases without change.
# PINS_FROZEN names the place_pin commands that scripts/freeze_pins.py wrote
# from release 1.0's LEF abstract. The rules further down placed the pins for
# release 1.0, and place them again only where PINS_FROZEN is empty.
#
# PINS_FIT takes the same pins to a smaller outline: each edge's pins keep
# their edge, layer and order, and the span that they cover along the edge is
# mapped linearly onto the one that PINS_FIT gives for that edge ("west LOW
# HIGH east LOW HIGH north LOW HIGH", um along the edge). Each pin then goes
# to the nearest track of its layer, and the order must survive that.
proc fit_frozen_pins { path fit } {
  set spans {}
  foreach {edge low high} $fit {
    dict set spans $edge [list $low $high]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr { double([$die dx]) / $dbu }]
  set die_height [expr { double([$die dy]) / $dbu }]
  set text [read [set handle [open $path]]]
  close $handle
  if { ![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> ref_width ref_height] } {
    utl::error FLW 910 "$path gives no SIZE of the outline that its pins were read from"
  }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
        $line -> name layer x y width height] } {
      if { $x < 1.0 } {
        set edge west
      } elseif { $x > $ref_width - 1.0 } {
        set edge east
      } elseif { $y > $ref_height - 1.0 } {
        set edge north
      } else {
        set edge south
      }
      dict lappend pins $edge [list $name $layer $x $y $width $height]
    } elseif { [string match "place_pin*" $line] } {
      utl::error FLW 911 "unread pin line in $path: $line"
    }
  }
  set tech [[ord::get_db] getTech]
  set placed 0
  dict for {edge list} $pins {
    if { ![dict exists $spans $edge] } {
      utl::error FLW 912 "PINS_FIT gives no span for the $edge edge"
    }
    lassign [dict get $spans $edge] low high
    set along [expr { $edge == "north" || $edge == "south" ? 2 : 3 }]
    set coordinates {}
    foreach pin $list {
      lappend coordinates [lindex $pin $along]
    }
    set ref_low [tcl::mathfunc::min {*}$coordinates]
    set ref_high [tcl::mathfunc::max {*}$coordinates]
    set scale [expr { ($high - $low) / ($ref_high - $ref_low) }]
    set order {}
    foreach pin $list {
      lassign $pin name layer x y width height
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set value [expr { $low + ([lindex $pin $along] - $ref_low) * $scale }]
      if { $along == 2 } {
        lassign [$grid getGridPatternX 0] origin count step
      } else {
        lassign [$grid getGridPatternY 0] origin count step
      }
      set track [expr { $origin + round(($value * $dbu - $origin) / double($step)) * $step }]
      set value [expr { double($track) / $dbu }]
      switch $edge {
        west { set location [list $x $value] }
        east { set location [list [expr { $die_width - ($ref_width - $x) }] $value] }
        north { set location [list $value [expr { $die_height - ($ref_height - $y) }]] }
        south { set location [list $value $y] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
      lappend order [list [lindex $pin $along] $value $name]
      incr placed
    }
    # The order along the edge, and no two pins on one track of one layer.
    set previous {}
    foreach entry [lsort -real -index 0 $order] {
      if { $previous ne "" && [lindex $entry 1] <= [lindex $previous 1] } {
        utl::error FLW 913 "[lindex $entry 2] does not follow [lindex $previous 2] on the $edge edge once fitted"
      }
      set previous $entry
    }
    puts [format "Pins: %d on the %s edge, %.3f to %.3f um fitted onto %.3f to %.3f um" [llength $list] $edge \
      $ref_low $ref_high $low $high]
  }
  return $placed
}

if { [info exists ::env(PINS_FROZEN)] && $::env(PINS_FROZEN) ne "" } {
  if { [info exists ::env(PINS_FIT)] && $::env(PINS_FIT) ne "" } {
    set placed [fit_frozen_pins $::env(PINS_FROZEN) $::env(PINS_FIT)]
    puts "Pins: [llength [get_ports *]] ports, $placed signal pins of $::env(PINS_FROZEN) fitted to this outline"
    return
  }
  source $::env(PINS_FROZEN)
  puts "Pins: [llength [get_ports *]] ports, the signal pins placed as in $::env(PINS_FROZEN)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

# Pins of one edge, in the order given, spread evenly between two points and
# alternating between the edge's two layers.
proc spread_pins { names edge_x low high layers } {
  set count [llength $names]
  set step [expr { ($high - $low) / $count }]
  set index 0
  foreach name $names {
    set y [expr { $low + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
    incr index
  }
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# The SRAM row takes the north band, so the payload pins stay below it.
set ram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match g_matcher* [$inst getName]] } {
    set ram_height [expr { double([$master getHeight]) / $dbu }]
  }
}
set band_bottom [expr { double([$core yMax]) / $dbu - $ram_height - $::env(MACRO_ROWS_HALO_Y) }]

# PAYLOAD, WEST EDGE
set payload [port_names s_axis_*]
set payload_low [expr { 0.15 * $die_height }]
set payload_high [expr { $band_bottom - 2.0 }]
spread_pins $payload 0.0 $payload_low $payload_high {M4 M6}

# SYMBOLS, EAST EDGE, LANE 0 FIRST
set symbols {}
for { set bit 0 } { $bit < [llength [get_ports sym_data*]] } { incr bit } {
  lappend symbols "sym_data\[$bit\]"
}
lappend symbols sym_valid
spread_pins $symbols $die_width [expr { 0.06 * $die_height }] [expr { 0.94 * $die_height }] {M4 M6}

# CONTROL, CLOCKS, RESETS AND SCAN, NORTH EDGE
# The east fifth holds them on M5 and M7 at two tracks apart; past that the
# region runs west over the SRAM row.
set control [concat [port_names s_axil_*] [port_names {clk ctrl_clk rst_n ctrl_rst_n test_mode scan_en}] \
  [port_names scan_*]]
set control [lsort -unique $control]
set track_pitch 0.048
set capacity [expr { int(0.2 * $die_width / (2 * $track_pitch)) + int(0.2 * $die_width / (2 * 0.064)) }]
set control_west [expr { 0.8 * $die_width }]
if { [llength $control] > $capacity } {
  set control_west [expr { $die_width - [llength $control] * 2 * 0.064 }]
}
set_io_pin_constraint -pin_names $control \
  -region [format "top:%.3f-%.3f" $control_west [expr { $die_width - 1.0 }]]
puts "Pins: [llength $payload] west, [llength $symbols] east, [llength $control] north\
  (room for $capacity in the east fifth)"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0 -min_distance 3 -min_distance_in_tracks
