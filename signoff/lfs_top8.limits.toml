# Limits of the eight-lane top, from the specification
kind = "block"
kit = "asap7"
# cells: a ceiling on synthesis at twice the specification's estimate of
# about 19,000 cells at the eight-lane top (the six-lane top with winner
# selection, levels and broadcast for two more lanes), because synthesis
# settings alone move the count by half
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.0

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

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_sb_interval_cycles"
max = 4080

# Outline: a 3:2 rectangle around two rows of four lanes, channels of at
# most 12 um, and a spine of about 155 um (682.9 x 455.2 um)
[[goal]]
figure = "die_area_um2"
max = 315000
