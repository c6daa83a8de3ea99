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
# top's 'levels', power and drop checks read its lane's own run. The three
# tops are then laid out one at a time and signed off with never more than
# two top-level runs at once: the derivative on 8 of the 15 cores, beside the
# six-lane top and then its ECO on the other 7. The project's own checks
# follow, each with its negative test. Every step runs even when an earlier
# one fails, and the target fails if any did. SIGNOFF_FLAGS passes options
# such as --release to the five runs.
#
# Why this order (runs record 12): the derivative's first sign-off took
# 3 h 51 min on 7 cores, and most of that is a chain of router and timer
# sessions that the run takes one at a time (routing's 16 tile strips, the
# six timing sessions and their audits, grid and drop), so more cores would
# not shorten it much. Run after the six-lane pair it would end near 6 h,
# so it runs beside the six-lane tops, which take about 100 min each on 7
# cores (131 min on 4, runs record 11), and ends last. Its own processes
# peaked at 29.7 GB and mostly stayed between 17 and 27 GB, and a six-lane
# top's at about 14.5 GB (runs record 11), so the pair stays under the 47 GB,
# where the derivative beside both six-lane tops would not. Lanes about
# 40 min, layouts 10, the derivative about 4 h beside the six-lane tops, own
# checks a few minutes: about 5 h from a clean checkout.
.PHONY: signoff signoff-lane signoff-top signoff-six-tops own-checks eco-checks
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_SPLIT ?= 7
SIGNOFF_TOP8_CORES ?= 8

signoff:
	status=0; \
	$(MAKE) -j 2 signoff-lane signoff-eco-lane SIGNOFF_CORES=$(SIGNOFF_SPLIT) || status=1; \
	$(MAKE) top-gds eco-top top8-gds || status=1; \
	$(MAKE) -j 2 signoff-top8 signoff-six-tops SIGNOFF_CORES=$(SIGNOFF_SPLIT) SIGNOFF_TOP8_CORES=$(SIGNOFF_TOP8_CORES) || status=1; \
	$(MAKE) -k own-checks eco-checks own-checks-top8 || status=1; \
	exit $$status

# The six-lane top and then its ECO, one of the pair
signoff-six-tops:
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-eco-top || status=1; \
	exit $$status

signoff-lane: lane-gds lane-abstract
	$(SIGNOFF) run signoff/lfs_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lfs_lane

signoff-top: top-gds
	$(SIGNOFF) run signoff/lfs_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lfs_top

own-checks: reset-x reset-x-negative scan-shift scan-shift-negative targets targets-negative flat-timing flat-timing-negative

# The kit-update ECO's own checks (eco/eco.mk)
eco-checks: kit-update-check kit-update-check-negative banned-instances banned-instances-negative \
  eco-swap-test eco-swap-test-negative
