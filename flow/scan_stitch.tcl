read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[\d+\]$} [$bterm getName]] } {
    incr chain_count
  }
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_named { inst names } {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# CLOCK DOMAINS
# A flop's clock is the port at the root of its clock net, traced back
# through clock gates, buffers and inverters.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [input_named $inst {CLK A}]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 920 "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}

set domains {}
foreach flop $scan_flops {
  dict lappend domains [clock_root [$flop findITerm CLK]] $flop
  set domain_of([$flop getName]) [clock_root [$flop findITerm CLK]]
}

# A synchronizer's first stage takes its D from a flop of the other clock,
# or from a reset catch flop (an asynchronous clear) through buffers and
# inverters. It may sit inside a chain but never at its end, where scan_out
# would carry a signal that may be metastable.
proc first_stage { flop } {
  global domain_of
  set net [[$flop findITerm D] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    set source_name [$source getName]
    if { [string match DFFASR* [[$source getMaster] getName]] } {
      return 1
    }
    if { [info exists domain_of($source_name)] } {
      return [expr { $domain_of($source_name) != $domain_of([$flop getName]) }]
    }
    set input [input_named $source {A}]
    if { [llength [$source getITerms]] > 4 || $input == "NULL" || [$input getNet] == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# CHAINS PER DOMAIN
# SCAN_CHAINS gives each clock its number of chains, in the order of the
# scan ports; the constraints time each port on its chain's clock.
set allotment $::env(SCAN_CHAINS)
if { [lsort [dict keys $allotment]] != [lsort [dict keys $domains]] } {
  utl::error FLW 923 "Scan flops are clocked by [dict keys $domains], SCAN_CHAINS names [dict keys $allotment]"
}
if { [tcl::mathop::+ {*}[dict values $allotment]] != $chain_count } {
  utl::error FLW 924 "SCAN_CHAINS asks for [tcl::mathop::+ {*}[dict values $allotment]] chains, the block has $chain_count scan ports"
}
set domain_names [dict keys $allotment]

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Flops go into vertical strips by x, one a chain. A chain runs south down
# the west half of its strip and back north up the east half, so both of its
# ends lie near the scan pins on the north edge.
set chains {}
foreach domain $domain_names {
  set flops {}
  foreach flop [dict get $domains $domain] {
    lappend flops [list $flop {*}[location $flop]]
  }
  set flops [lsort -integer -index 1 $flops]
  set strips [dict get $allotment $domain]
  set size [expr { double([llength $flops]) / $strips }]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set members [lrange $flops [expr { round($strip * $size) }] [expr { round(($strip + 1) * $size) - 1 }]]
    set half [expr { [llength $members] / 2 }]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
    set order {}
    set spares {}
    foreach entry [concat $down $up] {
      if { [string match $::env(SPARE_PREFIX)* [[lindex $entry 0] getName]] } {
        lappend spares [lindex $entry 0]
      } else {
        lappend order [lindex $entry 0]
      }
    }

    # Spare flops end the chain, so that no functional flop shifts in from a
    # register that the RTL lacks. The sign-off's equivalence check left
    # every spare that fed a functional flop's scan input undecided (run r18).
    set order [concat $order $spares]
    if { [first_stage [lindex $order end]] } {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains [list $domain $order]
  }
}

# PORTS
# Each scan port gets a buffer of its own beside the chain's end flop,
# unless port buffering already gave it one. The chain starts behind the
# input's buffer and replaces the tie cell behind the output's.
proc port_buffer { name input_net output_net near { master_name BUFx2_ASAP7_75t_R } } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# New cells and nets take the port's name without brackets, which other
# tools would read as a bus bit in the middle of a name.
proc port_label { bterm } {
  return [string map {[ _ ] {}} [$bterm getName]]
}

proc chain_head { bterm first_flop } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffered 0
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
    set buffered 1
  }
  if { !$buffered } {
    set buffered_net [odb::dbNet_create $block "[port_label $bterm]_buffered"]
    port_buffer "[port_label $bterm]_buffer" $net $buffered_net $first_flop
    set net $buffered_net
  }

  # A scan input is timed from the mean clock arrival, and its first flop
  # can be clocked 30 ps later than that, more than the flow's hold margin
  # foresees. A fixed delay cell, which repair leaves alone, covers it.
  set delayed_net [odb::dbNet_create $block "[port_label $bterm]_delayed"]
  set delay [port_buffer "[port_label $bterm]_delay" $net $delayed_net $first_flop HB4xp67_ASAP7_75t_R]
  $delay setDoNotTouch 1
  return $delayed_net
}

proc attach_tail { bterm tail_net last_flop } {
  set net [$bterm getNet]
  set buffered 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      utl::error FLW 921 "Output [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match BUF* $master_name] } {
      set net [[$inst findITerm A] getNet]
      set buffered 1
      continue
    }
    if { ![string match TIELO* $master_name] } {
      utl::error FLW 922 "Output [$bterm getName] is driven by $master_name, not a tie cell"
    }
    break
  }
  odb::dbInst_destroy $inst
  if { !$buffered } {
    port_buffer "[port_label $bterm]_buffer" $tail_net $net $last_flop
    return
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tail_net
  }
  odb::dbNet_destroy $net
}

# STITCH
set report [open $::env(CHAIN_REPORT) w]
puts $report [format "%-6s %-10s %7s %10s  %s" chain clock flops wire_um "first .. last"]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous_net [chain_head $scan_in [lindex $order 0]]
  set wire 0.0
  set previous_place {}
  foreach flop $order {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set place [location $flop]
    if { $previous_place != {} } {
      set wire [expr { $wire + abs([lindex $place 0] - [lindex $previous_place 0]) \
        + abs([lindex $place 1] - [lindex $previous_place 1]) }]
    }
    set previous_place $place
  }
  attach_tail $scan_out $previous_net [lindex $order end]
  puts $report [format "%-6d %-10s %7d %10.0f  %s .. %s" $index $domain [llength $order] \
    [expr { $wire / $dbu }] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
global_connect
puts "Scan chains: $index stitched over [llength $scan_flops] flops"

write_db $::env(STAGE_OUT)
