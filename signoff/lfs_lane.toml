include = "signoff/lfs_lane.limits.toml"
design = "designs/lfs_lane.json"

[files]
synth = "build/synth/lfs_lane/lfs_lane.v"
def = "build/lane/5_route.def"
gds = "build/lane/lfs_lane.gds"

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

# Scan is put in by the layout: every flop is swapped for its scan twin
# after the floorplan and the chains are stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no cell of the lane reads test_mode; the port is kept so that every lane has the top's test pins"

# The lane's own bench, which drives the slot protocol directly
[[extra_bench]]
top = "lfs_lane_tb"
files = ["tb/lane/lfs_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=plain +case=workload",
  "+test=loose +case=lengths +seed=1",
  "+test=loose +case=levels +seed=2",
  "+test=loose +case=borders +seed=3",
  "+test=loose +case=blocks +seed=4",
  "+test=loose +case=random +seed=5",
  "+test=loose +case=row +seed=6",
  "+test=pause +case=lengths +seed=7",
  "+test=pause +case=random +seed=8",
  "+test=chroma +case=workload +seed=9",
  "+test=source_read +case=borders +seed=10",
  "+test=reset +case=workload +seed=11"
]
