# 1.25 GHZ GRADE
[vars]
clk_period_ps = "800"

# GOALS
# The locked limits bound the periods from above only, so this grade's own
# periods and throughput are goals here.
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "period_ctrl_clk_ns"
max = 1.6

[[goal]]
figure = "throughput_ratio_1250"
value = "bench_throughput_gdps / (1.25 * bench_lanes)"
min = 0.995

# Release 1.1's energy per symbol dimension at the higher rate: 11.14 mW x
# 1.25 / 1.125 = 12.38 mW.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.38
