# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, joined by via stacks to vertical M9
# straps, which are the block's supply pins. Signals keep M1 to M7; each
# stack is held to two cuts across so that it blocks few vertical tracks on
# M3, M5 and M7. The M9 pitch puts straps of both nets over every SRAM
# channel.
#
# M8 runs along the rails, and a rail's stack to M9 can neither pass an M8
# strap of its own net nor join it, so the grid cuts off every rail under
# one. M8 straps therefore lie only over the macros, which have no rails.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.4 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are horizontal M4 bars. M5 straps cross them and
# M8 straps cross the M5 straps and the M9 straps above. The stacks from M5
# to M8 need the wider cut pitch of the V6 spacing rule, and M8 to M9 that
# of the GDS check. The M8 straps stay 0.6 um wide because each stack leaves
# an M6 patch as tall as the strap, and M6 allows 0.64 um.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [lsort -unique $macro_masters] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 0.6 -spacing 2.1 -pitch 5.4 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
