# CELL AREA FROM THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]

  # Each plain flop becomes the scan flop of the same drive and Vt after the
  # floorplan, so the outline is sized for the larger cell.
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    set scan_growth [expr { $scan_growth + [master_area $scan_master] - [master_area $master] }]
    incr scan_flops
  }
}

# OUTLINE
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_RATIO_TARGET)
set core_area [expr { ($cell_area + $scan_growth + $macro_area) / $utilization }]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set core_height [expr { round(sqrt($core_area / $aspect) / $row_height) * $row_height }]
set core_width [expr { round($core_area / $core_height / $site_width) * $site_width }]

# The outline was frozen with the RTL. A later RTL change keeps it, and only
# the utilization moves.
if { [info exists ::env(FROZEN_CORE_SIZE)] } {
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
}

# Four rows of margin leave room for the pins' wires between the die edge and
# the first row.
set margin_x [expr { 20 * $site_width }]
set margin_y [expr { 4 * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set outline_report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line [list \
  [format "standard cells     %10.1f um2" $cell_area] \
  [format "scan flop growth   %10.1f um2 (%d flops)" $scan_growth $scan_flops] \
  [format "macros             %10.1f um2" $macro_area] \
  [format "core               %10.3f x %.3f um" $core_width $core_height] \
  [format "die                %10.3f x %.3f um" $die_width $die_height] \
  [format "utilization        %10.2f %%" \
    [expr { 100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height) }]]] {
  puts "Outline: $line"
  puts $outline_report $line
}
close $outline_report
