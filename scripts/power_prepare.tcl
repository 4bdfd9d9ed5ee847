foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)

# NETLIST FOR SIMULATION
if {$::env(OWN_NETLIST_OUT) ne ""} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OWN_NETLIST_OUT)
}

# PARASITICS
# Extraction takes the via resistance from the technology, where the LEF
# leaves it out: these are the platform's RC settings, with V9 as V8.
if {$::env(OWN_SPEF_OUT) ne ""} {
    foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(OWN_RCX_RULES)
    write_spef $::env(OWN_SPEF_OUT)
}
puts "OWN PREPARE DONE"
