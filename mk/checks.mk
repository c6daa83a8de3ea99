# The project's own checks, beside sign-off, each with a negative target that must fail

.PHONY: reset-x reset-x-negative scan-shift scan-shift-lane scan-shift-top scan-shift-negative \
        targets targets-negative flat-timing flat-timing-trial flat-timing-negative

CHECKS_DIR := $(BUILD)/checks

# Four-state reset
RESET_X_DIR := $(CHECKS_DIR)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	scripts/reset_x_files.sh $(RESET_X_DIR) rtl
	$(call SIMULATE_FOUR_STATE,reset_x_tb,$(RESET_X_DIR)/files.f,$(RESET_X_DIR)/sim.log) || true
	python3 scripts/sim_verdict.py $(RESET_X_DIR)/sim.log RESET-X

# A copy of the RTL whose stream skid FIFO has lost the reset of its write
# pointer must fail.
reset-x-negative:
	@rm -rf $(RESET_X_DIR)_bad && mkdir -p $(RESET_X_DIR)_bad
	cp -r rtl $(RESET_X_DIR)_bad/rtl
	sed -i "/^      write_pointer <= '0;/d" $(RESET_X_DIR)_bad/rtl/top/lfs_skid.sv
	! grep -q "write_pointer <= '0;" $(RESET_X_DIR)_bad/rtl/top/lfs_skid.sv
	scripts/reset_x_files.sh $(RESET_X_DIR)_bad $(RESET_X_DIR)_bad/rtl
	$(call SIMULATE_FOUR_STATE,reset_x_tb,$(RESET_X_DIR)_bad/files.f,$(RESET_X_DIR)_bad/sim.log) || true
	! python3 scripts/sim_verdict.py $(RESET_X_DIR)_bad/sim.log RESET-X
	@echo "reset-x-negative: the check failed on the broken copy, as it must"

# Scan shift on the stitched, placed netlists of both levels
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_LANE_DB ?= $(LANE_DIR)/5_route.odb
SCAN_TOP_DB ?= $(TOP_DIR)/route.odb
SCAN_LANE_RECORDS ?= $(LANE_DIR)/logs/2_gpl.log
SCAN_TOP_RECORDS ?= $(TOP_DIR)/logs/scan_stitch.log

# The databases are read as they are: these targets never start a layout stage.
define scan_netlist
	@test -f $(1) || { echo "no database $(1)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(call LAYOUT_READ,scripts/write_netlist.tcl,$(2:.v=.log)) > /dev/null
endef

define scan_cells
	@mkdir -p $(SCAN_DIR)
	python3 scripts/sim_cells.py $(SCAN_DIR)/cells.v
	scripts/sim_models.sh $(SCAN_DIR)/models
endef

SCAN_LANE_FILES = $(SCAN_DIR)/cells.v $(SCAN_DIR)/models/fakeram_256x128.v $(SCAN_DIR)/models/fakeram7_256x32.v   $(SCAN_DIR)/lfs_lane.v tests/scan_shift_tb.sv
SCAN_TOP_FILES = $(SCAN_DIR)/cells.v $(SCAN_DIR)/models/fakeram_256x128.v $(SCAN_DIR)/models/fakeram7_256x32.v   tb/models/fakeram7_128x64.sv $(SCAN_DIR)/lfs_lane.v $(SCAN_DIR)/lfs_top.v tests/scan_shift_tb.sv

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/lfs_lane.v)
	$(scan_cells)
	printf '%s\n' $(SCAN_LANE_FILES) > $(SCAN_DIR)/lane.f
	python3 scripts/scan_lengths.py lane $(SCAN_LANE_RECORDS) > $(SCAN_DIR)/lane_lengths.txt
	$(call SIMULATE_NETLIST,scan_shift_lane_tb,$(SCAN_DIR)/lane.f,$(SCAN_DIR)/lane.log,$$(cat $(SCAN_DIR)/lane_lengths.txt)) || true
	python3 scripts/sim_verdict.py $(SCAN_DIR)/lane.log SCAN-SHIFT

scan-shift-top:
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/lfs_lane.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_DIR)/lfs_top.v)
	$(scan_cells)
	printf '%s\n' $(SCAN_TOP_FILES) > $(SCAN_DIR)/top.f
	python3 scripts/scan_lengths.py top $(SCAN_LANE_RECORDS) $(SCAN_TOP_RECORDS) > $(SCAN_DIR)/top_lengths.txt
	$(call SIMULATE_NETLIST,scan_shift_top_tb,$(SCAN_DIR)/top.f,$(SCAN_DIR)/top.log,$$(cat $(SCAN_DIR)/top_lengths.txt)) || true
	python3 scripts/sim_verdict.py $(SCAN_DIR)/top.log SCAN-SHIFT

# Chain records one flop short of the lane's chain 1 must fail.
scan-shift-negative:
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/lfs_lane.v)
	$(scan_cells)
	printf '%s\n' $(SCAN_LANE_FILES) > $(SCAN_DIR)/lane.f
	awk '/^scan chain 1: / { $$4 = $$4 - 1 } { print }' $(SCAN_LANE_RECORDS) > $(SCAN_DIR)/short_records.log
	python3 scripts/scan_lengths.py lane $(SCAN_DIR)/short_records.log > $(SCAN_DIR)/short_lengths.txt
	$(call SIMULATE_NETLIST,scan_shift_lane_tb,$(SCAN_DIR)/lane.f,$(SCAN_DIR)/lane_short.log,$$(cat $(SCAN_DIR)/short_lengths.txt)) || true
	! python3 scripts/sim_verdict.py $(SCAN_DIR)/lane_short.log SCAN-SHIFT
	@echo "scan-shift-negative: the check failed on a wrong chain record, as it must"

# Targets that sign-off does not measure, from whatever databases exist
TARGETS_DIR := $(CHECKS_DIR)/targets
TARGETS_LANE_DB ?= $(LANE_DIR)/5_route.odb
TARGETS_TOP_DB ?= $(TOP_DIR)/route.odb
TARGETS_LANE_REPORT ?= $(BUILD)/signoff/lfs_lane/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/lfs_top/report.json

define target_figures
	@test -f $(1) || { echo "no database $(1)"; exit 1; }
	@mkdir -p $(TARGETS_DIR)
	TARGETS_DB=$(1) TARGETS_OUT=$(2) $(call LAYOUT_READ,scripts/check_targets.tcl,$(2:.txt=.log)) > /dev/null
endef

targets:
	$(call target_figures,$(TARGETS_LANE_DB),$(TARGETS_DIR)/lane.txt)
	$(call target_figures,$(TARGETS_TOP_DB),$(TARGETS_DIR)/top.txt)
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT)

# Lane figures with 40% SLVT cells must fail the SLVT item.
targets-negative:
	$(call target_figures,$(TARGETS_LANE_DB),$(TARGETS_DIR)/lane.txt)
	$(call target_figures,$(TARGETS_TOP_DB),$(TARGETS_DIR)/top.txt)
	awk '$$1 == "logic_cells" { cells = $$2 } $$1 == "slvt_cells" { $$2 = int(0.4 * cells) } { print }' \
	  $(TARGETS_DIR)/lane.txt > $(TARGETS_DIR)/lane_slvt.txt
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane_slvt.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) > $(TARGETS_DIR)/negative.log || true
	grep -q '^FAIL  lane/slvt_share' $(TARGETS_DIR)/negative.log
	@echo "targets-negative: the SLVT item failed on 40% SLVT, as it must"
	awk '$$1 == "die_width_um" { $$2 = 150.012 } $$1 == "die_height_um" { $$2 = 142.56 } \
	  $$1 == "core_area_um2" { $$2 = 150.012 * 142.56 } { print }' $(TARGETS_DIR)/lane.txt > $(TARGETS_DIR)/lane_outline.txt
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane_outline.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) > $(TARGETS_DIR)/negative_outline.log || true
	grep -q '^FAIL  lane/utilization' $(TARGETS_DIR)/negative_outline.log
	@echo "targets-negative: the utilization item failed on the 150.012 x 142.56 um outline, as it must"
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["synth_cells"] = 20000; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TARGETS_LANE_REPORT) $(TARGETS_DIR)/lane_small.json
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_DIR)/lane_small.json --top-report $(TARGETS_TOP_REPORT) > $(TARGETS_DIR)/negative_size.log || true
	grep -q '^FAIL  planned_size' $(TARGETS_DIR)/negative_size.log
	@echo "targets-negative: the planned-size item failed on lanes of 20,000 cells, where eight lanes are nearer, as it must"

# Flat timing at SS and FF on both levels' sign-off netlists and parasitics
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_LANE_OUT ?= $(BUILD)/signoff/lfs_lane
FLAT_TOP_OUT ?= $(BUILD)/signoff/lfs_top
FLAT_SPEF_SS ?= SS.spef
FLAT_SPEF_FF ?= FF.spef

define flat_corner
	@mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$(1) FLAT_LANE_NETLIST=$(2) FLAT_TOP_NETLIST=$(3) FLAT_LANE_SPEF=$(4) FLAT_TOP_SPEF=$(5) \
	  FLAT_SDC=constraints/lfs_top.sdc $(6) $(call TIMING_FLAT,scripts/flat_timing.tcl,$(FLAT_DIR)/$(7).log) > /dev/null \
	  || { grep -h '^flat\|^ERROR\|FLAT-TIMING' $(FLAT_DIR)/$(7).log; exit 1; }
	@grep -h '^flat\|FLAT-TIMING' $(FLAT_DIR)/$(7).log
endef

flat-timing:
	$(call flat_corner,SS,$(FLAT_LANE_OUT)/layout/final.v,$(FLAT_TOP_OUT)/layout/final.v,$(FLAT_LANE_OUT)/parasitics/$(FLAT_SPEF_SS),$(FLAT_TOP_OUT)/parasitics/$(FLAT_SPEF_SS),,SS)
	$(call flat_corner,FF,$(FLAT_LANE_OUT)/layout/final.v,$(FLAT_TOP_OUT)/layout/final.v,$(FLAT_LANE_OUT)/parasitics/$(FLAT_SPEF_FF),$(FLAT_TOP_OUT)/parasitics/$(FLAT_SPEF_FF),,FF)

# The same on the placed netlists without parasitics, as a trial of the script
flat-timing-trial:
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/lfs_lane.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_DIR)/lfs_top.v)
	$(call flat_corner,SS,$(SCAN_DIR)/lfs_lane.v,$(SCAN_DIR)/lfs_top.v,,,FLAT_NO_SPEF=1,trial_SS)
	$(call flat_corner,FF,$(SCAN_DIR)/lfs_lane.v,$(SCAN_DIR)/lfs_top.v,,,FLAT_NO_SPEF=1,trial_FF)

# A missing parasitics file must stop it.
flat-timing-negative:
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/lfs_lane.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_DIR)/lfs_top.v)
	@mkdir -p $(FLAT_DIR)
	! FLAT_CORNER=SS FLAT_LANE_NETLIST=$(SCAN_DIR)/lfs_lane.v FLAT_TOP_NETLIST=$(SCAN_DIR)/lfs_top.v \
	  FLAT_LANE_SPEF=$(FLAT_DIR)/missing.spef FLAT_TOP_SPEF=$(FLAT_DIR)/missing.spef FLAT_SDC=constraints/lfs_top.sdc \
	  $(call TIMING_FLAT,scripts/flat_timing.tcl,$(FLAT_DIR)/negative.log) > /dev/null
	grep -h '^ERROR' $(FLAT_DIR)/negative.log
	@echo "flat-timing-negative: the check failed on missing parasitics, as it must"
