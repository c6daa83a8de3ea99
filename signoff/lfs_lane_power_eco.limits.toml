# Limits of the lane after the power ECO: the lane's own, and its power on
# the workload at most 80% of the lane's 53.3 mW at release 1.1
include = "signoff/lfs_lane.limits.toml"

[[goal]]
figure = "power_mw"
max = 42.6
