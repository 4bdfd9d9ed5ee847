include = "signoff/witherite_psm.limits.toml"
name = "witherite_psm-eco"
design = "eco/design.json"

[files]
synth = "build/eco/flow/synth/witherite_psm.v"
def = "build/eco/flow/final/witherite_psm.def"
gds = "build/eco/flow/final/witherite_psm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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
name = ["scan_in*", "scan_out*", "rst_n", "ctrl_rst_n", "s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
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
workload = "test=workload"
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

# GOALS
# Release 1.1 takes the full-load power of the standard cells at least 10%
# below release 1.0's 12.38 mW by this power check (run r07).
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.14

# FROZEN
# Release 1.4 is a metal-only change on release 1.3's routed block, which make
# rebuilds from the frozen design in build/flow. Every cell keeps its master
# and place, fill included, and no shape changes from V5 up.
[frozen]
start = "build/flow/final/witherite_psm.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the change uses spare cells placed in release 1.3 and is confined to M1 to M5 and V1 to V4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 25 nets that the design description in eco/ lists.
[[goal]]
figure = "nets_rerouted"
max = 25
