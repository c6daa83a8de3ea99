# Limits of the lane partition, from the specification
kind = "block"
kit = "asap7"
# cells: a ceiling on synthesis at twice the specification's estimate of
# 26,000 cells a lane, because synthesis settings alone move the count by half
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_sb_cycles"
max = 3000

# Outline at the specification's 53% utilization (cells, taps and macros of
# the routed lane, about 12,560 um2), within one point either way
[[goal]]
figure = "die_area_um2"
min = 23250
max = 24200
