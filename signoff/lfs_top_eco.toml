include = "signoff/lfs_top.limits.toml"
design = "design.json"
patience = 3

# The top after the kit-update ECO, on the ECO lane's views and timed with
# the updated kit's extraction rules. As for the lane, the updated
# technology LEF is not named as platform.lef, since it states no resistance.
[files]
synth = "build/synth/lfs_top/lfs_top.v"
def = "build/eco/top/lfs_top.def"
gds = "build/eco/top/lfs_top.gds"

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
# the ports, the logic and the clock tree. The start is the netlist of the
# frozen routed top, written by the ECO from its copy of the database before
# any change, because a DEF that the ECO leaves as it was is refused as a
# start.
[frozen]
start = "build/eco/top/frozen.v"
keep = ["ports", "logic", "clock_tree"]
reason = "kit-update ECO of the frozen routed top: cell swaps and timing repair only"

[power]
sources.VDD = [["M9", 37.800, 27.100], ["M9", 37.800, 29.100], ["M9", 37.800, 31.100], ["M9", 37.800, 33.100], ["M9", 37.800, 35.100], ["M9", 37.800, 37.100], ["M9", 37.800, 39.100], ["M9", 37.800, 41.100], ["M9", 37.800, 43.100], ["M9", 37.800, 135.100], ["M9", 37.800, 137.100], ["M9", 37.800, 139.100], ["M9", 37.800, 141.100], ["M9", 37.800, 143.100], ["M9", 37.800, 145.100], ["M9", 37.800, 147.100], ["M9", 37.800, 149.100], ["M9", 37.800, 151.100], ["M9", 37.800, 243.100], ["M9", 37.800, 245.100], ["M9", 37.800, 247.100], ["M9", 37.800, 249.100], ["M9", 37.800, 251.100], ["M9", 37.800, 253.100], ["M9", 37.800, 255.100], ["M9", 37.800, 257.100], ["M9", 37.800, 259.100], ["M9", 91.800, 81.100], ["M9", 91.800, 83.100], ["M9", 91.800, 85.100], ["M9", 91.800, 87.100], ["M9", 91.800, 89.100], ["M9", 91.800, 91.100], ["M9", 91.800, 93.100], ["M9", 91.800, 95.100], ["M9", 91.800, 97.100], ["M9", 91.800, 189.100], ["M9", 91.800, 191.100], ["M9", 91.800, 193.100], ["M9", 91.800, 195.100], ["M9", 91.800, 197.100], ["M9", 91.800, 199.100], ["M9", 91.800, 201.100], ["M9", 91.800, 203.100], ["M9", 91.800, 205.100], ["M9", 91.800, 297.100], ["M9", 91.800, 299.100], ["M9", 91.800, 301.100], ["M9", 91.800, 303.100], ["M9", 91.800, 305.100], ["M9", 91.800, 307.100], ["M9", 91.800, 309.100], ["M9", 91.800, 311.100], ["M9", 91.800, 313.100], ["M9", 145.800, 27.100], ["M9", 145.800, 29.100], ["M9", 145.800, 31.100], ["M9", 145.800, 33.100], ["M9", 145.800, 35.100], ["M9", 145.800, 37.100], ["M9", 145.800, 39.100], ["M9", 145.800, 41.100], ["M9", 145.800, 43.100], ["M9", 145.800, 135.100], ["M9", 145.800, 137.100], ["M9", 145.800, 139.100], ["M9", 145.800, 141.100], ["M9", 145.800, 143.100], ["M9", 145.800, 145.100], ["M9", 145.800, 147.100], ["M9", 145.800, 149.100], ["M9", 145.800, 151.100], ["M9", 145.800, 243.100], ["M9", 145.800, 245.100], ["M9", 145.800, 247.100], ["M9", 145.800, 249.100], ["M9", 145.800, 251.100], ["M9", 145.800, 253.100], ["M9", 145.800, 255.100], ["M9", 145.800, 257.100], ["M9", 145.800, 259.100], ["M9", 199.800, 81.100], ["M9", 199.800, 83.100], ["M9", 199.800, 85.100], ["M9", 199.800, 87.100], ["M9", 199.800, 89.100], ["M9", 199.800, 91.100], ["M9", 199.800, 93.100], ["M9", 199.800, 95.100], ["M9", 199.800, 97.100], ["M9", 199.800, 189.100], ["M9", 199.800, 191.100], ["M9", 199.800, 193.100], ["M9", 199.800, 195.100], ["M9", 199.800, 197.100], ["M9", 199.800, 199.100], ["M9", 199.800, 201.100], ["M9", 199.800, 203.100], ["M9", 199.800, 205.100], ["M9", 199.800, 297.100], ["M9", 199.800, 299.100], ["M9", 199.800, 301.100], ["M9", 199.800, 303.100], ["M9", 199.800, 305.100], ["M9", 199.800, 307.100], ["M9", 199.800, 309.100], ["M9", 199.800, 311.100], ["M9", 199.800, 313.100], ["M9", 253.800, 27.100], ["M9", 253.800, 29.100], ["M9", 253.800, 31.100], ["M9", 253.800, 33.100], ["M9", 253.800, 35.100], ["M9", 253.800, 37.100], ["M9", 253.800, 39.100], ["M9", 253.800, 41.100], ["M9", 253.800, 43.100], ["M9", 253.800, 135.100], ["M9", 253.800, 137.100], ["M9", 253.800, 139.100], ["M9", 253.800, 141.100], ["M9", 253.800, 143.100], ["M9", 253.800, 145.100], ["M9", 253.800, 147.100], ["M9", 253.800, 149.100], ["M9", 253.800, 151.100], ["M9", 253.800, 243.100], ["M9", 253.800, 245.100], ["M9", 253.800, 247.100], ["M9", 253.800, 249.100], ["M9", 253.800, 251.100], ["M9", 253.800, 253.100], ["M9", 253.800, 255.100], ["M9", 253.800, 257.100], ["M9", 253.800, 259.100], ["M9", 307.800, 81.100], ["M9", 307.800, 83.100], ["M9", 307.800, 85.100], ["M9", 307.800, 87.100], ["M9", 307.800, 89.100], ["M9", 307.800, 91.100], ["M9", 307.800, 93.100], ["M9", 307.800, 95.100], ["M9", 307.800, 97.100], ["M9", 307.800, 189.100], ["M9", 307.800, 191.100], ["M9", 307.800, 193.100], ["M9", 307.800, 195.100], ["M9", 307.800, 197.100], ["M9", 307.800, 199.100], ["M9", 307.800, 201.100], ["M9", 307.800, 203.100], ["M9", 307.800, 205.100], ["M9", 307.800, 297.100], ["M9", 307.800, 299.100], ["M9", 307.800, 301.100], ["M9", 307.800, 303.100], ["M9", 307.800, 305.100], ["M9", 307.800, 307.100], ["M9", 307.800, 309.100], ["M9", 307.800, 311.100], ["M9", 307.800, 313.100], ["M9", 361.800, 27.100], ["M9", 361.800, 29.100], ["M9", 361.800, 31.100], ["M9", 361.800, 33.100], ["M9", 361.800, 35.100], ["M9", 361.800, 37.100], ["M9", 361.800, 39.100], ["M9", 361.800, 41.100], ["M9", 361.800, 43.100], ["M9", 361.800, 135.100], ["M9", 361.800, 137.100], ["M9", 361.800, 139.100], ["M9", 361.800, 141.100], ["M9", 361.800, 143.100], ["M9", 361.800, 145.100], ["M9", 361.800, 147.100], ["M9", 361.800, 149.100], ["M9", 361.800, 151.100], ["M9", 361.800, 243.100], ["M9", 361.800, 245.100], ["M9", 361.800, 247.100], ["M9", 361.800, 249.100], ["M9", 361.800, 251.100], ["M9", 361.800, 253.100], ["M9", 361.800, 255.100], ["M9", 361.800, 257.100], ["M9", 361.800, 259.100], ["M9", 415.800, 81.100], ["M9", 415.800, 83.100], ["M9", 415.800, 85.100], ["M9", 415.800, 87.100], ["M9", 415.800, 89.100], ["M9", 415.800, 91.100], ["M9", 415.800, 93.100], ["M9", 415.800, 95.100], ["M9", 415.800, 97.100], ["M9", 415.800, 189.100], ["M9", 415.800, 191.100], ["M9", 415.800, 193.100], ["M9", 415.800, 195.100], ["M9", 415.800, 197.100], ["M9", 415.800, 199.100], ["M9", 415.800, 201.100], ["M9", 415.800, 203.100], ["M9", 415.800, 205.100], ["M9", 415.800, 297.100], ["M9", 415.800, 299.100], ["M9", 415.800, 301.100], ["M9", 415.800, 303.100], ["M9", 415.800, 305.100], ["M9", 415.800, 307.100], ["M9", 415.800, 309.100], ["M9", 415.800, 311.100], ["M9", 415.800, 313.100], ["M9", 469.800, 27.100], ["M9", 469.800, 29.100], ["M9", 469.800, 31.100], ["M9", 469.800, 33.100], ["M9", 469.800, 35.100], ["M9", 469.800, 37.100], ["M9", 469.800, 39.100], ["M9", 469.800, 41.100], ["M9", 469.800, 43.100], ["M9", 469.800, 135.100], ["M9", 469.800, 137.100], ["M9", 469.800, 139.100], ["M9", 469.800, 141.100], ["M9", 469.800, 143.100], ["M9", 469.800, 145.100], ["M9", 469.800, 147.100], ["M9", 469.800, 149.100], ["M9", 469.800, 151.100], ["M9", 469.800, 243.100], ["M9", 469.800, 245.100], ["M9", 469.800, 247.100], ["M9", 469.800, 249.100], ["M9", 469.800, 251.100], ["M9", 469.800, 253.100], ["M9", 469.800, 255.100], ["M9", 469.800, 257.100], ["M9", 469.800, 259.100]]
sources.VSS = [["M9", 40.500, 81.100], ["M9", 40.500, 83.100], ["M9", 40.500, 85.100], ["M9", 40.500, 87.100], ["M9", 40.500, 89.100], ["M9", 40.500, 91.100], ["M9", 40.500, 93.100], ["M9", 40.500, 95.100], ["M9", 40.500, 97.100], ["M9", 40.500, 189.100], ["M9", 40.500, 191.100], ["M9", 40.500, 193.100], ["M9", 40.500, 195.100], ["M9", 40.500, 197.100], ["M9", 40.500, 199.100], ["M9", 40.500, 201.100], ["M9", 40.500, 203.100], ["M9", 40.500, 205.100], ["M9", 40.500, 297.100], ["M9", 40.500, 299.100], ["M9", 40.500, 301.100], ["M9", 40.500, 303.100], ["M9", 40.500, 305.100], ["M9", 40.500, 307.100], ["M9", 40.500, 309.100], ["M9", 40.500, 311.100], ["M9", 40.500, 313.100], ["M9", 94.500, 27.100], ["M9", 94.500, 29.100], ["M9", 94.500, 31.100], ["M9", 94.500, 33.100], ["M9", 94.500, 35.100], ["M9", 94.500, 37.100], ["M9", 94.500, 39.100], ["M9", 94.500, 41.100], ["M9", 94.500, 43.100], ["M9", 94.500, 135.100], ["M9", 94.500, 137.100], ["M9", 94.500, 139.100], ["M9", 94.500, 141.100], ["M9", 94.500, 143.100], ["M9", 94.500, 145.100], ["M9", 94.500, 147.100], ["M9", 94.500, 149.100], ["M9", 94.500, 151.100], ["M9", 94.500, 243.100], ["M9", 94.500, 245.100], ["M9", 94.500, 247.100], ["M9", 94.500, 249.100], ["M9", 94.500, 251.100], ["M9", 94.500, 253.100], ["M9", 94.500, 255.100], ["M9", 94.500, 257.100], ["M9", 94.500, 259.100], ["M9", 148.500, 81.100], ["M9", 148.500, 83.100], ["M9", 148.500, 85.100], ["M9", 148.500, 87.100], ["M9", 148.500, 89.100], ["M9", 148.500, 91.100], ["M9", 148.500, 93.100], ["M9", 148.500, 95.100], ["M9", 148.500, 97.100], ["M9", 148.500, 189.100], ["M9", 148.500, 191.100], ["M9", 148.500, 193.100], ["M9", 148.500, 195.100], ["M9", 148.500, 197.100], ["M9", 148.500, 199.100], ["M9", 148.500, 201.100], ["M9", 148.500, 203.100], ["M9", 148.500, 205.100], ["M9", 148.500, 297.100], ["M9", 148.500, 299.100], ["M9", 148.500, 301.100], ["M9", 148.500, 303.100], ["M9", 148.500, 305.100], ["M9", 148.500, 307.100], ["M9", 148.500, 309.100], ["M9", 148.500, 311.100], ["M9", 148.500, 313.100], ["M9", 202.500, 27.100], ["M9", 202.500, 29.100], ["M9", 202.500, 31.100], ["M9", 202.500, 33.100], ["M9", 202.500, 35.100], ["M9", 202.500, 37.100], ["M9", 202.500, 39.100], ["M9", 202.500, 41.100], ["M9", 202.500, 43.100], ["M9", 202.500, 135.100], ["M9", 202.500, 137.100], ["M9", 202.500, 139.100], ["M9", 202.500, 141.100], ["M9", 202.500, 143.100], ["M9", 202.500, 145.100], ["M9", 202.500, 147.100], ["M9", 202.500, 149.100], ["M9", 202.500, 151.100], ["M9", 202.500, 243.100], ["M9", 202.500, 245.100], ["M9", 202.500, 247.100], ["M9", 202.500, 249.100], ["M9", 202.500, 251.100], ["M9", 202.500, 253.100], ["M9", 202.500, 255.100], ["M9", 202.500, 257.100], ["M9", 202.500, 259.100], ["M9", 256.500, 81.100], ["M9", 256.500, 83.100], ["M9", 256.500, 85.100], ["M9", 256.500, 87.100], ["M9", 256.500, 89.100], ["M9", 256.500, 91.100], ["M9", 256.500, 93.100], ["M9", 256.500, 95.100], ["M9", 256.500, 97.100], ["M9", 256.500, 189.100], ["M9", 256.500, 191.100], ["M9", 256.500, 193.100], ["M9", 256.500, 195.100], ["M9", 256.500, 197.100], ["M9", 256.500, 199.100], ["M9", 256.500, 201.100], ["M9", 256.500, 203.100], ["M9", 256.500, 205.100], ["M9", 256.500, 297.100], ["M9", 256.500, 299.100], ["M9", 256.500, 301.100], ["M9", 256.500, 303.100], ["M9", 256.500, 305.100], ["M9", 256.500, 307.100], ["M9", 256.500, 309.100], ["M9", 256.500, 311.100], ["M9", 256.500, 313.100], ["M9", 310.500, 27.100], ["M9", 310.500, 29.100], ["M9", 310.500, 31.100], ["M9", 310.500, 33.100], ["M9", 310.500, 35.100], ["M9", 310.500, 37.100], ["M9", 310.500, 39.100], ["M9", 310.500, 41.100], ["M9", 310.500, 43.100], ["M9", 310.500, 135.100], ["M9", 310.500, 137.100], ["M9", 310.500, 139.100], ["M9", 310.500, 141.100], ["M9", 310.500, 143.100], ["M9", 310.500, 145.100], ["M9", 310.500, 147.100], ["M9", 310.500, 149.100], ["M9", 310.500, 151.100], ["M9", 310.500, 243.100], ["M9", 310.500, 245.100], ["M9", 310.500, 247.100], ["M9", 310.500, 249.100], ["M9", 310.500, 251.100], ["M9", 310.500, 253.100], ["M9", 310.500, 255.100], ["M9", 310.500, 257.100], ["M9", 310.500, 259.100], ["M9", 364.500, 81.100], ["M9", 364.500, 83.100], ["M9", 364.500, 85.100], ["M9", 364.500, 87.100], ["M9", 364.500, 89.100], ["M9", 364.500, 91.100], ["M9", 364.500, 93.100], ["M9", 364.500, 95.100], ["M9", 364.500, 97.100], ["M9", 364.500, 189.100], ["M9", 364.500, 191.100], ["M9", 364.500, 193.100], ["M9", 364.500, 195.100], ["M9", 364.500, 197.100], ["M9", 364.500, 199.100], ["M9", 364.500, 201.100], ["M9", 364.500, 203.100], ["M9", 364.500, 205.100], ["M9", 364.500, 297.100], ["M9", 364.500, 299.100], ["M9", 364.500, 301.100], ["M9", 364.500, 303.100], ["M9", 364.500, 305.100], ["M9", 364.500, 307.100], ["M9", 364.500, 309.100], ["M9", 364.500, 311.100], ["M9", 364.500, 313.100], ["M9", 418.500, 27.100], ["M9", 418.500, 29.100], ["M9", 418.500, 31.100], ["M9", 418.500, 33.100], ["M9", 418.500, 35.100], ["M9", 418.500, 37.100], ["M9", 418.500, 39.100], ["M9", 418.500, 41.100], ["M9", 418.500, 43.100], ["M9", 418.500, 135.100], ["M9", 418.500, 137.100], ["M9", 418.500, 139.100], ["M9", 418.500, 141.100], ["M9", 418.500, 143.100], ["M9", 418.500, 145.100], ["M9", 418.500, 147.100], ["M9", 418.500, 149.100], ["M9", 418.500, 151.100], ["M9", 418.500, 243.100], ["M9", 418.500, 245.100], ["M9", 418.500, 247.100], ["M9", 418.500, 249.100], ["M9", 418.500, 251.100], ["M9", 418.500, 253.100], ["M9", 418.500, 255.100], ["M9", 418.500, 257.100], ["M9", 418.500, 259.100], ["M9", 472.500, 81.100], ["M9", 472.500, 83.100], ["M9", 472.500, 85.100], ["M9", 472.500, 87.100], ["M9", 472.500, 89.100], ["M9", 472.500, 91.100], ["M9", 472.500, 93.100], ["M9", 472.500, 95.100], ["M9", 472.500, 97.100], ["M9", 472.500, 189.100], ["M9", 472.500, 191.100], ["M9", 472.500, 193.100], ["M9", 472.500, 195.100], ["M9", 472.500, 197.100], ["M9", 472.500, 199.100], ["M9", 472.500, 201.100], ["M9", 472.500, 203.100], ["M9", 472.500, 205.100], ["M9", 472.500, 297.100], ["M9", 472.500, 299.100], ["M9", 472.500, 301.100], ["M9", 472.500, 303.100], ["M9", 472.500, 305.100], ["M9", 472.500, 307.100], ["M9", 472.500, 309.100], ["M9", 472.500, 311.100], ["M9", 472.500, 313.100]]

[[mode]]
name = "func"
sdc = ["constraints/lfs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfs_top.sdc"]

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
lef = "build/eco/top/lfs_lane.lef"
lib = { slow = "build/eco/lane/lfs_lane_SS.lib", typical = "build/eco/lane/lfs_lane_TT.lib", fast = "build/eco/lane/lfs_lane_FF.lib" }
gds = "build/eco/lane/lfs_lane.gds"
report = "build/eco/signoff_lane/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is put in by the layout: every flop is swapped for its scan twin after the
# floorplan, and the top's two chains are stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the top's chains are added by the layout flow, after synthesis"

# The APB registers take only the two CTRL bits of a write, so the upper write data bits
# are not read.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only apb_pwdata[1:0] are register bits; the APB port keeps its full width"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.busy", "u_apb.ctrl", "u_apb.done_gray", "u_apb.held", "u_apb.loaded_gray", "u_apb.mi_first_flag", "u_apb.rs_first_flag", "u_apb.tag_flag", "u_apb.zeroing"]
reason = "level flags, the CTRL bits, and the Gray-coded counters with the flag that reads them as 0 while a core reset clears them, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset's synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "the APB reset's synchronizer"
