# Project targets: model, functional checks, CI and sign-off

.PHONY: model model-check bench bench-top8 ci ci-function ci-function-top ci-function-lane ci-function-top8 ci-flow ci-early

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_DIR := $(BUILD)/ci
CASES := lengths levels borders blocks random row workload $(addprefix top8_,lengths levels borders blocks random row workload)

# Reference model
# The cases are committed; these targets regenerate them and hold them to the model.
model:
	python3 model/gen_cases.py

model-check:
	cd model && python3 -m unittest -q
	for case in $(CASES); do python3 model/lfs_model.py tests/cases/$$case; done

# Functional checks of both levels: lock, design, the bench on the RTL and mutants
bench:
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_DIR)/bench_top

bench-top8: kit-update
	$(SIGNOFF) run signoff/lfs_top8.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_DIR)/bench_top8

ci-function: ci-function-top ci-function-lane

ci-function-top:
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_top

ci-function-lane:
	$(SIGNOFF) run signoff/lfs_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_lane

# The derivative's lock, design and bench. Its coverage and mutants run at
# sign-off, and its early check on the placed layout is left out of CI: it
# needs the routed lane's kit-update ECO and the derivative's placement,
# which would take CI past its 20 minutes. Its configuration names the
# updated kit's extraction rules, which must exist for any check to start.
ci-function-top8: kit-update
	$(SIGNOFF) run signoff/lfs_top8.toml -j 2 --only lock,design,bench --out $(CI_DIR)/function_top8

# The lane's flow through placement, its proof against the RTL, the top's
# placement on the lane's views, and the floorplan and scan check of both
ci-flow: lane-gpl lane-equivalence lane-equivalence-negative lane-abstract top-place floorplan-check floorplan-check-negative

# Constraints and taps of both placed levels
ci-early: ci-flow
	$(SIGNOFF) run signoff/lfs_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_DIR)/2_gpl.def --out $(CI_DIR)/early_lane
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) --early $(TOP_DIR)/placed.def --out $(CI_DIR)/early_top

# The two mutant runs and the flow go side by side, four threads each, and
# the derivative's bench beside them on two.
ci: model-check
	$(MAKE) -j 4 ci-function-top ci-function-lane ci-early ci-function-top8
	@echo "CI: model, function, flow, equivalence, floorplan and early sign-off checks passed"

# Sign-off of every level from a clean checkout
# The lanes are signed off first, frozen and ECO side by side, because each
# top's 'levels', power and drop checks read its lane's own run (the run
# hashes that report as an input when it starts). The three tops are then
# laid out one at a time. The derivative is signed off alone on 14 cores,
# then its own checks run; then the six-lane top and its ECO side by side on
# 7 cores each, then their own checks. Each own check has its negative test.
# Every step runs even when an earlier one fails, and the target fails if
# any did. SIGNOFF_FLAGS passes options such as --release to the five runs.
#
# Why the derivative runs alone: memory. The machine has 47 GB and no swap,
# and a process killed for want of memory fails its check. Measured peaks:
# - the derivative (runs record 12, 7 cores): its process tree peaked at
#   29.7 GB and stayed between 14 and 27 GB for most of its 3 h 51 min (the
#   router's checker sessions climb to about 24 GB, one strip after
#   another, and between strips the tree fell to about 14 GB); the machine
#   reached 30.9 GB used while it ran with light work beside it.
# - the six-lane top and its ECO side by side (runs record 11, 4 cores
#   each): 32.0 GB used at most, 16 min in, with the two sign-off processes
#   at 9.9 and 8.7 GB and two router sessions at 4.6 and 4.3 GB; after the
#   first 50 min under 25 GB. One six-lane run alone is thus about 16 GB at
#   its peak, and its sign-off process holds 7 to 10 GB all through.
# - the lanes side by side (runs record 11, 4 cores each): 21.6 GB used.
# The earlier order paired the derivative with the six-lane top and then
# its ECO. Its worst case is the derivative's peak beside a six-lane run's
# first minutes, about 31 + 16 = 47 GB, the whole machine; the six-lane ECO
# would start about 130 min in, just when the derivative's timing, power
# and drop checks made its peak in record 12. Fewer cores would not lower
# that enough, since most of it is the two sign-off processes and their
# router sessions, not the parallel checks. So no top-level run goes beside
# the derivative. Worst cases of this order: the derivative alone, 31 GB at
# 7 cores and, with more drc windows and simulations beside its sessions
# on 14, an estimated 36 GB; the six-lane pair 32.0 GB at 4 cores each,
# estimated 38 GB at 7; the lanes 21.6 GB at 4 cores each, estimated 26 GB
# at 7. Each leaves at least 9 GB free.
#
# The price is time. The derivative's router and timer sessions run one at
# a time within its run (summed 3 h 24 min in record 12), so it takes
# about 3.5 h on any number of cores; the six-lane pair 131 min on 4 cores
# each (record 11), estimated 100 to 120 on 7; lanes about 40 min, layouts
# 10, own checks about 10: about 6 to 6.5 h from a clean checkout.
.PHONY: signoff signoff-lane signoff-top own-checks eco-checks
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_SPLIT ?= 7
SIGNOFF_TOP8_CORES ?= 14

signoff:
	status=0; \
	$(MAKE) -j 2 signoff-lane signoff-eco-lane SIGNOFF_CORES=$(SIGNOFF_SPLIT) || status=1; \
	$(MAKE) top-gds eco-top top8-gds || status=1; \
	$(MAKE) signoff-top8 SIGNOFF_TOP8_CORES=$(SIGNOFF_TOP8_CORES) || status=1; \
	$(MAKE) -k own-checks-top8 || status=1; \
	$(MAKE) -j 2 signoff-top signoff-eco-top SIGNOFF_CORES=$(SIGNOFF_SPLIT) || status=1; \
	$(MAKE) -k own-checks eco-checks || status=1; \
	exit $$status

signoff-lane: lane-gds lane-abstract
	$(SIGNOFF) run signoff/lfs_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lfs_lane

signoff-top: top-gds
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lfs_top

own-checks: reset-x reset-x-negative scan-shift scan-shift-negative targets targets-negative flat-timing flat-timing-negative

# The kit-update ECO's own checks (eco/eco.mk)
eco-checks: kit-update-check kit-update-check-negative banned-instances banned-instances-negative \
  eco-swap-test eco-swap-test-negative
