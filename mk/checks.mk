# The project's own checks, beside sign-off, each with a negative target that must fail

.PHONY: reset-x reset-x-negative scan-shift scan-shift-lane scan-shift-top scan-shift-negative \
        targets targets-negative flat-timing flat-timing-trial flat-timing-negative
.PHONY: own-checks-top8 reset-x-top8 reset-x-top8-negative scan-shift-top8 scan-shift-top8-negative \
        targets-top8 targets-top8-negative floorplan-check-top8 floorplan-check-top8-negative \
        flat-timing-top8 flat-timing-top8-negative banned-instances-top8 banned-instances-top8-negative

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
	@mkdir -p $(dir $(2))
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(call LAYOUT_READ,scripts/write_netlist.tcl,$(2:.v=.log)) > /dev/null
endef

define scan_cells
	@mkdir -p $(or $(1),$(SCAN_DIR))
	python3 scripts/sim_cells.py $(or $(1),$(SCAN_DIR))/cells.v
	scripts/sim_models.sh $(or $(1),$(SCAN_DIR))/models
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
	@mkdir -p $(dir $(2))
	TARGETS_DB=$(1) TARGETS_OUT=$(2) $(call LAYOUT_READ,scripts/check_targets.tcl,$(2:.txt=.log)) > /dev/null
endef

TARGETS_CONFIGURATION ?= --settings flow/top/settings.tcl --limits signoff/lfs_top.limits.toml

targets:
	$(call target_figures,$(TARGETS_LANE_DB),$(TARGETS_DIR)/lane.txt)
	$(call target_figures,$(TARGETS_TOP_DB),$(TARGETS_DIR)/top.txt)
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) $(TARGETS_CONFIGURATION)

# Each altered copy of the figures must fail on its item, and figures whose
# placed total is exactly the plan must pass the planned size.
targets-negative:
	$(call target_figures,$(TARGETS_LANE_DB),$(TARGETS_DIR)/lane.txt)
	$(call target_figures,$(TARGETS_TOP_DB),$(TARGETS_DIR)/top.txt)
	awk '$$1 == "logic_cells" { cells = $$2 } $$1 == "slvt_cells" { $$2 = int(0.4 * cells) } { print }' \
	  $(TARGETS_DIR)/lane.txt > $(TARGETS_DIR)/lane_slvt.txt
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane_slvt.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) $(TARGETS_CONFIGURATION) > $(TARGETS_DIR)/negative.log || true
	grep -q '^FAIL  lane/slvt_share' $(TARGETS_DIR)/negative.log
	@echo "targets-negative: the SLVT item failed on 40% SLVT, as it must"
	awk '$$1 == "die_width_um" { $$2 = 150.012 } $$1 == "die_height_um" { $$2 = 142.56 } \
	  $$1 == "core_area_um2" { $$2 = 150.012 * 142.56 } { print }' $(TARGETS_DIR)/lane.txt > $(TARGETS_DIR)/lane_outline.txt
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane_outline.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) $(TARGETS_CONFIGURATION) > $(TARGETS_DIR)/negative_outline.log || true
	grep -q '^FAIL  lane/utilization' $(TARGETS_DIR)/negative_outline.log
	@echo "targets-negative: the utilization item failed on the 150.012 x 142.56 um outline, as it must"
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["synth_cells"] = 20000; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TARGETS_LANE_REPORT) $(TARGETS_DIR)/lane_small.json
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_DIR)/lane_small.json --top-report $(TARGETS_TOP_REPORT) $(TARGETS_CONFIGURATION) > $(TARGETS_DIR)/negative_size.log || true
	grep -q '^FAIL  lane_count: 6 lanes of 20,000 ' $(TARGETS_DIR)/negative_size.log
	@echo "targets-negative: the lane-count item failed on lanes of 20,000 synthesized cells, where eight lanes are nearer, as it must"
	awk '$$1 == "logic_cells" { $$2 = 60000 } { print }' $(TARGETS_DIR)/lane.txt > $(TARGETS_DIR)/lane_large.txt
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane_large.txt --top $(TARGETS_DIR)/top.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) $(TARGETS_CONFIGURATION) > $(TARGETS_DIR)/negative_large.log || true
	grep -q '^FAIL  planned_size: 6 lanes of 60,000 ' $(TARGETS_DIR)/negative_large.log
	@echo "targets-negative: the planned-size item failed on lanes of 60,000 placed cells, as it must"
	awk '$$1 == "logic_cells" { $$2 = 25000 } { print }' $(TARGETS_DIR)/lane.txt > $(TARGETS_DIR)/lane_planned.txt
	awk '$$1 == "logic_cells" { $$2 = 22000 } { print }' $(TARGETS_DIR)/top.txt > $(TARGETS_DIR)/top_planned.txt
	python3 scripts/check_targets.py --lane $(TARGETS_DIR)/lane_planned.txt --top $(TARGETS_DIR)/top_planned.txt \
	  --lane-report $(TARGETS_LANE_REPORT) --top-report $(TARGETS_TOP_REPORT) $(TARGETS_CONFIGURATION) > $(TARGETS_DIR)/planned.log || true
	grep -q '^PASS  planned_size: .* give 172,000, ' $(TARGETS_DIR)/planned.log
	@echo "targets-negative: the planned-size item passed on 6 x 25,000 + 22,000 = 172,000 placed cells, as it must"

# Flat timing at SS and FF on both levels' sign-off netlists and parasitics
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_LANE_OUT ?= $(BUILD)/signoff/lfs_lane
FLAT_TOP_OUT ?= $(BUILD)/signoff/lfs_top
FLAT_SPEF_SS ?= SS.spef
FLAT_SPEF_FF ?= FF.spef

# $(call flat_corner,corner,lane netlist,top netlist,lane SPEF,top SPEF,environment,log name[,folder])
define flat_corner
	@mkdir -p $(or $(8),$(FLAT_DIR))
	FLAT_CORNER=$(1) FLAT_LANE_NETLIST=$(2) FLAT_TOP_NETLIST=$(3) FLAT_LANE_SPEF=$(4) FLAT_TOP_SPEF=$(5) \
	  FLAT_SDC=constraints/lfs_top.sdc $(6) $(call TIMING_FLAT,scripts/flat_timing.tcl,$(or $(8),$(FLAT_DIR))/$(7).log) > /dev/null \
	  || { grep -h '^flat\|^ERROR\|FLAT-TIMING' $(or $(8),$(FLAT_DIR))/$(7).log; exit 1; }
	@grep -h '^flat\|FLAT-TIMING' $(or $(8),$(FLAT_DIR))/$(7).log
	@grep -q '^FLAT-TIMING PASS$$' $(or $(8),$(FLAT_DIR))/$(7).log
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

# Eight-lane derivative lfs_top8
# Its lanes are the ECO lane, and its top is built on the updated kit. The ECO
# lane's folders are named in eco/eco.mk, which is read after this file, so
# those variables are expanded only when a recipe runs.
TOP8_DIR := $(BUILD)/top8
TOP8_SETTINGS := flow/top/settings_lfs_top8.tcl
TOP8_LIMITS := signoff/lfs_top8.limits.toml
TOP8_SIGNOFF_DIR := $(BUILD)/signoff/lfs_top8
TOP8_LANE_DB = $(ECO_LANE_DIR)/5_route.odb
TOP8_LANE_SIGNOFF_DIR = $(ECO_DIR)/signoff_lane
TOP8_BANNED = $(KIT_UPDATE_DIR)/banned_cells.txt
TOP8_CHECKS_DIR := $(CHECKS_DIR)/top8

own-checks-top8: reset-x-top8 reset-x-top8-negative scan-shift-top8 scan-shift-top8-negative \
  targets-top8 targets-top8-negative floorplan-check-top8 floorplan-check-top8-negative \
  flat-timing-top8 flat-timing-top8-negative banned-instances-top8 banned-instances-top8-negative

# Four-state reset
RESET_X8_DIR := $(TOP8_CHECKS_DIR)/reset_x

reset-x-top8:
	@mkdir -p $(RESET_X8_DIR)
	scripts/reset_x_files.sh $(RESET_X8_DIR) rtl lfs_top8
	$(call SIMULATE_FOUR_STATE,reset_x_top8_tb,$(RESET_X8_DIR)/files.f,$(RESET_X8_DIR)/sim.log) || true
	python3 scripts/sim_verdict.py $(RESET_X8_DIR)/sim.log RESET-X

# The same broken copy of the RTL as for the six-lane top must fail.
reset-x-top8-negative:
	@rm -rf $(RESET_X8_DIR)_bad && mkdir -p $(RESET_X8_DIR)_bad
	cp -r rtl $(RESET_X8_DIR)_bad/rtl
	sed -i "/^      write_pointer <= '0;/d" $(RESET_X8_DIR)_bad/rtl/top/lfs_skid.sv
	! grep -q "write_pointer <= '0;" $(RESET_X8_DIR)_bad/rtl/top/lfs_skid.sv
	scripts/reset_x_files.sh $(RESET_X8_DIR)_bad $(RESET_X8_DIR)_bad/rtl lfs_top8
	$(call SIMULATE_FOUR_STATE,reset_x_top8_tb,$(RESET_X8_DIR)_bad/files.f,$(RESET_X8_DIR)_bad/sim.log) || true
	! python3 scripts/sim_verdict.py $(RESET_X8_DIR)_bad/sim.log RESET-X
	@echo "reset-x-top8-negative: the check failed on the broken copy, as it must"

# Scan shift through all 18 chains of the routed top with the ECO lane
# The ECO keeps the lane's chains, so the lane's records are those of its
# global placement.
SCAN8_DIR := $(TOP8_CHECKS_DIR)/scan
SCAN8_TOP_DB ?= $(TOP8_DIR)/route.odb
SCAN8_LANE_RECORDS ?= $(LANE_DIR)/logs/2_gpl.log
SCAN8_TOP_RECORDS ?= $(TOP8_DIR)/logs/scan_stitch.log
SCAN8_FILES = $(SCAN8_DIR)/cells.v $(SCAN8_DIR)/models/fakeram_256x128.v $(SCAN8_DIR)/models/fakeram7_256x32.v \
  tb/models/fakeram7_128x64.sv $(SCAN8_DIR)/lfs_lane.v $(SCAN8_DIR)/lfs_top8.v tests/scan_shift_tb.sv

define scan8_netlists
	$(call scan_netlist,$(TOP8_LANE_DB),$(SCAN8_DIR)/lfs_lane.v)
	$(call scan_netlist,$(SCAN8_TOP_DB),$(SCAN8_DIR)/lfs_top8.v)
	$(call scan_cells,$(SCAN8_DIR))
	printf '%s\n' $(SCAN8_FILES) > $(SCAN8_DIR)/top.f
endef

scan-shift-top8:
	$(scan8_netlists)
	python3 scripts/scan_lengths.py top $(SCAN8_LANE_RECORDS) $(SCAN8_TOP_RECORDS) --lanes 8 > $(SCAN8_DIR)/top_lengths.txt
	$(call SIMULATE_NETLIST,scan_shift_top8_tb,$(SCAN8_DIR)/top.f,$(SCAN8_DIR)/top.log,$$(cat $(SCAN8_DIR)/top_lengths.txt)) || true
	python3 scripts/sim_verdict.py $(SCAN8_DIR)/top.log SCAN-SHIFT

# Records one flop short must fail: the lane's chain 1, as for the six-lane
# top, and then the top's own APB chain 17.
scan-shift-top8-negative:
	$(scan8_netlists)
	awk '/^scan chain 1: / { $$4 = $$4 - 1 } { print }' $(SCAN8_LANE_RECORDS) > $(SCAN8_DIR)/short_lane_records.log
	python3 scripts/scan_lengths.py top $(SCAN8_DIR)/short_lane_records.log $(SCAN8_TOP_RECORDS) --lanes 8 > $(SCAN8_DIR)/short_lane_lengths.txt
	$(call SIMULATE_NETLIST,scan_shift_top8_tb,$(SCAN8_DIR)/top.f,$(SCAN8_DIR)/top_short_lane.log,$$(cat $(SCAN8_DIR)/short_lane_lengths.txt)) || true
	! python3 scripts/sim_verdict.py $(SCAN8_DIR)/top_short_lane.log SCAN-SHIFT
	awk '/^scan chain 17 / { $$5 = $$5 - 1 } { print }' $(SCAN8_TOP_RECORDS) > $(SCAN8_DIR)/short_top_records.log
	! cmp -s $(SCAN8_TOP_RECORDS) $(SCAN8_DIR)/short_top_records.log
	python3 scripts/scan_lengths.py top $(SCAN8_LANE_RECORDS) $(SCAN8_DIR)/short_top_records.log --lanes 8 > $(SCAN8_DIR)/short_top_lengths.txt
	$(call SIMULATE_NETLIST,scan_shift_top8_tb,$(SCAN8_DIR)/top.f,$(SCAN8_DIR)/top_short_top.log,$$(cat $(SCAN8_DIR)/short_top_lengths.txt)) || true
	! python3 scripts/sim_verdict.py $(SCAN8_DIR)/top_short_top.log SCAN-SHIFT
	@echo "scan-shift-top8-negative: the check failed on each wrong chain record, as it must"

# Targets, with the derivative's lane array, outline and planned size
TARGETS8_DIR := $(TOP8_CHECKS_DIR)/targets
TARGETS8_TOP_DB ?= $(TOP8_DIR)/route.odb
TARGETS8_TOP_REPORT ?= $(TOP8_SIGNOFF_DIR)/report.json
TARGETS8_LANE_REPORT = $(TOP8_LANE_SIGNOFF_DIR)/report.json
targets8_check = python3 scripts/check_targets.py --lane $(or $(3),$(TARGETS8_DIR)/lane.txt) --top $(1) \
  --lane-report $(TARGETS8_LANE_REPORT) --top-report $(TARGETS8_TOP_REPORT) --settings $(2) --limits $(TOP8_LIMITS)

define targets8_figures
	$(call target_figures,$(TOP8_LANE_DB),$(TARGETS8_DIR)/lane.txt)
	$(call target_figures,$(TARGETS8_TOP_DB),$(TARGETS8_DIR)/top.txt)
endef

targets-top8:
	$(targets8_figures)
	$(call targets8_check,$(TARGETS8_DIR)/top.txt,$(TOP8_SETTINGS))

# Each altered copy of the figures must fail on its item. The aspect and
# channel items must pass on the figures as they are, and the planned size on
# figures whose placed total is exactly the plan. The six-lane top's settings
# must fail the eight-lane figures too, as the lane array comes from the
# settings.
targets-top8-negative:
	$(targets8_figures)
	$(call targets8_check,$(TARGETS8_DIR)/top.txt,$(TOP8_SETTINGS)) > $(TARGETS8_DIR)/unaltered.log || true
	grep -q '^PASS  top/aspect' $(TARGETS8_DIR)/unaltered.log
	grep -q '^PASS  top/channels' $(TARGETS8_DIR)/unaltered.log
	awk '$$1 == "die_width_um" { width = $$2 } $$1 == "die_height_um" { $$2 = width / 2 } { print }' \
	  $(TARGETS8_DIR)/top.txt > $(TARGETS8_DIR)/top_wide.txt
	$(call targets8_check,$(TARGETS8_DIR)/top_wide.txt,$(TOP8_SETTINGS)) > $(TARGETS8_DIR)/negative_outline.log || true
	grep -q '^FAIL  top/aspect' $(TARGETS8_DIR)/negative_outline.log
	@echo "targets-top8-negative: the aspect item failed on a 2:1 outline, as it must"
	awk 'NR == FNR { if ($$1 == "macro" && $$3 == "lfs_lane") { west[FNR] = $$4; east[FNR] = $$6; \
	    if ($$4 > last) last = $$4 } next } \
	  FNR == 1 { for (line in west) if (west[line] < last && east[line] > edge) edge = east[line]; shift = 13 - (last - edge) } \
	  $$1 == "macro" && $$3 == "lfs_lane" && $$4 == last { $$4 += shift; $$6 += shift } { print }' \
	  $(TARGETS8_DIR)/top.txt $(TARGETS8_DIR)/top.txt > $(TARGETS8_DIR)/top_channel.txt
	$(call targets8_check,$(TARGETS8_DIR)/top_channel.txt,$(TOP8_SETTINGS)) > $(TARGETS8_DIR)/negative_channel.log || true
	grep -q '^FAIL  top/channels: .*, 13\.000 um' $(TARGETS8_DIR)/negative_channel.log
	@echo "targets-top8-negative: the channel item failed on a 13 um channel, as it must"
	$(call targets8_check,$(TARGETS8_DIR)/top.txt,flow/top/settings.tcl) > $(TARGETS8_DIR)/negative_settings.log || true
	grep -q '^FAIL  top/channels' $(TARGETS8_DIR)/negative_settings.log
	@echo "targets-top8-negative: the channel item failed on the six-lane settings, as it must"
	awk '$$1 == "logic_cells" { $$2 = 60000 } { print }' $(TARGETS8_DIR)/lane.txt > $(TARGETS8_DIR)/lane_large.txt
	$(call targets8_check,$(TARGETS8_DIR)/top.txt,$(TOP8_SETTINGS),$(TARGETS8_DIR)/lane_large.txt) > $(TARGETS8_DIR)/negative_large.log || true
	grep -q '^FAIL  planned_size: 8 lanes of 60,000 ' $(TARGETS8_DIR)/negative_large.log
	@echo "targets-top8-negative: the planned-size item failed on lanes of 60,000 placed cells, as it must"
	awk '$$1 == "logic_cells" { $$2 = 29000 } { print }' $(TARGETS8_DIR)/lane.txt > $(TARGETS8_DIR)/lane_planned.txt
	awk '$$1 == "logic_cells" { $$2 = 20000 } { print }' $(TARGETS8_DIR)/top.txt > $(TARGETS8_DIR)/top_planned.txt
	$(call targets8_check,$(TARGETS8_DIR)/top_planned.txt,$(TOP8_SETTINGS),$(TARGETS8_DIR)/lane_planned.txt) > $(TARGETS8_DIR)/planned.log || true
	grep -q '^PASS  planned_size: .* give 252,000, ' $(TARGETS8_DIR)/planned.log
	@echo "targets-top8-negative: the planned-size item passed on 8 x 29,000 + 20,000 = 252,000 placed cells, as it must"

# Floorplan and scan check of the placed top
FLOORPLAN8_DIR := $(TOP8_CHECKS_DIR)/floorplan
FLOORPLAN8_DB ?= $(TOP8_DIR)/detail_place.odb
FLOORPLAN8_DEF ?= $(TOP8_DIR)/placed.def

floorplan-check-top8:
	@test -f $(FLOORPLAN8_DB) || { echo "no database $(FLOORPLAN8_DB)"; exit 1; }
	@mkdir -p $(FLOORPLAN8_DIR)
	$(call check_floorplan,lfs_top8,$(FLOORPLAN8_DB),$(FLOORPLAN8_DIR)/lfs_top8.rpt,$(TOP8_SETTINGS),) \
	  || { grep -h '^FAIL' $(FLOORPLAN8_DIR)/lfs_top8.rpt; tail -n 1 $(FLOORPLAN8_DIR)/lfs_top8.rpt; exit 1; }
	@tail -n 1 $(FLOORPLAN8_DIR)/lfs_top8.rpt

# As floorplan-check-negative, on altered copies of the derivative's placed DEF,
# read with the lane abstract that its layout took (TOP8_LANE_LEF, flow/top/top8.mk)
floorplan-check-top8-negative:
	@test -f $(FLOORPLAN8_DEF) || { echo "no placed DEF $(FLOORPLAN8_DEF)"; exit 1; }
	@test -f $(TOP8_LANE_LEF) || { echo "no lane abstract $(TOP8_LANE_LEF)"; exit 1; }
	@rm -rf $(FLOORPLAN8_DIR)/negative && mkdir -p $(FLOORPLAN8_DIR)/negative
	@cp $(FLOORPLAN8_DEF) $(FLOORPLAN8_DIR)/negative/unaltered.def
	@tclsh scripts/check_floorplan_negative.tcl $(FLOORPLAN8_DEF) $(TOP8_SETTINGS) $(FLOORPLAN8_DIR)/negative
	@status=0; \
	$(call check_floorplan,lfs_top8,$(FLOORPLAN8_DIR)/negative/unaltered.def,$(FLOORPLAN8_DIR)/negative/unaltered.rpt,$(TOP8_SETTINGS),$(TOP8_LANE_LEF)) \
	  || echo "unaltered: $$(tail -n 1 $(FLOORPLAN8_DIR)/negative/unaltered.rpt)"; \
	while read -r name item settings; do \
	  if $(call check_floorplan,lfs_top8,$(FLOORPLAN8_DIR)/negative/$$name.def,$(FLOORPLAN8_DIR)/negative/$$name.rpt,$$settings,$(TOP8_LANE_LEF)); then \
	    echo "$$name: the check passed an altered design"; status=1; \
	  elif grep -q "^FAIL $$item " $(FLOORPLAN8_DIR)/negative/$$name.rpt && grep -q "^PASS $$item " $(FLOORPLAN8_DIR)/negative/unaltered.rpt; then \
	    echo "$$name: fails on $$item as expected"; \
	  else \
	    echo "$$name: no failure on $$item"; status=1; \
	  fi; \
	done < $(FLOORPLAN8_DIR)/negative/cases.txt; \
	exit $$status

# Flat timing at SS and FF on the sign-off netlists and parasitics of the
# derivative and of the ECO lane
FLAT8_DIR := $(TOP8_CHECKS_DIR)/flat
FLAT8_ENVIRONMENT := FLAT_DESIGN=lfs_top8 FLAT_LANES=8

flat-timing-top8:
	$(call flat_corner,SS,$(TOP8_LANE_SIGNOFF_DIR)/layout/final.v,$(TOP8_SIGNOFF_DIR)/layout/final.v,$(TOP8_LANE_SIGNOFF_DIR)/parasitics/$(FLAT_SPEF_SS),$(TOP8_SIGNOFF_DIR)/parasitics/$(FLAT_SPEF_SS),$(FLAT8_ENVIRONMENT),SS,$(FLAT8_DIR))
	$(call flat_corner,FF,$(TOP8_LANE_SIGNOFF_DIR)/layout/final.v,$(TOP8_SIGNOFF_DIR)/layout/final.v,$(TOP8_LANE_SIGNOFF_DIR)/parasitics/$(FLAT_SPEF_FF),$(TOP8_SIGNOFF_DIR)/parasitics/$(FLAT_SPEF_FF),$(FLAT8_ENVIRONMENT),FF,$(FLAT8_DIR))

# Missing parasitics must stop it, as for the six-lane top, and so must a
# lane count other than the derivative's.
flat-timing-top8-negative:
	$(call scan_netlist,$(TOP8_LANE_DB),$(SCAN8_DIR)/lfs_lane.v)
	$(call scan_netlist,$(SCAN8_TOP_DB),$(SCAN8_DIR)/lfs_top8.v)
	@mkdir -p $(FLAT8_DIR)
	! FLAT_CORNER=SS FLAT_LANE_NETLIST=$(SCAN8_DIR)/lfs_lane.v FLAT_TOP_NETLIST=$(SCAN8_DIR)/lfs_top8.v \
	  FLAT_LANE_SPEF=$(FLAT8_DIR)/missing.spef FLAT_TOP_SPEF=$(FLAT8_DIR)/missing.spef FLAT_SDC=constraints/lfs_top.sdc \
	  $(FLAT8_ENVIRONMENT) $(call TIMING_FLAT,scripts/flat_timing.tcl,$(FLAT8_DIR)/negative.log) > /dev/null
	grep -h '^ERROR: missing parasitics' $(FLAT8_DIR)/negative.log
	@echo "flat-timing-top8-negative: the check failed on missing parasitics, as it must"
	! FLAT_CORNER=SS FLAT_LANE_NETLIST=$(SCAN8_DIR)/lfs_lane.v FLAT_TOP_NETLIST=$(SCAN8_DIR)/lfs_top8.v \
	  FLAT_NO_SPEF=1 FLAT_SDC=constraints/lfs_top.sdc FLAT_DESIGN=lfs_top8 FLAT_LANES=6 \
	  $(call TIMING_FLAT,scripts/flat_timing.tcl,$(FLAT8_DIR)/negative_lanes.log) > /dev/null
	grep -h '^ERROR: lfs_top8 holds 8 lanes' $(FLAT8_DIR)/negative_lanes.log
	@echo "flat-timing-top8-negative: the check failed on six lanes expected, as it must"

# Banned instances in the routed top
TOP8_ROUTED_DEF ?= $(TOP8_DIR)/route.def

banned-instances-top8:
	python3 scripts/check_kit_update.py instances --banned $(TOP8_BANNED) $(TOP8_ROUTED_DEF)

banned-instances-top8-negative:
	python3 scripts/check_kit_update_negative.py instances --banned $(TOP8_BANNED) \
	  --layout $(TOP8_ROUTED_DEF) --work $(TOP8_CHECKS_DIR)/banned_negative
