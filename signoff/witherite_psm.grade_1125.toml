# 1.125 GHZ GRADE
[vars]
clk_period_ps = "888.889"

# GOALS
# Release 1.1 takes the full-load power of the standard cells at least 10%
# below release 1.0's 12.38 mW by this power check (run r07).
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.14
