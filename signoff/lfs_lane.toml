include = "signoff/lfs_lane.limits.toml"
design = "designs/lfs_lane.json"

[files]
synth = "build/synth/lfs_lane/lfs_lane.v"
def = "build/lane/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/lfs_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfs_lane.sdc"]

# Port budgets of the lane, derived from the top's timing in the lane's
# constraints: inputs arrive by 550 ps, outputs leave within 300 ps.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The top's macro, which the lane's bench needs as the rest of the design
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
