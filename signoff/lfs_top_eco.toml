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
sources.VDD = [["M9", 29.700, 21.700], ["M9", 29.700, 23.700], ["M9", 29.700, 25.700], ["M9", 29.700, 27.700], ["M9", 29.700, 29.700], ["M9", 29.700, 31.700], ["M9", 29.700, 33.700], ["M9", 29.700, 35.700], ["M9", 29.700, 37.700], ["M9", 29.700, 129.700], ["M9", 29.700, 131.700], ["M9", 29.700, 133.700], ["M9", 29.700, 135.700], ["M9", 29.700, 137.700], ["M9", 29.700, 139.700], ["M9", 29.700, 141.700], ["M9", 29.700, 143.700], ["M9", 29.700, 145.700], ["M9", 29.700, 237.700], ["M9", 29.700, 239.700], ["M9", 29.700, 241.700], ["M9", 29.700, 243.700], ["M9", 29.700, 245.700], ["M9", 29.700, 247.700], ["M9", 29.700, 249.700], ["M9", 29.700, 251.700], ["M9", 29.700, 253.700], ["M9", 83.700, 75.700], ["M9", 83.700, 77.700], ["M9", 83.700, 79.700], ["M9", 83.700, 81.700], ["M9", 83.700, 83.700], ["M9", 83.700, 85.700], ["M9", 83.700, 87.700], ["M9", 83.700, 89.700], ["M9", 83.700, 91.700], ["M9", 83.700, 183.700], ["M9", 83.700, 185.700], ["M9", 83.700, 187.700], ["M9", 83.700, 189.700], ["M9", 83.700, 191.700], ["M9", 83.700, 193.700], ["M9", 83.700, 195.700], ["M9", 83.700, 197.700], ["M9", 83.700, 199.700], ["M9", 83.700, 291.700], ["M9", 83.700, 293.700], ["M9", 83.700, 295.700], ["M9", 83.700, 297.700], ["M9", 83.700, 299.700], ["M9", 83.700, 301.700], ["M9", 83.700, 303.700], ["M9", 83.700, 305.700], ["M9", 83.700, 307.700], ["M9", 137.700, 21.700], ["M9", 137.700, 23.700], ["M9", 137.700, 25.700], ["M9", 137.700, 27.700], ["M9", 137.700, 29.700], ["M9", 137.700, 31.700], ["M9", 137.700, 33.700], ["M9", 137.700, 35.700], ["M9", 137.700, 37.700], ["M9", 137.700, 129.700], ["M9", 137.700, 131.700], ["M9", 137.700, 133.700], ["M9", 137.700, 135.700], ["M9", 137.700, 137.700], ["M9", 137.700, 139.700], ["M9", 137.700, 141.700], ["M9", 137.700, 143.700], ["M9", 137.700, 145.700], ["M9", 137.700, 237.700], ["M9", 137.700, 239.700], ["M9", 137.700, 241.700], ["M9", 137.700, 243.700], ["M9", 137.700, 245.700], ["M9", 137.700, 247.700], ["M9", 137.700, 249.700], ["M9", 137.700, 251.700], ["M9", 137.700, 253.700], ["M9", 191.700, 75.700], ["M9", 191.700, 77.700], ["M9", 191.700, 79.700], ["M9", 191.700, 81.700], ["M9", 191.700, 83.700], ["M9", 191.700, 85.700], ["M9", 191.700, 87.700], ["M9", 191.700, 89.700], ["M9", 191.700, 91.700], ["M9", 191.700, 183.700], ["M9", 191.700, 185.700], ["M9", 191.700, 187.700], ["M9", 191.700, 189.700], ["M9", 191.700, 191.700], ["M9", 191.700, 193.700], ["M9", 191.700, 195.700], ["M9", 191.700, 197.700], ["M9", 191.700, 199.700], ["M9", 191.700, 291.700], ["M9", 191.700, 293.700], ["M9", 191.700, 295.700], ["M9", 191.700, 297.700], ["M9", 191.700, 299.700], ["M9", 191.700, 301.700], ["M9", 191.700, 303.700], ["M9", 191.700, 305.700], ["M9", 191.700, 307.700], ["M9", 245.700, 21.700], ["M9", 245.700, 23.700], ["M9", 245.700, 25.700], ["M9", 245.700, 27.700], ["M9", 245.700, 29.700], ["M9", 245.700, 31.700], ["M9", 245.700, 33.700], ["M9", 245.700, 35.700], ["M9", 245.700, 37.700], ["M9", 245.700, 129.700], ["M9", 245.700, 131.700], ["M9", 245.700, 133.700], ["M9", 245.700, 135.700], ["M9", 245.700, 137.700], ["M9", 245.700, 139.700], ["M9", 245.700, 141.700], ["M9", 245.700, 143.700], ["M9", 245.700, 145.700], ["M9", 245.700, 237.700], ["M9", 245.700, 239.700], ["M9", 245.700, 241.700], ["M9", 245.700, 243.700], ["M9", 245.700, 245.700], ["M9", 245.700, 247.700], ["M9", 245.700, 249.700], ["M9", 245.700, 251.700], ["M9", 245.700, 253.700], ["M9", 299.700, 75.700], ["M9", 299.700, 77.700], ["M9", 299.700, 79.700], ["M9", 299.700, 81.700], ["M9", 299.700, 83.700], ["M9", 299.700, 85.700], ["M9", 299.700, 87.700], ["M9", 299.700, 89.700], ["M9", 299.700, 91.700], ["M9", 299.700, 183.700], ["M9", 299.700, 185.700], ["M9", 299.700, 187.700], ["M9", 299.700, 189.700], ["M9", 299.700, 191.700], ["M9", 299.700, 193.700], ["M9", 299.700, 195.700], ["M9", 299.700, 197.700], ["M9", 299.700, 199.700], ["M9", 299.700, 291.700], ["M9", 299.700, 293.700], ["M9", 299.700, 295.700], ["M9", 299.700, 297.700], ["M9", 299.700, 299.700], ["M9", 299.700, 301.700], ["M9", 299.700, 303.700], ["M9", 299.700, 305.700], ["M9", 299.700, 307.700], ["M9", 353.700, 21.700], ["M9", 353.700, 23.700], ["M9", 353.700, 25.700], ["M9", 353.700, 27.700], ["M9", 353.700, 29.700], ["M9", 353.700, 31.700], ["M9", 353.700, 33.700], ["M9", 353.700, 35.700], ["M9", 353.700, 37.700], ["M9", 353.700, 129.700], ["M9", 353.700, 131.700], ["M9", 353.700, 133.700], ["M9", 353.700, 135.700], ["M9", 353.700, 137.700], ["M9", 353.700, 139.700], ["M9", 353.700, 141.700], ["M9", 353.700, 143.700], ["M9", 353.700, 145.700], ["M9", 353.700, 237.700], ["M9", 353.700, 239.700], ["M9", 353.700, 241.700], ["M9", 353.700, 243.700], ["M9", 353.700, 245.700], ["M9", 353.700, 247.700], ["M9", 353.700, 249.700], ["M9", 353.700, 251.700], ["M9", 353.700, 253.700], ["M9", 407.700, 75.700], ["M9", 407.700, 77.700], ["M9", 407.700, 79.700], ["M9", 407.700, 81.700], ["M9", 407.700, 83.700], ["M9", 407.700, 85.700], ["M9", 407.700, 87.700], ["M9", 407.700, 89.700], ["M9", 407.700, 91.700], ["M9", 407.700, 183.700], ["M9", 407.700, 185.700], ["M9", 407.700, 187.700], ["M9", 407.700, 189.700], ["M9", 407.700, 191.700], ["M9", 407.700, 193.700], ["M9", 407.700, 195.700], ["M9", 407.700, 197.700], ["M9", 407.700, 199.700], ["M9", 407.700, 291.700], ["M9", 407.700, 293.700], ["M9", 407.700, 295.700], ["M9", 407.700, 297.700], ["M9", 407.700, 299.700], ["M9", 407.700, 301.700], ["M9", 407.700, 303.700], ["M9", 407.700, 305.700], ["M9", 407.700, 307.700], ["M9", 461.700, 21.700], ["M9", 461.700, 23.700], ["M9", 461.700, 25.700], ["M9", 461.700, 27.700], ["M9", 461.700, 29.700], ["M9", 461.700, 31.700], ["M9", 461.700, 33.700], ["M9", 461.700, 35.700], ["M9", 461.700, 37.700], ["M9", 461.700, 129.700], ["M9", 461.700, 131.700], ["M9", 461.700, 133.700], ["M9", 461.700, 135.700], ["M9", 461.700, 137.700], ["M9", 461.700, 139.700], ["M9", 461.700, 141.700], ["M9", 461.700, 143.700], ["M9", 461.700, 145.700], ["M9", 461.700, 237.700], ["M9", 461.700, 239.700], ["M9", 461.700, 241.700], ["M9", 461.700, 243.700], ["M9", 461.700, 245.700], ["M9", 461.700, 247.700], ["M9", 461.700, 249.700], ["M9", 461.700, 251.700], ["M9", 461.700, 253.700]]
sources.VSS = [["M9", 32.400, 75.700], ["M9", 32.400, 77.700], ["M9", 32.400, 79.700], ["M9", 32.400, 81.700], ["M9", 32.400, 83.700], ["M9", 32.400, 85.700], ["M9", 32.400, 87.700], ["M9", 32.400, 89.700], ["M9", 32.400, 91.700], ["M9", 32.400, 183.700], ["M9", 32.400, 185.700], ["M9", 32.400, 187.700], ["M9", 32.400, 189.700], ["M9", 32.400, 191.700], ["M9", 32.400, 193.700], ["M9", 32.400, 195.700], ["M9", 32.400, 197.700], ["M9", 32.400, 199.700], ["M9", 32.400, 291.700], ["M9", 32.400, 293.700], ["M9", 32.400, 295.700], ["M9", 32.400, 297.700], ["M9", 32.400, 299.700], ["M9", 32.400, 301.700], ["M9", 32.400, 303.700], ["M9", 32.400, 305.700], ["M9", 32.400, 307.700], ["M9", 86.400, 21.700], ["M9", 86.400, 23.700], ["M9", 86.400, 25.700], ["M9", 86.400, 27.700], ["M9", 86.400, 29.700], ["M9", 86.400, 31.700], ["M9", 86.400, 33.700], ["M9", 86.400, 35.700], ["M9", 86.400, 37.700], ["M9", 86.400, 129.700], ["M9", 86.400, 131.700], ["M9", 86.400, 133.700], ["M9", 86.400, 135.700], ["M9", 86.400, 137.700], ["M9", 86.400, 139.700], ["M9", 86.400, 141.700], ["M9", 86.400, 143.700], ["M9", 86.400, 145.700], ["M9", 86.400, 237.700], ["M9", 86.400, 239.700], ["M9", 86.400, 241.700], ["M9", 86.400, 243.700], ["M9", 86.400, 245.700], ["M9", 86.400, 247.700], ["M9", 86.400, 249.700], ["M9", 86.400, 251.700], ["M9", 86.400, 253.700], ["M9", 140.400, 75.700], ["M9", 140.400, 77.700], ["M9", 140.400, 79.700], ["M9", 140.400, 81.700], ["M9", 140.400, 83.700], ["M9", 140.400, 85.700], ["M9", 140.400, 87.700], ["M9", 140.400, 89.700], ["M9", 140.400, 91.700], ["M9", 140.400, 183.700], ["M9", 140.400, 185.700], ["M9", 140.400, 187.700], ["M9", 140.400, 189.700], ["M9", 140.400, 191.700], ["M9", 140.400, 193.700], ["M9", 140.400, 195.700], ["M9", 140.400, 197.700], ["M9", 140.400, 199.700], ["M9", 140.400, 291.700], ["M9", 140.400, 293.700], ["M9", 140.400, 295.700], ["M9", 140.400, 297.700], ["M9", 140.400, 299.700], ["M9", 140.400, 301.700], ["M9", 140.400, 303.700], ["M9", 140.400, 305.700], ["M9", 140.400, 307.700], ["M9", 194.400, 21.700], ["M9", 194.400, 23.700], ["M9", 194.400, 25.700], ["M9", 194.400, 27.700], ["M9", 194.400, 29.700], ["M9", 194.400, 31.700], ["M9", 194.400, 33.700], ["M9", 194.400, 35.700], ["M9", 194.400, 37.700], ["M9", 194.400, 129.700], ["M9", 194.400, 131.700], ["M9", 194.400, 133.700], ["M9", 194.400, 135.700], ["M9", 194.400, 137.700], ["M9", 194.400, 139.700], ["M9", 194.400, 141.700], ["M9", 194.400, 143.700], ["M9", 194.400, 145.700], ["M9", 194.400, 237.700], ["M9", 194.400, 239.700], ["M9", 194.400, 241.700], ["M9", 194.400, 243.700], ["M9", 194.400, 245.700], ["M9", 194.400, 247.700], ["M9", 194.400, 249.700], ["M9", 194.400, 251.700], ["M9", 194.400, 253.700], ["M9", 248.400, 75.700], ["M9", 248.400, 77.700], ["M9", 248.400, 79.700], ["M9", 248.400, 81.700], ["M9", 248.400, 83.700], ["M9", 248.400, 85.700], ["M9", 248.400, 87.700], ["M9", 248.400, 89.700], ["M9", 248.400, 91.700], ["M9", 248.400, 183.700], ["M9", 248.400, 185.700], ["M9", 248.400, 187.700], ["M9", 248.400, 189.700], ["M9", 248.400, 191.700], ["M9", 248.400, 193.700], ["M9", 248.400, 195.700], ["M9", 248.400, 197.700], ["M9", 248.400, 199.700], ["M9", 248.400, 291.700], ["M9", 248.400, 293.700], ["M9", 248.400, 295.700], ["M9", 248.400, 297.700], ["M9", 248.400, 299.700], ["M9", 248.400, 301.700], ["M9", 248.400, 303.700], ["M9", 248.400, 305.700], ["M9", 248.400, 307.700], ["M9", 302.400, 21.700], ["M9", 302.400, 23.700], ["M9", 302.400, 25.700], ["M9", 302.400, 27.700], ["M9", 302.400, 29.700], ["M9", 302.400, 31.700], ["M9", 302.400, 33.700], ["M9", 302.400, 35.700], ["M9", 302.400, 37.700], ["M9", 302.400, 129.700], ["M9", 302.400, 131.700], ["M9", 302.400, 133.700], ["M9", 302.400, 135.700], ["M9", 302.400, 137.700], ["M9", 302.400, 139.700], ["M9", 302.400, 141.700], ["M9", 302.400, 143.700], ["M9", 302.400, 145.700], ["M9", 302.400, 237.700], ["M9", 302.400, 239.700], ["M9", 302.400, 241.700], ["M9", 302.400, 243.700], ["M9", 302.400, 245.700], ["M9", 302.400, 247.700], ["M9", 302.400, 249.700], ["M9", 302.400, 251.700], ["M9", 302.400, 253.700], ["M9", 356.400, 75.700], ["M9", 356.400, 77.700], ["M9", 356.400, 79.700], ["M9", 356.400, 81.700], ["M9", 356.400, 83.700], ["M9", 356.400, 85.700], ["M9", 356.400, 87.700], ["M9", 356.400, 89.700], ["M9", 356.400, 91.700], ["M9", 356.400, 183.700], ["M9", 356.400, 185.700], ["M9", 356.400, 187.700], ["M9", 356.400, 189.700], ["M9", 356.400, 191.700], ["M9", 356.400, 193.700], ["M9", 356.400, 195.700], ["M9", 356.400, 197.700], ["M9", 356.400, 199.700], ["M9", 356.400, 291.700], ["M9", 356.400, 293.700], ["M9", 356.400, 295.700], ["M9", 356.400, 297.700], ["M9", 356.400, 299.700], ["M9", 356.400, 301.700], ["M9", 356.400, 303.700], ["M9", 356.400, 305.700], ["M9", 356.400, 307.700], ["M9", 410.400, 21.700], ["M9", 410.400, 23.700], ["M9", 410.400, 25.700], ["M9", 410.400, 27.700], ["M9", 410.400, 29.700], ["M9", 410.400, 31.700], ["M9", 410.400, 33.700], ["M9", 410.400, 35.700], ["M9", 410.400, 37.700], ["M9", 410.400, 129.700], ["M9", 410.400, 131.700], ["M9", 410.400, 133.700], ["M9", 410.400, 135.700], ["M9", 410.400, 137.700], ["M9", 410.400, 139.700], ["M9", 410.400, 141.700], ["M9", 410.400, 143.700], ["M9", 410.400, 145.700], ["M9", 410.400, 237.700], ["M9", 410.400, 239.700], ["M9", 410.400, 241.700], ["M9", 410.400, 243.700], ["M9", 410.400, 245.700], ["M9", 410.400, 247.700], ["M9", 410.400, 249.700], ["M9", 410.400, 251.700], ["M9", 410.400, 253.700], ["M9", 464.400, 75.700], ["M9", 464.400, 77.700], ["M9", 464.400, 79.700], ["M9", 464.400, 81.700], ["M9", 464.400, 83.700], ["M9", 464.400, 85.700], ["M9", 464.400, 87.700], ["M9", 464.400, 89.700], ["M9", 464.400, 91.700], ["M9", 464.400, 183.700], ["M9", 464.400, 185.700], ["M9", 464.400, 187.700], ["M9", 464.400, 189.700], ["M9", 464.400, 191.700], ["M9", 464.400, 193.700], ["M9", 464.400, 195.700], ["M9", 464.400, 197.700], ["M9", 464.400, 199.700], ["M9", 464.400, 291.700], ["M9", 464.400, 293.700], ["M9", 464.400, 295.700], ["M9", 464.400, 297.700], ["M9", 464.400, 299.700], ["M9", 464.400, 301.700], ["M9", 464.400, 303.700], ["M9", 464.400, 305.700], ["M9", 464.400, 307.700]]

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
from = ["u_apb.busy", "u_apb.ctrl", "u_apb.done_gray", "u_apb.held", "u_apb.loaded_gray", "u_apb.mi_first_flag", "u_apb.rs_first_flag", "u_apb.tag_flag"]
reason = "level flags, the CTRL bits and Gray-coded counters, each bit through its own two-flop synchronizer"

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
