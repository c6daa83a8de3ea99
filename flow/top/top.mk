# lfs_top layout through placement, its picture and the floorplan check

.PHONY: top-floorplan top-gpl top-place top-image lane-image floorplan-check floorplan-check-negative top-bump-sources

TOP_DIR := $(BUILD)/top
TOP_SDC := constraints/lfs_top.sdc
TOP_LANE_LEF ?= $(LANE_DIR)/lfs_lane.lef
TOP_LANE_LIB ?= $(LANE_DIR)/lfs_lane_SS.lib
export TOP_DIR TOP_NETLIST TOP_SDC TOP_LANE_LEF TOP_LANE_LIB TOOL_THREADS

top-floorplan: $(TOP_DIR)/tapcell.odb
top-gpl: $(TOP_DIR)/scan_stitch.odb
top-place: $(TOP_DIR)/detail_place.odb

# Stages
# Each stage reads the database of the stage before it and writes its own.
$(TOP_DIR)/inputs.sha256: $(TOP_SDC) flow/top/common.tcl flow/top/settings.tcl flow/common/kit.tcl FORCE
	$(content_stamp)

$(TOP_DIR)/%.sha256: flow/top/%.tcl FORCE
	$(content_stamp)

$(TOP_DIR)/pdn.sha256: flow/top/bumps.tcl

# A stage fails on its own end checks, and on anything dropped or guessed but the codes
# allowed for the top.
$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_DIR)/inputs.sha256 $(TOP_DIR)/floorplan.sha256
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call LAYOUT_STAGE,flow/top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log,clocked,$(TOP_LAYOUT_ALLOW)) > /dev/null

define top_stage
$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(1).odb $(TOP_DIR)/inputs.sha256 $(TOP_DIR)/$(2).sha256
	$$(call LAYOUT_STAGE,flow/top/$(2).tcl,$(TOP_DIR)/logs/$(2).log,$(3),$$(TOP_LAYOUT_ALLOW)) > /dev/null
endef
$(eval $(call top_stage,floorplan,pins,clocked))
$(eval $(call top_stage,pins,pdn,clocked))
$(eval $(call top_stage,pdn,tapcell,clocked))
$(eval $(call top_stage,tapcell,scan_swap,clocked))
$(eval $(call top_stage,scan_swap,global_place,clocked))
$(eval $(call top_stage,global_place,scan_stitch,clocked timed))
$(eval $(call top_stage,scan_stitch,repair,clocked timed))
$(eval $(call top_stage,repair,detail_place,placement power_grid clocked timed))

$(TOP_DIR)/placed.def: $(TOP_DIR)/detail_place.odb
	@test -s $@

# Bump sites as power sources for the sign-off configuration
top-bump-sources: $(TOP_DIR)/pdn.odb
	@for net in VDD VSS; do \
	  awk -v net=$$net '$$1 == net { list = list (list == "" ? "" : ", ") sprintf("[\"%s\", %s, %s]", $$2, $$3, $$4) } \
	    END { printf("sources.%s = [%s]\n", net, list) }' $(TOP_DIR)/bump_sites.txt; \
	done

# Pictures
# OpenROAD draws them from the DEF, because it cannot read the router's databases.
OPENROAD ?= openroad
IMAGE_WIDTH ?= 800
LANE_PLACED_DEF ?= $(LANE_DIR)/3_place.def

top-image: $(TOP_DIR)/lfs_top.png
lane-image: $(TOP_DIR)/lfs_lane.png

$(TOP_DIR)/lfs_top.png: $(TOP_DIR)/placed.def $(TOP_LANE_LEF) flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(TOP_LANE_LEF)" IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_DENSITY=1 \
	  $(OPENROAD) -no_splash -exit -threads $(TOOL_THREADS) flow/top/image.tcl > $(TOP_DIR)/logs/image.log 2>&1
	@test -s $@

$(TOP_DIR)/lfs_lane.png: $(LANE_PLACED_DEF) flow/top/image.tcl
	@mkdir -p $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS= IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_DENSITY=0 \
	  $(OPENROAD) -no_splash -exit -threads $(TOOL_THREADS) flow/top/image.tcl > $(TOP_DIR)/logs/lane_image.log 2>&1
	@test -s $@

# Floorplan and scan check
# Each level's placed database is held to its targets; the run fails on any miss.
LANE_PLACED_DB ?= $(LANE_DIR)/3_place.odb
CHECK_DIR := $(TOP_DIR)/floorplan_check
check_floorplan = CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_LIMITS=signoff/$(1).limits.toml \
  CHECK_REPORT=$(3) CHECK_SETTINGS=$(4) CHECK_LEFS="$(5)" \
  $(LAYOUT) -log $(3:.rpt=.log) scripts/check_floorplan.tcl > /dev/null

floorplan-check: $(TOP_DIR)/detail_place.odb $(LANE_PLACED_DB) scripts/check_floorplan.tcl
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_floorplan,lfs_top,$(TOP_DIR)/detail_place.odb,$(CHECK_DIR)/lfs_top.rpt,flow/top/settings.tcl,) || status=1; \
	$(call check_floorplan,lfs_lane,$(LANE_PLACED_DB),$(CHECK_DIR)/lfs_lane.rpt,,) || status=1; \
	tail -n 1 $(CHECK_DIR)/lfs_top.rpt $(CHECK_DIR)/lfs_lane.rpt; \
	grep -h '^FAIL' $(CHECK_DIR)/*.rpt || true; \
	exit $$status

# Negative test of the check: each altered copy of the top's placed DEF must fail on the
# item that the change breaks, and that item must pass on the unaltered copy.
NEGATIVE_DIR := $(CHECK_DIR)/negative

floorplan-check-negative: $(TOP_DIR)/placed.def scripts/check_floorplan.tcl scripts/check_floorplan_negative.tcl
	@rm -rf $(NEGATIVE_DIR) && mkdir -p $(NEGATIVE_DIR)
	@cp $< $(NEGATIVE_DIR)/unaltered.def
	@tclsh scripts/check_floorplan_negative.tcl $< flow/top/settings.tcl $(NEGATIVE_DIR)
	@status=0; \
	$(call check_floorplan,lfs_top,$(NEGATIVE_DIR)/unaltered.def,$(NEGATIVE_DIR)/unaltered.rpt,flow/top/settings.tcl,$(TOP_LANE_LEF)) \
	  || echo "unaltered: $$(tail -n 1 $(NEGATIVE_DIR)/unaltered.rpt)"; \
	while read -r name item settings; do \
	  if $(call check_floorplan,lfs_top,$(NEGATIVE_DIR)/$$name.def,$(NEGATIVE_DIR)/$$name.rpt,$$settings,$(TOP_LANE_LEF)); then \
	    echo "$$name: the check passed an altered design"; status=1; \
	  elif grep -q "^FAIL $$item " $(NEGATIVE_DIR)/$$name.rpt && grep -q "^PASS $$item " $(NEGATIVE_DIR)/unaltered.rpt; then \
	    echo "$$name: fails on $$item as expected"; \
	  else \
	    echo "$$name: no failure on $$item"; status=1; \
	  fi; \
	done < $(NEGATIVE_DIR)/cases.txt; \
	exit $$status
