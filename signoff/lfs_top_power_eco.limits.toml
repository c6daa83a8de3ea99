# Limits of the top after the power ECO: the top's own, and its power on
# the workload, lanes included, at most 80% of the top's 339.0 mW at
# release 1.1
include = "signoff/lfs_top.limits.toml"

[[goal]]
figure = "power_mw"
max = 271.0
