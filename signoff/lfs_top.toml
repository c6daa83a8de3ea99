include = "signoff/lfs_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lfs_top/lfs_top.v"
def = "build/top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/lfs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfs_top.sdc"]

# Budgets that the specification adds to the locked ones: the test ports in
# both modes (the APB domain's chain, number 13, takes the APB budget), and
# the functional ports in shift mode at their functional figures.
[[timing.port]]
name = "scan_in[13]"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[13]"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "rs_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "lfs_lane"
lef = "build/lane/lfs_lane.lef"
lib = { slow = "build/lane/lfs_lane_SS.lib", typical = "build/lane/lfs_lane_TT.lib", fast = "build/lane/lfs_lane_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
