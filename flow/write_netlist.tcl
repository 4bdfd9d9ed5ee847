read_db $::env(STAGE_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
