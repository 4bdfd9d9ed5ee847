kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_128x64 = 2.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 2

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[goal]]
figure = "bench_frame_latency_cycles"
max = 24

[[goal]]
figure = "bench_lanes"
min = 16
max = 32

[[goal]]
figure = "throughput_ratio"
value = "bench_throughput_gdps / (1.125 * bench_lanes)"
min = 0.995

[[goal]]
figure = "die_area_um2"
max = 12996
