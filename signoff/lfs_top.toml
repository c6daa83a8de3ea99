include = "signoff/lfs_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lfs_top/lfs_top.v"
def = "build/top/route.def"
gds = "build/top/lfs_top.gds"

[power]
sources.VDD = [["M9", 29.050, 21.700], ["M9", 29.050, 23.700], ["M9", 29.050, 25.700], ["M9", 29.050, 27.700], ["M9", 29.050, 29.700], ["M9", 29.050, 31.700], ["M9", 29.050, 33.700], ["M9", 29.050, 35.700], ["M9", 29.050, 37.700], ["M9", 29.050, 129.700], ["M9", 29.050, 131.700], ["M9", 29.050, 133.700], ["M9", 29.050, 135.700], ["M9", 29.050, 137.700], ["M9", 29.050, 139.700], ["M9", 29.050, 141.700], ["M9", 29.050, 143.700], ["M9", 29.050, 145.700], ["M9", 29.050, 237.700], ["M9", 29.050, 239.700], ["M9", 29.050, 241.700], ["M9", 29.050, 243.700], ["M9", 29.050, 245.700], ["M9", 29.050, 247.700], ["M9", 29.050, 249.700], ["M9", 29.050, 251.700], ["M9", 29.050, 253.700], ["M9", 83.050, 75.700], ["M9", 83.050, 77.700], ["M9", 83.050, 79.700], ["M9", 83.050, 81.700], ["M9", 83.050, 83.700], ["M9", 83.050, 85.700], ["M9", 83.050, 87.700], ["M9", 83.050, 89.700], ["M9", 83.050, 91.700], ["M9", 83.050, 183.700], ["M9", 83.050, 185.700], ["M9", 83.050, 187.700], ["M9", 83.050, 189.700], ["M9", 83.050, 191.700], ["M9", 83.050, 193.700], ["M9", 83.050, 195.700], ["M9", 83.050, 197.700], ["M9", 83.050, 199.700], ["M9", 83.050, 291.700], ["M9", 83.050, 293.700], ["M9", 83.050, 295.700], ["M9", 83.050, 297.700], ["M9", 83.050, 299.700], ["M9", 83.050, 301.700], ["M9", 83.050, 303.700], ["M9", 83.050, 305.700], ["M9", 83.050, 307.700], ["M9", 137.050, 21.700], ["M9", 137.050, 23.700], ["M9", 137.050, 25.700], ["M9", 137.050, 27.700], ["M9", 137.050, 29.700], ["M9", 137.050, 31.700], ["M9", 137.050, 33.700], ["M9", 137.050, 35.700], ["M9", 137.050, 37.700], ["M9", 137.050, 129.700], ["M9", 137.050, 131.700], ["M9", 137.050, 133.700], ["M9", 137.050, 135.700], ["M9", 137.050, 137.700], ["M9", 137.050, 139.700], ["M9", 137.050, 141.700], ["M9", 137.050, 143.700], ["M9", 137.050, 145.700], ["M9", 137.050, 237.700], ["M9", 137.050, 239.700], ["M9", 137.050, 241.700], ["M9", 137.050, 243.700], ["M9", 137.050, 245.700], ["M9", 137.050, 247.700], ["M9", 137.050, 249.700], ["M9", 137.050, 251.700], ["M9", 137.050, 253.700], ["M9", 191.050, 75.700], ["M9", 191.050, 77.700], ["M9", 191.050, 79.700], ["M9", 191.050, 81.700], ["M9", 191.050, 83.700], ["M9", 191.050, 85.700], ["M9", 191.050, 87.700], ["M9", 191.050, 89.700], ["M9", 191.050, 91.700], ["M9", 191.050, 183.700], ["M9", 191.050, 185.700], ["M9", 191.050, 187.700], ["M9", 191.050, 189.700], ["M9", 191.050, 191.700], ["M9", 191.050, 193.700], ["M9", 191.050, 195.700], ["M9", 191.050, 197.700], ["M9", 191.050, 199.700], ["M9", 191.050, 291.700], ["M9", 191.050, 293.700], ["M9", 191.050, 295.700], ["M9", 191.050, 297.700], ["M9", 191.050, 299.700], ["M9", 191.050, 301.700], ["M9", 191.050, 303.700], ["M9", 191.050, 305.700], ["M9", 191.050, 307.700], ["M9", 245.050, 21.700], ["M9", 245.050, 23.700], ["M9", 245.050, 25.700], ["M9", 245.050, 27.700], ["M9", 245.050, 29.700], ["M9", 245.050, 31.700], ["M9", 245.050, 33.700], ["M9", 245.050, 35.700], ["M9", 245.050, 37.700], ["M9", 245.050, 129.700], ["M9", 245.050, 131.700], ["M9", 245.050, 133.700], ["M9", 245.050, 135.700], ["M9", 245.050, 137.700], ["M9", 245.050, 139.700], ["M9", 245.050, 141.700], ["M9", 245.050, 143.700], ["M9", 245.050, 145.700], ["M9", 245.050, 237.700], ["M9", 245.050, 239.700], ["M9", 245.050, 241.700], ["M9", 245.050, 243.700], ["M9", 245.050, 245.700], ["M9", 245.050, 247.700], ["M9", 245.050, 249.700], ["M9", 245.050, 251.700], ["M9", 245.050, 253.700], ["M9", 299.050, 75.700], ["M9", 299.050, 77.700], ["M9", 299.050, 79.700], ["M9", 299.050, 81.700], ["M9", 299.050, 83.700], ["M9", 299.050, 85.700], ["M9", 299.050, 87.700], ["M9", 299.050, 89.700], ["M9", 299.050, 91.700], ["M9", 299.050, 183.700], ["M9", 299.050, 185.700], ["M9", 299.050, 187.700], ["M9", 299.050, 189.700], ["M9", 299.050, 191.700], ["M9", 299.050, 193.700], ["M9", 299.050, 195.700], ["M9", 299.050, 197.700], ["M9", 299.050, 199.700], ["M9", 299.050, 291.700], ["M9", 299.050, 293.700], ["M9", 299.050, 295.700], ["M9", 299.050, 297.700], ["M9", 299.050, 299.700], ["M9", 299.050, 301.700], ["M9", 299.050, 303.700], ["M9", 299.050, 305.700], ["M9", 299.050, 307.700], ["M9", 353.050, 21.700], ["M9", 353.050, 23.700], ["M9", 353.050, 25.700], ["M9", 353.050, 27.700], ["M9", 353.050, 29.700], ["M9", 353.050, 31.700], ["M9", 353.050, 33.700], ["M9", 353.050, 35.700], ["M9", 353.050, 37.700], ["M9", 353.050, 129.700], ["M9", 353.050, 131.700], ["M9", 353.050, 133.700], ["M9", 353.050, 135.700], ["M9", 353.050, 137.700], ["M9", 353.050, 139.700], ["M9", 353.050, 141.700], ["M9", 353.050, 143.700], ["M9", 353.050, 145.700], ["M9", 353.050, 237.700], ["M9", 353.050, 239.700], ["M9", 353.050, 241.700], ["M9", 353.050, 243.700], ["M9", 353.050, 245.700], ["M9", 353.050, 247.700], ["M9", 353.050, 249.700], ["M9", 353.050, 251.700], ["M9", 353.050, 253.700], ["M9", 407.050, 75.700], ["M9", 407.050, 77.700], ["M9", 407.050, 79.700], ["M9", 407.050, 81.700], ["M9", 407.050, 83.700], ["M9", 407.050, 85.700], ["M9", 407.050, 87.700], ["M9", 407.050, 89.700], ["M9", 407.050, 91.700], ["M9", 407.050, 183.700], ["M9", 407.050, 185.700], ["M9", 407.050, 187.700], ["M9", 407.050, 189.700], ["M9", 407.050, 191.700], ["M9", 407.050, 193.700], ["M9", 407.050, 195.700], ["M9", 407.050, 197.700], ["M9", 407.050, 199.700], ["M9", 407.050, 291.700], ["M9", 407.050, 293.700], ["M9", 407.050, 295.700], ["M9", 407.050, 297.700], ["M9", 407.050, 299.700], ["M9", 407.050, 301.700], ["M9", 407.050, 303.700], ["M9", 407.050, 305.700], ["M9", 407.050, 307.700], ["M9", 461.050, 21.700], ["M9", 461.050, 23.700], ["M9", 461.050, 25.700], ["M9", 461.050, 27.700], ["M9", 461.050, 29.700], ["M9", 461.050, 31.700], ["M9", 461.050, 33.700], ["M9", 461.050, 35.700], ["M9", 461.050, 37.700], ["M9", 461.050, 129.700], ["M9", 461.050, 131.700], ["M9", 461.050, 133.700], ["M9", 461.050, 135.700], ["M9", 461.050, 137.700], ["M9", 461.050, 139.700], ["M9", 461.050, 141.700], ["M9", 461.050, 143.700], ["M9", 461.050, 145.700], ["M9", 461.050, 237.700], ["M9", 461.050, 239.700], ["M9", 461.050, 241.700], ["M9", 461.050, 243.700], ["M9", 461.050, 245.700], ["M9", 461.050, 247.700], ["M9", 461.050, 249.700], ["M9", 461.050, 251.700], ["M9", 461.050, 253.700]]
sources.VSS = [["M9", 33.050, 75.700], ["M9", 33.050, 77.700], ["M9", 33.050, 79.700], ["M9", 33.050, 81.700], ["M9", 33.050, 83.700], ["M9", 33.050, 85.700], ["M9", 33.050, 87.700], ["M9", 33.050, 89.700], ["M9", 33.050, 91.700], ["M9", 33.050, 183.700], ["M9", 33.050, 185.700], ["M9", 33.050, 187.700], ["M9", 33.050, 189.700], ["M9", 33.050, 191.700], ["M9", 33.050, 193.700], ["M9", 33.050, 195.700], ["M9", 33.050, 197.700], ["M9", 33.050, 199.700], ["M9", 33.050, 291.700], ["M9", 33.050, 293.700], ["M9", 33.050, 295.700], ["M9", 33.050, 297.700], ["M9", 33.050, 299.700], ["M9", 33.050, 301.700], ["M9", 33.050, 303.700], ["M9", 33.050, 305.700], ["M9", 33.050, 307.700], ["M9", 87.050, 21.700], ["M9", 87.050, 23.700], ["M9", 87.050, 25.700], ["M9", 87.050, 27.700], ["M9", 87.050, 29.700], ["M9", 87.050, 31.700], ["M9", 87.050, 33.700], ["M9", 87.050, 35.700], ["M9", 87.050, 37.700], ["M9", 87.050, 129.700], ["M9", 87.050, 131.700], ["M9", 87.050, 133.700], ["M9", 87.050, 135.700], ["M9", 87.050, 137.700], ["M9", 87.050, 139.700], ["M9", 87.050, 141.700], ["M9", 87.050, 143.700], ["M9", 87.050, 145.700], ["M9", 87.050, 237.700], ["M9", 87.050, 239.700], ["M9", 87.050, 241.700], ["M9", 87.050, 243.700], ["M9", 87.050, 245.700], ["M9", 87.050, 247.700], ["M9", 87.050, 249.700], ["M9", 87.050, 251.700], ["M9", 87.050, 253.700], ["M9", 141.050, 75.700], ["M9", 141.050, 77.700], ["M9", 141.050, 79.700], ["M9", 141.050, 81.700], ["M9", 141.050, 83.700], ["M9", 141.050, 85.700], ["M9", 141.050, 87.700], ["M9", 141.050, 89.700], ["M9", 141.050, 91.700], ["M9", 141.050, 183.700], ["M9", 141.050, 185.700], ["M9", 141.050, 187.700], ["M9", 141.050, 189.700], ["M9", 141.050, 191.700], ["M9", 141.050, 193.700], ["M9", 141.050, 195.700], ["M9", 141.050, 197.700], ["M9", 141.050, 199.700], ["M9", 141.050, 291.700], ["M9", 141.050, 293.700], ["M9", 141.050, 295.700], ["M9", 141.050, 297.700], ["M9", 141.050, 299.700], ["M9", 141.050, 301.700], ["M9", 141.050, 303.700], ["M9", 141.050, 305.700], ["M9", 141.050, 307.700], ["M9", 195.050, 21.700], ["M9", 195.050, 23.700], ["M9", 195.050, 25.700], ["M9", 195.050, 27.700], ["M9", 195.050, 29.700], ["M9", 195.050, 31.700], ["M9", 195.050, 33.700], ["M9", 195.050, 35.700], ["M9", 195.050, 37.700], ["M9", 195.050, 129.700], ["M9", 195.050, 131.700], ["M9", 195.050, 133.700], ["M9", 195.050, 135.700], ["M9", 195.050, 137.700], ["M9", 195.050, 139.700], ["M9", 195.050, 141.700], ["M9", 195.050, 143.700], ["M9", 195.050, 145.700], ["M9", 195.050, 237.700], ["M9", 195.050, 239.700], ["M9", 195.050, 241.700], ["M9", 195.050, 243.700], ["M9", 195.050, 245.700], ["M9", 195.050, 247.700], ["M9", 195.050, 249.700], ["M9", 195.050, 251.700], ["M9", 195.050, 253.700], ["M9", 249.050, 75.700], ["M9", 249.050, 77.700], ["M9", 249.050, 79.700], ["M9", 249.050, 81.700], ["M9", 249.050, 83.700], ["M9", 249.050, 85.700], ["M9", 249.050, 87.700], ["M9", 249.050, 89.700], ["M9", 249.050, 91.700], ["M9", 249.050, 183.700], ["M9", 249.050, 185.700], ["M9", 249.050, 187.700], ["M9", 249.050, 189.700], ["M9", 249.050, 191.700], ["M9", 249.050, 193.700], ["M9", 249.050, 195.700], ["M9", 249.050, 197.700], ["M9", 249.050, 199.700], ["M9", 249.050, 291.700], ["M9", 249.050, 293.700], ["M9", 249.050, 295.700], ["M9", 249.050, 297.700], ["M9", 249.050, 299.700], ["M9", 249.050, 301.700], ["M9", 249.050, 303.700], ["M9", 249.050, 305.700], ["M9", 249.050, 307.700], ["M9", 303.050, 21.700], ["M9", 303.050, 23.700], ["M9", 303.050, 25.700], ["M9", 303.050, 27.700], ["M9", 303.050, 29.700], ["M9", 303.050, 31.700], ["M9", 303.050, 33.700], ["M9", 303.050, 35.700], ["M9", 303.050, 37.700], ["M9", 303.050, 129.700], ["M9", 303.050, 131.700], ["M9", 303.050, 133.700], ["M9", 303.050, 135.700], ["M9", 303.050, 137.700], ["M9", 303.050, 139.700], ["M9", 303.050, 141.700], ["M9", 303.050, 143.700], ["M9", 303.050, 145.700], ["M9", 303.050, 237.700], ["M9", 303.050, 239.700], ["M9", 303.050, 241.700], ["M9", 303.050, 243.700], ["M9", 303.050, 245.700], ["M9", 303.050, 247.700], ["M9", 303.050, 249.700], ["M9", 303.050, 251.700], ["M9", 303.050, 253.700], ["M9", 357.050, 75.700], ["M9", 357.050, 77.700], ["M9", 357.050, 79.700], ["M9", 357.050, 81.700], ["M9", 357.050, 83.700], ["M9", 357.050, 85.700], ["M9", 357.050, 87.700], ["M9", 357.050, 89.700], ["M9", 357.050, 91.700], ["M9", 357.050, 183.700], ["M9", 357.050, 185.700], ["M9", 357.050, 187.700], ["M9", 357.050, 189.700], ["M9", 357.050, 191.700], ["M9", 357.050, 193.700], ["M9", 357.050, 195.700], ["M9", 357.050, 197.700], ["M9", 357.050, 199.700], ["M9", 357.050, 291.700], ["M9", 357.050, 293.700], ["M9", 357.050, 295.700], ["M9", 357.050, 297.700], ["M9", 357.050, 299.700], ["M9", 357.050, 301.700], ["M9", 357.050, 303.700], ["M9", 357.050, 305.700], ["M9", 357.050, 307.700], ["M9", 411.050, 21.700], ["M9", 411.050, 23.700], ["M9", 411.050, 25.700], ["M9", 411.050, 27.700], ["M9", 411.050, 29.700], ["M9", 411.050, 31.700], ["M9", 411.050, 33.700], ["M9", 411.050, 35.700], ["M9", 411.050, 37.700], ["M9", 411.050, 129.700], ["M9", 411.050, 131.700], ["M9", 411.050, 133.700], ["M9", 411.050, 135.700], ["M9", 411.050, 137.700], ["M9", 411.050, 139.700], ["M9", 411.050, 141.700], ["M9", 411.050, 143.700], ["M9", 411.050, 145.700], ["M9", 411.050, 237.700], ["M9", 411.050, 239.700], ["M9", 411.050, 241.700], ["M9", 411.050, 243.700], ["M9", 411.050, 245.700], ["M9", 411.050, 247.700], ["M9", 411.050, 249.700], ["M9", 411.050, 251.700], ["M9", 411.050, 253.700], ["M9", 465.050, 75.700], ["M9", 465.050, 77.700], ["M9", 465.050, 79.700], ["M9", 465.050, 81.700], ["M9", 465.050, 83.700], ["M9", 465.050, 85.700], ["M9", 465.050, 87.700], ["M9", 465.050, 89.700], ["M9", 465.050, 91.700], ["M9", 465.050, 183.700], ["M9", 465.050, 185.700], ["M9", 465.050, 187.700], ["M9", 465.050, 189.700], ["M9", 465.050, 191.700], ["M9", 465.050, 193.700], ["M9", 465.050, 195.700], ["M9", 465.050, 197.700], ["M9", 465.050, 199.700], ["M9", 465.050, 291.700], ["M9", 465.050, 293.700], ["M9", 465.050, 295.700], ["M9", 465.050, 297.700], ["M9", 465.050, 299.700], ["M9", 465.050, 301.700], ["M9", 465.050, 303.700], ["M9", 465.050, 305.700], ["M9", 465.050, 307.700]]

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
lef = "build/top/lfs_lane.lef"
lib = { slow = "build/lane/lfs_lane_SS.lib", typical = "build/lane/lfs_lane_TT.lib", fast = "build/lane/lfs_lane_FF.lib" }
gds = "build/lane/lfs_lane.gds"
report = "build/signoff/lfs_lane/report.json"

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
from = ["u_apb.busy", "u_apb.ctrl", "u_apb.done_gray", "u_apb.held", "u_apb.loaded_gray", "u_apb.mi_first_flag", "u_apb.rs_first_flag"]
reason = "level flags, the CTRL bits and Gray-coded counters, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset's synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each synchronizer asserts with its pin, so the reset reaches the synchronous resets of its domain at once; every flop there stays in reset for at least two more edges, so one that samples the assertion late is cleared at the next edge"
