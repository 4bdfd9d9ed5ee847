# SENSOR KEEP-OUT
# A hard placement blockage and routing blockages on M1 to M5. The grid
# script leaves its lower layers out of the same box.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set half [expr { round($::env(KEEPOUT_SIZE) * $dbu / 2.0) }]
set center_x [expr { [$die xMin] + round($::env(KEEPOUT_X_SHARE) * [$die dx]) }]
set center_y [expr { [$die yMin] + round($::env(KEEPOUT_Y_SHARE) * [$die dy]) }]
set x1 [expr { $center_x - $half }]
set y1 [expr { $center_y - $half }]
set x2 [expr { $center_x + $half }]
set y2 [expr { $center_y + $half }]

set placement_blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}
puts [format "Keep-out: %.3f %.3f %.3f %.3f um" \
  [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }] \
  [expr { double($x2) / $dbu }] [expr { double($y2) / $dbu }]]

# Rows are cut at the box, so that no tap, rail or via stack lands inside.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set west_sites [expr { ($x1 - [$box xMin]) / $step }]
  set east_start [expr { [$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step }]
  set east_sites [expr { ([$box xMax] - $east_start) / $step }]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
  }
}
