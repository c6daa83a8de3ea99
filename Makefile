# mottramite-lfs build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build

include tools/tools.mk

.PHONY: synth-lane synth-top lane-floorplan lane-gpl lane-place lane-abstract FORCE

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
KIT := flow/common/kit.tcl flow/common/views.tcl

# Content stamps
# A stamp holds a hash of its inputs' contents and of the tool versions, and
# is rewritten only when that hash changes. Targets depend on stamps, so a
# fresh checkout with new file dates rebuilds nothing that is unchanged.
define content_stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum $(filter-out FORCE,$^); } 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
LANE_NETLIST := $(SYNTH_DIR)/lfs_lane/lfs_lane.v
TOP_NETLIST := $(SYNTH_DIR)/lfs_top/lfs_top.v

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SYNTH_DIR)/lfs_lane/inputs.sha256: $(LANE_RTL) constraints/lfs_lane.sdc tools/synth.tcl $(KIT) FORCE
	$(content_stamp)

$(SYNTH_DIR)/lfs_top/inputs.sha256: $(TOP_RTL) constraints/lfs_top.sdc tools/synth.tcl $(KIT) FORCE
	$(content_stamp)

$(LANE_NETLIST): $(SYNTH_DIR)/lfs_lane/inputs.sha256
	SYNTH_TOP=lfs_lane SYNTH_OUT=$(@D) SYNTH_RTL="$(LANE_RTL)" \
	SYNTH_SDC=constraints/lfs_lane.sdc SYNTH_BLACKBOXES= \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(@D))

# The lanes are hardened apart, so the top is built with them as black boxes.
$(TOP_NETLIST): $(SYNTH_DIR)/lfs_top/inputs.sha256
	SYNTH_TOP=lfs_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=constraints/lfs_top.sdc SYNTH_BLACKBOXES=lfs_lane \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(@D))

# Lane layout
LANE_DIR := $(BUILD)/lane
export LANE_NETLIST
export LANE_DIR
export LANE_SDC := constraints/lfs_lane.sdc

lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-gpl: $(LANE_DIR)/2_gpl.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-abstract: $(LANE_DIR)/lfs_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/lfs_lane_$(corner).lib)

$(LANE_DIR)/floorplan.sha256: flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/lane/scan_swap.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/gpl.sha256: flow/lane/gpl.tcl flow/lane/scan_stitch.tcl flow/lane/scan_enable_tree.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/place.sha256: flow/lane/place.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/abstract.sha256: flow/lane/abstract.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/1_floorplan.odb: $(LANE_NETLIST) $(LANE_DIR)/floorplan.sha256
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	$(call LAYOUT_STAGE,flow/lane/floorplan.tcl,$(LANE_DIR)/logs/1_floorplan.log,clocked) > /dev/null

$(LANE_DIR)/2_gpl.odb: $(LANE_DIR)/1_floorplan.odb $(LANE_DIR)/gpl.sha256
	$(call LAYOUT_STAGE,flow/lane/gpl.tcl,$(LANE_DIR)/logs/2_gpl.log,clocked timed) > /dev/null

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/2_gpl.odb $(LANE_DIR)/place.sha256
	$(call LAYOUT_STAGE,flow/lane/place.tcl,$(LANE_DIR)/logs/3_place.log,placement power_grid clocked timed) > /dev/null
	@cat $(LANE_DIR)/reports/3_place.txt $(LANE_DIR)/reports/3_place_func.txt

# The slow corner's session also writes the LEF.
$(LANE_DIR)/lfs_lane.lef $(LANE_DIR)/lfs_lane_SS.lib &: $(LANE_DIR)/3_place.odb $(LANE_DIR)/abstract.sha256
	LANE_CORNER=SS $(call LAYOUT_STAGE,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_SS.log,clocked timed) > /dev/null

$(LANE_DIR)/lfs_lane_TT.lib $(LANE_DIR)/lfs_lane_FF.lib: $(LANE_DIR)/lfs_lane_%.lib: $(LANE_DIR)/3_place.odb $(LANE_DIR)/abstract.sha256
	LANE_CORNER=$* $(call LAYOUT_STAGE,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_$*.log,clocked timed) > /dev/null

-include flow/top/top.mk
