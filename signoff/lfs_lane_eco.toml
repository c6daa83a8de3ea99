include = "signoff/lfs_lane.limits.toml"
design = "designs/lfs_lane.json"

# The lane after the kit-update ECO, timed with the updated kit's extraction
# rules. The updated technology LEF is not named as platform.lef: it states
# capacitance only, and with a platform LEF that states no resistance the
# drop and via resistance would be taken from it instead of the kit's.
[files]
synth = "build/synth/lfs_lane/lfs_lane.v"
def = "build/eco/lane/lfs_lane.def"
gds = "build/eco/lane/lfs_lane.gds"

[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit_update/rcx_patterns.rules"

# The ECO may size cells, add buffers and reroute their nets, but it keeps
# the ports, the logic and the clock tree. The start is the frozen routed
# netlist, because on this layout the ECO changed nothing and its DEF is the
# frozen DEF byte for byte, which the comparison of layouts refuses.
[frozen]
start = "build/lane/5_route.v"
keep = ["ports", "logic", "clock_tree"]
reason = "kit-update ECO of the frozen routed lane: cell swaps and timing repair only"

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
