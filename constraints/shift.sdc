set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name ctrl_clk -period 5000 -waveform {0 2500} [get_ports ctrl_clk]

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
# Shift holds every clock gate open and every scan flop on its scan input, and test_mode bypasses the
# reset synchronizers, so that the reset pins reach the flops through a mux.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 2 [get_ports {sym_data* sym_valid}]
set_load 8 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# The tester drives and strobes every pin 2 ns into the 5 ns cycle. That leaves 3 ns inside the block
# for the path from a pin to a chain's first flop, from a chain's last flop to its pin, and through the
# reset bypass.

# CORE PINS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[14:0] s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14:0] s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[14:0] s_axis_tready sym_data* sym_valid}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14:0] s_axis_tready sym_data* sym_valid}]

# CONTROL PINS
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[15] s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15] s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[15] s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15] s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

# RESET PINS
# The reset pins also clear the synchronizers' catch flops asynchronously. Their removal there is timed from
# the tester's edge, 2 ns into the cycle, because the functional bound of 100 ps from the pins to those flops
# leaves too little delay for a removal check against a pin that may change at the clock edge.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports rst_n]
set_input_delay {*}$outside -min 2000 [get_ports rst_n]
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 2000 [get_ports ctrl_rst_n]
set_input_delay {*}$outside -min 2000 [get_ports ctrl_rst_n]
