# lfs_top8: the eight-lane derivative, built on the updated kit from its first synthesis

TOP8_RTL := $(TOP_RTL) rtl/top8/lfs_top8.sv
TOP8_NETLIST := $(SYNTH_DIR)/lfs_top8/lfs_top8.v

.PHONY: synth-top8

synth-top8: $(TOP8_NETLIST)

# Synthesis is offered no cell that the kit update bans.
$(SYNTH_DIR)/lfs_top8/inputs.sha256: $(TOP8_RTL) constraints/lfs_top.sdc tools/synth.tcl $(KIT) $(KIT_UPDATE_DIR)/banned_cells.txt FORCE
	$(content_stamp)

$(TOP8_NETLIST): $(SYNTH_DIR)/lfs_top8/inputs.sha256
	SYNTH_TOP=lfs_top8 SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP8_RTL)" \
	SYNTH_SDC=constraints/lfs_top.sdc SYNTH_BLACKBOXES=lfs_lane SYNTH_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(@D))

# Layout
# The derivative runs the top's stage scripts on its own settings, with the updated kit's
# technology LEF, RC table, extraction rules and banned cells, on the ECO lane's abstract
# and timing views.
TOP8_DIR := $(BUILD)/top8
TOP8_SETTINGS := flow/top/settings_lfs_top8.tcl
TOP8_LANE_LEF := $(ECO_TOP_LANE_LEF)
TOP8_LANE_LIB := $(ECO_LANE_DIR)/lfs_lane_SS.lib
TOP8_LANE_LIB_FAST := $(ECO_LANE_DIR)/lfs_lane_FF.lib
TOP8_ENV = TOP_DIR=$(TOP8_DIR) TOP_NETLIST=$(TOP8_NETLIST) TOP_SETTINGS=$(TOP8_SETTINGS) \
  TOP_UPDATED_KIT=$(KIT_UPDATE_DIR) TOP_LANE_LEF=$(TOP8_LANE_LEF) TOP_LANE_LIB=$(TOP8_LANE_LIB) \
  TOP_LANE_LIB_FAST=$(TOP8_LANE_LIB_FAST)

.PHONY: top8-floorplan top8-place top8-cts top8-route top8-gds top8-image top8-bump-sources

top8-floorplan: $(TOP8_DIR)/tapcell.odb
top8-place: $(TOP8_DIR)/detail_place.odb
top8-cts: $(TOP8_DIR)/cts.odb
top8-route: $(TOP8_DIR)/route.odb
top8-gds: $(TOP8_DIR)/lfs_top8.gds

$(TOP8_DIR)/inputs.sha256: $(TOP_SDC) flow/top/common.tcl flow/top/settings.tcl $(TOP8_SETTINGS) flow/common/kit.tcl \
  $(KIT_UPDATE_FILES) FORCE
	$(content_stamp)

$(TOP8_DIR)/%.sha256: flow/top/%.tcl FORCE
	$(content_stamp)

$(TOP8_DIR)/pdn.sha256: flow/top/bumps.tcl
$(TOP8_DIR)/cts.sha256 $(TOP8_DIR)/route.sha256: flow/top/clock_taps.tcl $(TOP8_LANE_LIB_FAST)
$(TOP8_DIR)/route.sha256: $(LAYOUT_HOOKS)

$(TOP8_DIR)/floorplan.odb: $(TOP8_NETLIST) $(TOP8_LANE_LEF) $(TOP8_LANE_LIB) $(TOP8_DIR)/inputs.sha256 $(TOP8_DIR)/floorplan.sha256
	@mkdir -p $(TOP8_DIR)/logs $(TOP8_DIR)/reports
	$(TOP8_ENV) $(call LAYOUT_STAGE,flow/top/floorplan.tcl,$(TOP8_DIR)/logs/floorplan.log,clocked,$(TOP_LAYOUT_ALLOW)) > /dev/null

define top8_stage
$(TOP8_DIR)/$(2).odb: $(TOP8_DIR)/$(1).odb $(TOP8_DIR)/inputs.sha256 $(TOP8_DIR)/$(2).sha256
	$$(TOP8_ENV) $$(call LAYOUT_STAGE,flow/top/$(2).tcl,$(TOP8_DIR)/logs/$(2).log,$(3),$(4)) > /dev/null
endef
$(eval $(call top8_stage,floorplan,pins,clocked,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,pins,pdn,clocked,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,pdn,tapcell,clocked,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,tapcell,scan_swap,clocked,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,scan_swap,global_place,clocked,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,global_place,scan_stitch,clocked timed,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,scan_stitch,repair,clocked timed,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,repair,detail_place,placement power_grid clocked timed,$$(TOP_LAYOUT_ALLOW)))
$(eval $(call top8_stage,detail_place,cts,placement power_grid clocked,$$(TOP_BACKEND_ALLOW)))
$(eval $(call top8_stage,cts,route,placement power_grid clocked routed route_violations,$$(TOP_BACKEND_ALLOW)))

$(TOP8_DIR)/placed.def: $(TOP8_DIR)/detail_place.odb
	@test -s $@

$(TOP8_DIR)/route.def: $(TOP8_DIR)/route.odb
	@test -s $@

# GDS
# Streamed as the six-lane top's, with the updated technology LEF and the ECO lane's GDS.
TOP8_LEFS = $(ECO_TOP_LEFS)

$(TOP8_DIR)/lfs_top8.gds: $(TOP8_DIR)/route.def $(ECO_LANE_GDS) $(TOP8_LANE_LEF) $(KIT_UPDATE_TECH_LEF) flow/top/stream.py
	$(KLAYOUT) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP8_LEFS)" \
	  -rd def_file=$< -rd cells="$(TOP_CELL_GDS)" -rd blocks="$(ECO_LANE_GDS)" \
	  -rd top=lfs_top8 -rd allow_empty='fakeram.*' -rd out=$@ \
	  -r flow/top/stream.py > $(TOP8_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP8_DIR)/logs/gds.log; exit 1; }
	@! grep -i 'warning.*via' $(TOP8_DIR)/logs/gds.log

# Bump sites as power sources for the sign-off configuration, as for the six-lane top
top8-bump-sources: $(TOP8_DIR)/pdn.odb
	$(call bump_sources,$(TOP8_DIR))

# Picture of the routed derivative
# The inset window straddles the top edge of u_lane2 and the spine.
top8-image: $(TOP8_DIR)/lfs_top8.png

$(TOP8_DIR)/lfs_top8.png: $(TOP8_DIR)/route.def $(TOP8_LANE_LEF) flow/common/picture.py
	$(KLAYOUT) -zz -rd def_file=$< -rd lefs="$(TOP8_LEFS)" -rd straps="M8 M9,M7" \
	  -rd inset="300 135 330 165" -rd width=800 -rd out=$@ -r flow/common/picture.py \
	  > $(TOP8_DIR)/logs/image.log 2>&1 || { tail -5 $(TOP8_DIR)/logs/image.log; exit 1; }
	@tail -1 $(TOP8_DIR)/logs/image.log

# Sign-off
# The derivative's run reads the ECO lane's, which goes first.
.PHONY: signoff-top8

signoff-top8: top8-gds
	$(SIGNOFF) run signoff/lfs_top8.toml -j $(or $(SIGNOFF_TOP8_CORES),$(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lfs_top8
