# METAL-ONLY ECO: ROUTING OF THE CHANGED NETS
# A scratch session from the base's DEF. Every net off the change list is
# held as special wiring, because the router otherwise moves neighbours and
# the clock trunks. The listed nets keep their wiring as regular wires, so the
# router adds or drops only the branches at their moved pins.
# scripts/eco_splice.py takes their wiring back into the base's DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# The final DEF has lost the routing obstructions of the sensor keep-out.
source $::env(FLOW_SCRIPTS)/keepout.tcl

# EDITS
# A tapped net's new pins go to a temporary net that ends on a pin over a
# stretch of the net's own wire. The net itself is held, less that stretch.
set taps {}
proc eco_tap { net_name layer_name x1 y1 x2 y2 } {
  set net [$::block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 955 "ECO: no net $net_name to tap"
  }
  set temporary [odb::dbNet_create $::block eco_tap_$net_name]
  $temporary setSigType SIGNAL
  set bterm [odb::dbBTerm_create $temporary eco_tap_$net_name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set ::taps $net_name [list $temporary $layer_name $x1 $y1 $x2 $y2]
}

proc eco_move { inst_name pin net_name } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 951 "ECO: $inst_name has no pin $pin"
  }
  if { [dict exists $::taps $net_name] } {
    set net [lindex [dict get $::taps $net_name] 0]
  } else {
    set net [$::block findNet $net_name]
  }
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

source $::env(ECO_EDITS)
set changed {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 952 "ECO: changed net $name is missing"
  }
  dict set changed $name $net
}
dict for {name tap} $taps {
  dict set changed eco_tap_$name [lindex $tap 0]
}

# HELD WIRING
# Each shape of a held net becomes a special box, vias included. A tapped
# net leaves out its shapes near the tap, 60 nm round the temporary pin.
proc hold_net { net {cut {}} } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { $cut != {} && [$shape xMax] > [lindex $cut 0] && [$shape xMin] < [lindex $cut 2] \
             && [$shape yMax] > [lindex $cut 1] && [$shape yMin] < [lindex $cut 3] } {
        continue
      }
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { [dict exists $taps $name] } {
    lassign [dict get $taps $name] temporary layer x1 y1 x2 y2
    hold_net $net [list [expr { $x1 - 60 }] [expr { $y1 - 60 }] [expr { $x2 + 60 }] [expr { $y2 + 60 }]]
    continue
  }
  if { [dict exists $changed $name] } {
    continue
  }
  hold_net $net
  incr held
}
puts "ECO: $held nets held, [dict size $taps] tapped, [dict size $changed] nets to route"

# ROUTING
set_routing_layers -signal M2-M5
global_route
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(ECO_DIR)/scratch.def
