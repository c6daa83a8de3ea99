# Kit-update ECO of both routed levels, its sign-off and its own checks

.PHONY: kit-update eco-lane eco-lane-views eco-top signoff-eco-lane signoff-eco-top \
        kit-update-check kit-update-check-negative banned-instances banned-instances-negative

ECO_DIR := $(BUILD)/eco
KIT_UPDATE_DIR := $(ECO_DIR)/kit_update
ECO_LANE_DIR := $(ECO_DIR)/lane
ECO_TOP_DIR := $(ECO_DIR)/top
export KIT_UPDATE_DIR

# Updated kit
# The patched copies of the platform's files and the banned cells are written
# outside the repository. For the installed kit the specification's Kit update
# section counts 96 SLVT cells and 80 AOI and OAI cells, and any other count
# stops the script.
KIT_UPDATE_TECH_LEF := $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef
KIT_UPDATE_FILES := $(KIT_UPDATE_TECH_LEF) $(addprefix $(KIT_UPDATE_DIR)/,rcx_patterns.rules setRC.tcl banned_cells.txt)
KIT_INSTALLED := $(KIT_DIR)/config.mk $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*))

kit-update: $(KIT_UPDATE_FILES)

$(ECO_DIR)/kit_update.sha256: eco/kit_update.py $(KIT_INSTALLED) FORCE
	$(content_stamp)

$(KIT_UPDATE_FILES) &: $(ECO_DIR)/kit_update.sha256
	python3 eco/kit_update.py --platform $(KIT_DIR) --out $(KIT_UPDATE_DIR) --expect-slvt 96 --expect-staged 80

# Lane
# The frozen database is copied first, so that nothing is written beside it.
ECO_LANE_DB := $(ECO_LANE_DIR)/5_route.odb
ECO_LANE_DEF := $(ECO_LANE_DIR)/lfs_lane.def
ECO_LANE_GDS := $(ECO_LANE_DIR)/lfs_lane.gds
ECO_LANE_VIEWS := $(ECO_LANE_DIR)/lfs_lane.lef $(foreach corner,SS TT FF,$(ECO_LANE_DIR)/lfs_lane_$(corner).lib)

eco-lane: $(ECO_LANE_DB) $(ECO_LANE_GDS)
eco-lane-views: $(ECO_LANE_VIEWS)

$(ECO_LANE_DIR)/start.odb: $(LANE_DIR)/5_route.odb
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@

$(ECO_LANE_DIR)/eco.sha256: eco/lane.tcl eco/common.tcl flow/lane/corners.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(ECO_LANE_DIR)/views.sha256: eco/lane_views.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(ECO_LANE_DB) $(ECO_LANE_DEF) $(ECO_LANE_DIR)/lfs_lane.v &: $(ECO_LANE_DIR)/start.odb $(KIT_UPDATE_FILES) $(ECO_LANE_DIR)/eco.sha256
	ECO_START=$< ECO_OUT=$(ECO_LANE_DIR) $(call LAYOUT_STAGE,eco/lane.tcl,$(ECO_LANE_DIR)/logs/eco.log,placement power_grid clocked timed routed route_violations,$(LANE_LAYOUT_ALLOW)) > /dev/null
	@cat $(ECO_LANE_DIR)/reports/eco.txt

# The GDS is streamed as the lane's, with the updated technology LEF.
ECO_LANE_LEFS = $(abspath $(KIT_UPDATE_TECH_LEF)) $(filter-out %/asap7_tech_1x_201209.lef,$(LANE_LEFS))

$(ECO_LANE_GDS): $(ECO_LANE_DEF) $(KIT_UPDATE_TECH_LEF) flow/lane/stream.py
	$(KLAYOUT) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_LANE_LEFS)" -rd def_file=$< \
	  -rd cells="$(LANE_CELL_GDS)" -rd top=lfs_lane -rd black_boxes='fakeram.*' -rd out=$@ \
	  -r flow/lane/stream.py > $(ECO_LANE_DIR)/logs/gds.log 2>&1 || { tail -5 $(ECO_LANE_DIR)/logs/gds.log; exit 1; }
	@! grep -i 'warning.*via' $(ECO_LANE_DIR)/logs/gds.log
	@tail -1 $(ECO_LANE_DIR)/logs/gds.log

# Each corner's view in a session of its own; the slow one writes the LEF.
$(ECO_LANE_DIR)/lfs_lane.lef $(ECO_LANE_DIR)/lfs_lane_SS.lib &: $(ECO_LANE_DB) $(KIT_UPDATE_FILES) $(ECO_LANE_DIR)/views.sha256
	ECO_OUT=$(ECO_LANE_DIR) LANE_CORNER=SS $(call LAYOUT_STAGE,eco/lane_views.tcl,$(ECO_LANE_DIR)/logs/views_SS.log,clocked timed) > /dev/null

$(ECO_LANE_DIR)/lfs_lane_TT.lib $(ECO_LANE_DIR)/lfs_lane_FF.lib: $(ECO_LANE_DIR)/lfs_lane_%.lib: $(ECO_LANE_DB) $(KIT_UPDATE_FILES) $(ECO_LANE_DIR)/views.sha256
	ECO_OUT=$(ECO_LANE_DIR) LANE_CORNER=$* $(call LAYOUT_STAGE,eco/lane_views.tcl,$(ECO_LANE_DIR)/logs/views_$*.log,clocked timed) > /dev/null

# Top
# The top takes the ECO lane's views, and an abstract of the ECO lane made as
# the top's own lane abstract is made.
ECO_TOP_DB := $(ECO_TOP_DIR)/route.odb
ECO_TOP_DEF := $(ECO_TOP_DIR)/lfs_top.def
ECO_TOP_GDS := $(ECO_TOP_DIR)/lfs_top.gds
ECO_TOP_LANE_LEF := $(ECO_TOP_DIR)/lfs_lane.lef

eco-top: $(ECO_TOP_DB) $(ECO_TOP_GDS)

$(ECO_TOP_DIR)/start.odb: $(TOP_DIR)/route.odb
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@

$(ECO_TOP_LANE_LEF): $(ECO_LANE_DB) flow/top/lane_abstract.tcl flow/top/pin_shapes.py
	@mkdir -p $(@D)/logs
	LANE_DIR=$(ECO_LANE_DIR) LANE_EDGE_LEF=$(ECO_TOP_DIR)/lfs_lane_edge.lef \
	  $(LAYOUT) -log $(ECO_TOP_DIR)/logs/lane_abstract.log flow/top/lane_abstract.tcl > /dev/null
	python3 flow/top/pin_shapes.py $(ECO_TOP_DIR)/lfs_lane_edge.lef $@

$(ECO_TOP_DIR)/eco.sha256: eco/top.tcl eco/common.tcl flow/top/common.tcl flow/top/settings.tcl flow/top/clock_taps.tcl \
  $(TOP_SDC) $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(ECO_TOP_DB) $(ECO_TOP_DEF) $(ECO_TOP_DIR)/lfs_top.v $(ECO_TOP_DIR)/frozen.v &: $(ECO_TOP_DIR)/start.odb $(ECO_TOP_LANE_LEF) $(ECO_LANE_VIEWS) \
  $(KIT_UPDATE_FILES) $(ECO_TOP_DIR)/eco.sha256
	ECO_START=$< ECO_OUT=$(ECO_TOP_DIR) TOP_DIR=$(ECO_TOP_DIR) TOP_LANE_LEF=$(ECO_TOP_LANE_LEF) \
	  TOP_LANE_LIB=$(ECO_LANE_DIR)/lfs_lane_SS.lib TOP_LANE_LIB_FAST=$(ECO_LANE_DIR)/lfs_lane_FF.lib \
	  $(call LAYOUT_STAGE,eco/top.tcl,$(ECO_TOP_DIR)/logs/eco.log,placement power_grid clocked routed route_violations,$(TOP_BACKEND_ALLOW)) > /dev/null
	@cat $(ECO_TOP_DIR)/reports/eco.txt

ECO_TOP_LEFS = $(abspath $(KIT_UPDATE_TECH_LEF)) $(filter-out %/asap7_tech_1x_201209.lef %/lfs_lane.lef,$(TOP_STREAM_LEFS)) $(abspath $(ECO_TOP_LANE_LEF))

$(ECO_TOP_GDS): $(ECO_TOP_DEF) $(ECO_LANE_GDS) $(ECO_TOP_LANE_LEF) $(KIT_UPDATE_TECH_LEF) flow/top/stream.py
	$(KLAYOUT) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_TOP_LEFS)" \
	  -rd def_file=$< -rd cells="$(TOP_CELL_GDS)" -rd blocks="$(ECO_LANE_GDS)" \
	  -rd top=lfs_top -rd allow_empty='fakeram.*' -rd out=$@ \
	  -r flow/top/stream.py > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@! grep -i 'warning.*via' $(ECO_TOP_DIR)/logs/gds.log

# Sign-off
# The top's run reads the ECO lane's, so the lane goes first.
signoff-eco-lane: $(ECO_LANE_GDS) $(ECO_LANE_VIEWS)
	$(SIGNOFF) run signoff/lfs_lane_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_lane

signoff-eco-top: $(ECO_TOP_GDS)
	$(SIGNOFF) run signoff/lfs_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_top

# Own checks
# The patched files must differ from the installed ones by exactly 10% on M2
# to M5 and nowhere else, and the banned list must be the specification's.
# No level may hold a banned instance. Each negative target alters a copy and
# must see the check fail on the item that the change breaks.
ECO_CHECK_DIR := $(ECO_DIR)/checks

kit-update-check: $(KIT_UPDATE_FILES)
	python3 scripts/check_kit_update.py kit --installed $(KIT_DIR) --patched $(KIT_UPDATE_DIR) --spec doc/specification.rst

kit-update-check-negative: $(KIT_UPDATE_FILES)
	python3 scripts/check_kit_update_negative.py kit --installed $(KIT_DIR) --patched $(KIT_UPDATE_DIR) \
	  --spec doc/specification.rst --work $(ECO_CHECK_DIR)/kit_negative

banned-instances: $(KIT_UPDATE_FILES) $(ECO_LANE_DEF) $(ECO_TOP_DEF)
	python3 scripts/check_kit_update.py instances --banned $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_LANE_DEF) $(ECO_TOP_DEF)

banned-instances-negative: $(KIT_UPDATE_FILES) $(ECO_LANE_DEF)
	python3 scripts/check_kit_update_negative.py instances --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --layout $(ECO_LANE_DEF) --work $(ECO_CHECK_DIR)/instances_negative

# The split of banned AOI and OAI cells, which the frozen layouts never
# needed, is tried on a netlist of one instance of each such R cell and
# proved equal to it through the kit's cell models. The negative target
# turns one NOR3 of the split netlist into an OR3, which must fail the proof.
SWAP_TEST_DIR := $(ECO_CHECK_DIR)/swap
STDCELL_MODELS := $(foreach group,AO OA SIMPLE INVBUF,$(KIT_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
swap_proof = yosys -p "read_verilog $(SWAP_TEST_DIR)/models.v; read_verilog $(SWAP_TEST_DIR)/before.v; rename swap_test gold; \
  read_verilog $(1); rename swap_test gate; hierarchy -check; proc; flatten; opt_clean; \
  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status -assert" > $(2) 2>&1

.PHONY: eco-swap-test eco-swap-test-negative

$(SWAP_TEST_DIR)/after.v: $(KIT_UPDATE_FILES) eco/swap_test.tcl eco/common.tcl
	@mkdir -p $(@D)
	SWAP_TEST_DIR=$(@D) $(LAYOUT) -log $(@D)/split.log eco/swap_test.tcl > /dev/null
	@grep -h '^swap test:' $(@D)/split.log

# The models without their timing blocks and primitives, which the reader does not take
$(SWAP_TEST_DIR)/models.v: $(STDCELL_MODELS)
	@mkdir -p $(@D)
	sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' -e '/^primitive\b/,/^endprimitive\b/d' $^ > $@

eco-swap-test: $(SWAP_TEST_DIR)/after.v $(SWAP_TEST_DIR)/models.v
	$(call swap_proof,$(SWAP_TEST_DIR)/after.v,$(SWAP_TEST_DIR)/proof.log) || { tail -5 $(SWAP_TEST_DIR)/proof.log; exit 1; }
	@grep -h 'Of those cells' $(SWAP_TEST_DIR)/proof.log

eco-swap-test-negative: $(SWAP_TEST_DIR)/after.v $(SWAP_TEST_DIR)/models.v
	sed '0,/NOR3x1_ASAP7_75t_R/s//OR3x1_ASAP7_75t_R/' $(SWAP_TEST_DIR)/after.v > $(SWAP_TEST_DIR)/wrong.v
	! cmp -s $(SWAP_TEST_DIR)/after.v $(SWAP_TEST_DIR)/wrong.v
	! $(call swap_proof,$(SWAP_TEST_DIR)/wrong.v,$(SWAP_TEST_DIR)/wrong.log)
	@grep -h 'ERROR' $(SWAP_TEST_DIR)/wrong.log
	@echo "eco-swap-test-negative: the proof failed on the altered split, as it must"
