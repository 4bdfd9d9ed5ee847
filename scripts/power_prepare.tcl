foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)

# NETLIST FOR SIMULATION
if {$::env(OWN_NETLIST_OUT) ne ""} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OWN_NETLIST_OUT)
}

# PARASITICS
if {$::env(OWN_SPEF_OUT) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(OWN_RCX_RULES)
    write_spef $::env(OWN_SPEF_OUT)
}
puts "OWN PREPARE DONE"
