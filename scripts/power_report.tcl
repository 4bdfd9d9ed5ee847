foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A layout without signal wires has nothing to extract, so its wires are
# estimated from the placement and the figures say so.
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
} else {
    source $::env(OWN_SET_RC)
    estimate_parasitics -placement
}

# POWER OF THE RUN
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)
puts "OWN RUN $::env(OWN_RUN)"
report_activity_annotation
report_power -digits 6
puts "OWN END $::env(OWN_RUN)"
