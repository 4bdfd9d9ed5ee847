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
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
} else {
    source $::env(OWN_SET_RC)
    estimate_parasitics -placement
}

# The timer passes no rising edge through a clock gate whose enable is held
# at 1, as the spare groups' gates are (tied high), and would leave their
# flops without an arrival. Those enables are taken as unknown here.
set held_open {}
foreach pin [get_pins -quiet -hierarchical */ENA] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
    }
}
if {[llength $held_open] > 0} {
    set_logic_dc $held_open
}
puts "OWN HELD_OPEN [llength $held_open]"

# Insertion is a property of the tree, so it is read without the SDC's
# on-chip-variation derates. Those on the macros lie off every clock path.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ARRIVAL AT EVERY REGISTER
foreach clock {clk ctrl_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        puts "OWN SINK $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}

# REGISTERS ON PORT PATHS
set inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set outputs [get_ports {s_axis_tready sym_data* sym_valid s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    puts "OWN PORT_REGISTER [get_full_name [get_cells -of_objects $pin]]"
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    puts "OWN PORT_REGISTER [get_full_name [get_cells -of_objects $pin]]"
}
puts "OWN DONE"
