set_units -time ps -capacitance fF

# CLOCKS
# One layout serves two speed grades, and each grade's configuration sets the period of clk in ps by the
# variable CLK_PERIOD_PS: 888.889 for the 1.125 GHz grade, 800 for the 1.25 GHz grade. ctrl_clk is clk
# divided by two outside the block. Nothing else in these constraints differs between the grades.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "func.sdc: CLK_PERIOD_PS must give the period of clk in ps"
}
set clk_period $::env(CLK_PERIOD_PS)
set ctrl_clk_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_clk_period -waveform [list 0 $clk_period] [get_ports ctrl_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins share no path in the block, so crossings carry 40 ps more for the skew that integration
# may leave between them. An inter-clock value replaces the clock's own, hence 27 + 40 and 8 + 40.
set_clock_uncertainty -from clk -to ctrl_clk -setup 67
set_clock_uncertainty -from clk -to ctrl_clk -hold 48
set_clock_uncertainty -from ctrl_clk -to clk -setup 67
set_clock_uncertainty -from ctrl_clk -to clk -hold 48

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 2 [get_ports {sym_data* sym_valid}]
set_load 8 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# PAYLOAD AND SYMBOLS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$outside -max 355 [get_ports {sym_data* sym_valid}]
set_output_delay {*}$outside -min 0 [get_ports {sym_data* sym_valid}]

# Chains 0 to 14 are on clk. The scan pins are static in functional operation, so their small budget
# only keeps them timed and never binds the layout.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[14:0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[14:0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14:0]}]

# CONTROL PORT
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 890 [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$outside -min 0 [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_output_delay {*}$outside -max 890 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$outside -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

# Chain 15 is on ctrl_clk.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both pins assert asynchronously at catch flops and are resynchronized on each clock, and with test_mode at 0
# they reach nothing else. The interface note counts a reset's edges from the first rising edge of each clock
# after the pin changes: the readies low after the 3rd ctrl_clk edge, s_axis_tready, sym_valid and the macro
# enables after the 3rd clk edge, the core in reset from the 11th. Those counts hold when the pin reaches
# every catch flop before the clock edge that follows the change at the block's pins, so the bound stays
# below the smallest clock insertion at the catch flops, at either corner.
set_max_delay -ignore_clock_latency 100 -from [get_ports {rst_n ctrl_rst_n}]
# Hold and removal from the pins mean nothing for an asynchronous assertion, and the release is timed
# from each synchronizer's last stage.
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
