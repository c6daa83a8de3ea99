# lfs_top layout, its pictures and the floorplan check

.PHONY: top-floorplan top-gpl top-place top-cts top-route top-gds top-image top-constrained-negative lane-image floorplan-check floorplan-check-negative top-bump-sources

TOP_DIR := $(BUILD)/top
TOP_SDC := constraints/lfs_top.sdc
# The top is laid out on a lane abstract of its own, made from the routed lane,
# that leaves the pins open. It is named outright. An earlier version took
# the lane's own LEF until the routed lane existed, but make decides that when
# it reads this file: a make that routes the lane on the way, or a make below
# one that started before the lane was routed (the export hands the choice
# down), laid the whole top out on the lane's own LEF, and its routing failed.
TOP_LANE_LEF ?= $(TOP_DIR)/lfs_lane.lef
TOP_LANE_LIB ?= $(LANE_DIR)/lfs_lane_SS.lib
TOP_LANE_LIB_FAST ?= $(LANE_DIR)/lfs_lane_FF.lib
export TOP_DIR TOP_NETLIST TOP_SDC TOP_LANE_LEF TOP_LANE_LIB TOP_LANE_LIB_FAST TOOL_THREADS

top-floorplan: $(TOP_DIR)/tapcell.odb
top-gpl: $(TOP_DIR)/scan_stitch.odb
top-place: $(TOP_DIR)/detail_place.odb
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-gds: $(TOP_DIR)/lfs_top.gds

# Lane abstract for routing
# The abstract is replaced only when its content changes, so the top's stages after it
# are not redone for an unchanged lane.
$(TOP_DIR)/lane_abstract.sha256: $(LANE_DIR)/5_route.odb flow/top/lane_abstract.tcl flow/top/pin_shapes.py $(LAYOUT_HOOKS) FORCE
	$(content_stamp)

$(TOP_DIR)/lfs_lane.lef: $(TOP_DIR)/lane_abstract.sha256
	@mkdir -p $(TOP_DIR)/logs
	LANE_EDGE_LEF=$(TOP_DIR)/lfs_lane_edge.lef $(LAYOUT) -log $(TOP_DIR)/logs/lane_abstract.log flow/top/lane_abstract.tcl > /dev/null
	python3 flow/top/pin_shapes.py $(TOP_DIR)/lfs_lane_edge.lef $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch -r $@ $<; else mv $@.new $@; fi

# Stages
# Each stage reads the database of the stage before it and writes its own.
$(TOP_DIR)/inputs.sha256: $(TOP_SDC) flow/top/common.tcl flow/top/settings.tcl flow/common/kit.tcl FORCE
	$(content_stamp)

$(TOP_DIR)/%.sha256: flow/top/%.tcl FORCE
	$(content_stamp)

$(TOP_DIR)/pdn.sha256: flow/top/bumps.tcl
$(TOP_DIR)/cts.sha256 $(TOP_DIR)/route.sha256: flow/top/clock_taps.tcl $(TOP_LANE_LIB_FAST)
$(TOP_DIR)/route.sha256: $(LAYOUT_HOOKS)

# A stage fails on its own end checks, and on anything dropped or guessed but the codes
# allowed for the top.
$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_DIR)/inputs.sha256 $(TOP_DIR)/floorplan.sha256
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call LAYOUT_STAGE,flow/top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log,clocked,$(TOP_LAYOUT_ALLOW)) > /dev/null

define top_stage
$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(1).odb $(TOP_DIR)/inputs.sha256 $(TOP_DIR)/$(2).sha256
	$$(call LAYOUT_STAGE,flow/top/$(2).tcl,$(TOP_DIR)/logs/$(2).log,$(3),$$(TOP_LAYOUT_ALLOW)) > /dev/null
endef
define top_backend_stage
$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(1).odb $(TOP_DIR)/inputs.sha256 $(TOP_DIR)/$(2).sha256
	$$(call LAYOUT_STAGE,flow/top/$(2).tcl,$(TOP_DIR)/logs/$(2).log,$(3),$$(TOP_BACKEND_ALLOW)) > /dev/null
endef
$(eval $(call top_stage,floorplan,pins,clocked))
$(eval $(call top_stage,pins,pdn,clocked))
$(eval $(call top_stage,pdn,tapcell,clocked))
$(eval $(call top_stage,tapcell,scan_swap,clocked))
$(eval $(call top_stage,scan_swap,global_place,clocked))
$(eval $(call top_stage,global_place,scan_stitch,clocked timed))
$(eval $(call top_stage,scan_stitch,repair,clocked timed))
$(eval $(call top_stage,repair,detail_place,placement power_grid clocked timed))
$(eval $(call top_backend_stage,detail_place,cts,placement power_grid clocked))
$(eval $(call top_backend_stage,cts,route,placement power_grid clocked routed route_violations))

$(TOP_DIR)/placed.def: $(TOP_DIR)/detail_place.odb
	@test -s $@

$(TOP_DIR)/cts.def: $(TOP_DIR)/cts.odb
	@test -s $@

# Negative test of the stages' own check on constraints
top-constrained-negative: $(TOP_DIR)/cts.odb
	$(LAYOUT) -log $(TOP_DIR)/logs/constrained_negative.log flow/top/constrained_negative.tcl > /dev/null
	@grep -h 'as expected' $(TOP_DIR)/logs/constrained_negative.log

$(TOP_DIR)/route.def: $(TOP_DIR)/route.odb
	@test -s $@

# GDS
# KLayout streams the routed DEF with the kit's cells and merges the lanes' own GDS. The
# mode-info macros have no layout in the kit and stay empty.
TOP_LANE_GDS ?= $(LANE_DIR)/lfs_lane.gds
TOP_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_STREAM_LEFS = $(TOP_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R,$(TOP_KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(TOP_KIT_DIR)/lef/fakeram7_128x64.lef $(abspath $(TOP_LANE_LEF))
TOP_CELL_GDS = $(foreach flavour,L R,$(TOP_KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_DIR)/lfs_top.gds: $(TOP_DIR)/route.def $(TOP_LANE_GDS) $(TOP_LANE_LEF) flow/top/stream.py
	$(KLAYOUT) -zz -rd tech=$(TOP_KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_STREAM_LEFS)" \
	  -rd def_file=$< -rd cells="$(TOP_CELL_GDS)" -rd blocks="$(TOP_LANE_GDS)" \
	  -rd top=lfs_top -rd allow_empty='fakeram.*' -rd out=$@ \
	  -r flow/top/stream.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@! grep -i 'warning.*via' $(TOP_DIR)/logs/gds.log

# Bump sites as power sources for the sign-off configuration
# A bump pad sits on its strap over the pad's whole length, so each site feeds the strap at
# points 2 um apart along it.
# $(call bump_sources,layout folder)
define bump_sources
	@pad=$$(awk '$$2 == "bump_pad_size" { print $$3 }' flow/top/bumps.tcl); \
	for net in VDD VSS; do \
	  awk -v net=$$net -v pad=$$pad '$$1 == net { for (d = -pad / 2; d <= pad / 2 + 1e-6; d += 2) \
	      list = list (list == "" ? "" : ", ") sprintf("[\"%s\", %s, %.3f]", $$2, $$3, $$4 + d) } \
	    END { printf("sources.%s = [%s]\n", net, list) }' $(1)/bump_sites.txt; \
	done
endef

top-bump-sources: $(TOP_DIR)/pdn.odb
	$(call bump_sources,$(TOP_DIR))

# Pictures
# OpenROAD draws them from the DEF, because it cannot read the router's databases.
OPENROAD ?= openroad
IMAGE_WIDTH ?= 800
LANE_PLACED_DEF ?= $(LANE_DIR)/3_place.def

top-image: $(TOP_DIR)/lfs_top.png
lane-image: $(TOP_DIR)/lfs_lane.png

# The top's picture shows the routed layout once there is one, else the placed one.
TOP_IMAGE_DEF = $(if $(wildcard $(TOP_DIR)/route.def),$(TOP_DIR)/route.def,$(TOP_DIR)/placed.def)

# The inset window straddles the top edge of u_lane2 and the spine.
$(TOP_DIR)/lfs_top.png: $(TOP_IMAGE_DEF) $(TOP_LANE_LEF) flow/common/picture.py
	@mkdir -p $(TOP_DIR)/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd lefs="$(TOP_STREAM_LEFS)" -rd straps="M8 M9,M7" \
	  -rd inset="300 135 330 165" -rd width=800 -rd out=$@ -r flow/common/picture.py \
	  > $(TOP_DIR)/logs/image.log 2>&1 || { tail -5 $(TOP_DIR)/logs/image.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/image.log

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
