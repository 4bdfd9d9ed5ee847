# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Each SRAM clock pin has a clock gate of its own. A small gate got a buffer
# of its own between it and the pin, a branch apart from the register tree.
# Sized up, the gate drives the pin itself, and the tree builder balances the
# pin against the flops through it.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set gates 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[$driver getMTerm] getName] != "GCLK" } {
      error "the clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    [$driver getInst] swapMaster $gate_master
    incr gates
  }
}
puts "Sized $gates macro clock gates as $::env(MACRO_CLOCK_GATE)"
