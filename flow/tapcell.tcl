tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROW CHECK
# The short row pieces in the SRAM channels and beside the keep-out are the
# ones that can end up without a tap. A row without one stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tapped_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    dict lappend tapped_rows $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [dict exists $tapped_rows [$box yMin]] } {
    foreach x [dict get $tapped_rows [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
        break
      }
    }
  }
  if { !$has_tap } {
    incr untapped
    puts [format "Row %s (%.2f um long) has no tap" [$row getName] [expr { double([$box dx]) / $dbu }]]
  }
}
if { $untapped > 0 } {
  utl::error FLW 902 "$untapped rows have no tap"
}
