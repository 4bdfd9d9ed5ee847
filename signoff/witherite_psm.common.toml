# WHAT EVERY CONFIGURATION SHARES
# Each of the six configurations includes the locked limits, this file, the
# file of its layout revision and the file of its speed grade. The macros and
# their models follow the memory set, so they stand in the revision files.

# MODES
# The functional constraints take the period of clk, in ps, from each grade's [vars].
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
# The specification budgets the functional ports in func only. The clocks, resets and scan pins, and every
# port in shift, take the budgets that the constraints state.
[[timing.port]]
name = ["clk", "ctrl_clk", "rst_n", "ctrl_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*", "s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The tester changes the reset pins 2 ns into the cycle, as it does every pin.
[[timing.port]]
name = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
input_ns = [2.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 2

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset pin clears a two-flop catch chain asynchronously on each clock that it reaches, and two more flops on that clock resynchronize its assertion and its release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the reset pins reach the flops through a mux and are timed as inputs at 5 ns"

# The instance names u_axil and u_csr are those of the specification's top.
[[crossing]]
scheme = "synchroniser"
from = ["u_axil.req_toggle_q", "u_csr.resp_toggle_q"]
reason = "a request from the AXI4-Lite slave and its response cross as toggles, each through a two-flop bit synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_axil.req_tag_q", "u_axil.req_write_q", "u_axil.req_addr_q", "u_axil.req_wdata_q", "u_axil.req_wstrb_full_q",
        "u_csr.resp_tag_q", "u_csr.resp_error_q", "u_csr.resp_rdata_q"]
reason = "request and response fields are loaded before their toggle flips and held until the next one, and the other side takes them only on the synchronized toggle edge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the sixteen chains are stitched by location after global placement, so only the layout has them"

# POWER
[power]
# The workload is given by its plusargs, since the 1.25 GHz grade's run names
# carry the period too.
workload = "+test=workload"
mode = "func"
# The window is the run's steady full load, after the tables are loaded over
# the control port, so that the drop is judged at full-rate power.
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), as the interface note states, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word and the interface note has address bits 1:0 ignored"
