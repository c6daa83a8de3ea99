# Project targets: model, functional checks, CI and sign-off

.PHONY: model model-check bench ci ci-function ci-function-top ci-function-lane ci-flow ci-early

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_DIR := $(BUILD)/ci
CASES := lengths levels borders blocks random workload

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

ci-function: ci-function-top ci-function-lane

ci-function-top:
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_top

ci-function-lane:
	$(SIGNOFF) run signoff/lfs_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_lane

# The lane's flow through placement, its proof against the RTL, the top's
# placement on the lane's views, and the floorplan and scan check of both
ci-flow: lane-gpl lane-equivalence lane-equivalence-negative lane-abstract top-place floorplan-check floorplan-check-negative

# Constraints and taps of both placed levels
ci-early: ci-flow
	$(SIGNOFF) run signoff/lfs_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_DIR)/2_gpl.def --out $(CI_DIR)/early_lane
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) --early $(TOP_DIR)/placed.def --out $(CI_DIR)/early_top

# The two mutant runs and the flow go side by side, four threads each.
ci: model-check
	$(MAKE) -j 3 ci-function-top ci-function-lane ci-early
	@echo "CI: model, function, flow, equivalence, floorplan and early sign-off checks passed"

# Sign-off of every level from a clean checkout
# The lanes are signed off first, frozen and ECO side by side, because each
# top's 'levels', power and drop checks read its lane's own run. The project's
# own checks follow, each with its negative test. Every step runs even when
# an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS passes
# options such as --release to the four runs.
.PHONY: signoff signoff-lane signoff-top own-checks eco-checks
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff:
	status=0; \
	$(MAKE) -j 2 signoff-lane signoff-eco-lane || status=1; \
	$(MAKE) -j 2 signoff-top signoff-eco-top || status=1; \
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
