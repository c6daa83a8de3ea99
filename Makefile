# mottramite-lfs build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build

include tools/tools.mk

.PHONY: synth-lane synth-top lane-floorplan lane-gpl lane-place lane-cts lane-route lane-gds lane-route-image lane-abstract FORCE

# Sources
# The lane takes only the common files it uses, so that a change to the top's
# reset or synchronizers leaves the hardened lane as it is.
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := rtl/common/lfs_clock_gate.sv rtl/common/lfs_ram_256x128.sv rtl/common/lfs_ram_256x32.sv \
  $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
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
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-gds: $(LANE_DIR)/lfs_lane.gds
lane-abstract: $(LANE_DIR)/lfs_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/lfs_lane_$(corner).lib)

$(LANE_DIR)/floorplan.sha256: flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/lane/scan_swap.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/gpl.sha256: flow/lane/gpl.tcl flow/lane/scan_stitch.tcl flow/lane/scan_enable_tree.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/place.sha256: flow/lane/place.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/cts.sha256: flow/lane/cts.tcl flow/lane/corners.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
	$(content_stamp)

$(LANE_DIR)/route.sha256: flow/lane/route.tcl flow/lane/corners.tcl constraints/lfs_lane.sdc $(KIT) tools/layout_stage.tcl FORCE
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

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/3_place.odb $(LANE_DIR)/cts.sha256
	$(call LAYOUT_STAGE,flow/lane/cts.tcl,$(LANE_DIR)/logs/4_cts.log,placement power_grid clocked timed,$(LANE_LAYOUT_ALLOW)) > /dev/null
	@cat $(LANE_DIR)/reports/4_cts.txt $(LANE_DIR)/reports/4_cts_sram_clock.txt

$(LANE_DIR)/5_route.odb $(LANE_DIR)/5_route.def &: $(LANE_DIR)/4_cts.odb $(LANE_DIR)/route.sha256
	$(call LAYOUT_STAGE,flow/lane/route.tcl,$(LANE_DIR)/logs/5_route.log,placement power_grid clocked timed routed route_violations,$(LANE_LAYOUT_ALLOW)) > /dev/null
	@cat $(LANE_DIR)/reports/5_route.txt

# The GDS is streamed by KLayout from the routed DEF, with the kit's cell
# layouts and the layer map of the platform's technology file. The SRAM
# macros have no layout in the kit and stay empty cells. KLayout only warns
# where it drops a via, so the log is searched for that too.
KLAYOUT ?= klayout
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LANE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32,$(KIT_DIR)/lef/$(macro).lef)
LANE_CELL_GDS = $(foreach flavour,L R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(LANE_DIR)/lfs_lane.gds: $(LANE_DIR)/5_route.def flow/lane/stream.py
	$(KLAYOUT) -zz -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(LANE_LEFS)" -rd def_file=$< \
	  -rd cells="$(LANE_CELL_GDS)" -rd top=lfs_lane -rd black_boxes='fakeram.*' -rd out=$@ \
	  -r flow/lane/stream.py > $(LANE_DIR)/logs/6_gds.log 2>&1 || { tail -5 $(LANE_DIR)/logs/6_gds.log; exit 1; }
	@! grep -i 'warning.*via' $(LANE_DIR)/logs/6_gds.log
	@tail -1 $(LANE_DIR)/logs/6_gds.log

# Picture of the routed lane: macros, cells and straps from the DEF, drawn by KLayout
lane-route-image: $(LANE_DIR)/lfs_lane_routed.png

$(LANE_DIR)/lfs_lane_routed.png: $(LANE_DIR)/5_route.def flow/common/picture.py
	@mkdir -p $(LANE_DIR)/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd lefs="$(LANE_LEFS)" -rd straps="M6,M5" -rd label_macros=1 \
	  -rd width=600 -rd out=$@ -r flow/common/picture.py > $(LANE_DIR)/logs/route_image.log 2>&1 \
	  || { tail -5 $(LANE_DIR)/logs/route_image.log; exit 1; }
	@tail -1 $(LANE_DIR)/logs/route_image.log

# The slow corner's session also writes the LEF.
$(LANE_DIR)/lfs_lane.lef $(LANE_DIR)/lfs_lane_SS.lib &: $(LANE_DIR)/5_route.odb $(LANE_DIR)/abstract.sha256
	LANE_CORNER=SS $(call LAYOUT_STAGE,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_SS.log,clocked timed) > /dev/null

$(LANE_DIR)/lfs_lane_TT.lib $(LANE_DIR)/lfs_lane_FF.lib: $(LANE_DIR)/lfs_lane_%.lib: $(LANE_DIR)/5_route.odb $(LANE_DIR)/abstract.sha256
	LANE_CORNER=$* $(call LAYOUT_STAGE,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_$*.log,clocked timed) > /dev/null

# Lane equivalence
# The netlist after global placement, with the scan flops and chains in, is
# proved equal to the RTL in function mode (scan_en held low). The scan
# outputs are left out on both sides, because the RTL ties them low.
.PHONY: lane-equivalence lane-equivalence-negative

EQUIVALENCE_DIR ?= $(BUILD)/equivalence
LANE_GPL_NETLIST := $(EQUIVALENCE_DIR)/lane/2_gpl.v
LANE_PROOF := $(EQUIVALENCE_DIR)/lane/proof/summary.txt

lane_prove = PROVE_TOP=lfs_lane PROVE_RTL="$(LANE_RTL)" PROVE_NETLIST=$(LANE_GPL_NETLIST) \
  PROVE_HINTS=$(SYNTH_DIR)/lfs_lane/stages PROVE_CLOCKS=clk PROVE_REMOVE_PORTS=scan_out \
  PROVE_CONSTANTS="scan_en 0" PROVE_DIR=$(1) PROVE_ALTER="$(2)" $(PROVE_LEVEL)

lane-equivalence: $(LANE_PROOF)
	@cat $<

$(EQUIVALENCE_DIR)/lane/inputs.sha256: $(LANE_RTL) flow/common/netlist.tcl tools/prove.tcl $(KIT) FORCE
	$(content_stamp)

$(LANE_GPL_NETLIST): $(LANE_DIR)/2_gpl.odb $(EQUIVALENCE_DIR)/lane/inputs.sha256
	NETLIST_DB=$< NETLIST_FILE=$@ $(call WRITE_NETLIST,flow/common/netlist.tcl,$(@D)/netlist.log)

$(LANE_PROOF): $(LANE_GPL_NETLIST) $(EQUIVALENCE_DIR)/lane/inputs.sha256
	$(call lane_prove,$(@D)) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }

# Each altered copy of the netlist must be found unequal, once the unaltered
# netlist has passed. A master is swapped for one with the same pins on the
# first cell that uses it. The verdict line is matched as well as the exit,
# because a crash of the driver also exits 1.
LANE_ALTERATIONS := AND2x2_ASAP7_75t_R:OR2x2_ASAP7_75t_R INVx1_ASAP7_75t_R:BUFx2_ASAP7_75t_R

lane-equivalence-negative: $(LANE_PROOF)
	@status=0; \
	for alteration in $(LANE_ALTERATIONS); do \
	  folder=$(EQUIVALENCE_DIR)/lane/negative/$${alteration%%:*}; \
	  mkdir -p $$folder; \
	  result=0; \
	  $(call lane_prove,$$folder,$${alteration/:/ }) > $$folder.log 2>&1 || result=$$?; \
	  if [ $$result -eq 1 ] && grep -q '^lfs_lane: NOT-EQUIVALENT (exit 1)' $$folder.log; then \
	    echo "$$alteration: found unequal as expected"; \
	  else \
	    echo "$$alteration: exit $$result where 1 was expected"; status=1; \
	  fi; \
	  grep -h '^lfs_lane: ' $$folder.log; \
	done; \
	exit $$status

-include flow/top/top.mk
-include mk/*.mk
include eco/eco.mk
include flow/top/top8.mk
