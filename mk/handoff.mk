# Hand-off views of both levels, frozen and after the kit-update ECO, and of the
# eight-lane derivative, which is built on the updated kit

.PHONY: handoff handoff-eco-paths $(foreach design,lfs_lane lfs_top,$(foreach variant,frozen eco,handoff-$(design)-$(variant))) \
  handoff-lfs_top8-updated

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Sources
# eco/eco.mk is read after this file, so its paths are written out here, and
# handoff-eco-paths holds them to its own.
HANDOFF_LANE_DIR ?= $(LANE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_ECO_DIR ?= $(BUILD)/eco
HANDOFF_TOP8_DIR ?= $(BUILD)/top8

handoff_lfs_lane_frozen_db := $(HANDOFF_LANE_DIR)/5_route.odb
handoff_lfs_lane_frozen_def := $(HANDOFF_LANE_DIR)/5_route.def
handoff_lfs_lane_frozen_gds := $(HANDOFF_LANE_DIR)/lfs_lane.gds
handoff_lfs_lane_frozen_lef := $(HANDOFF_TOP_DIR)/lfs_lane.lef
handoff_lfs_lane_frozen_stages := lane/route lane/route lane/stream top/lane_abstract

handoff_lfs_lane_eco_db := $(HANDOFF_ECO_DIR)/lane/5_route.odb
handoff_lfs_lane_eco_def := $(HANDOFF_ECO_DIR)/lane/lfs_lane.def
handoff_lfs_lane_eco_gds := $(HANDOFF_ECO_DIR)/lane/lfs_lane.gds
handoff_lfs_lane_eco_lef := $(HANDOFF_ECO_DIR)/top/lfs_lane.lef
handoff_lfs_lane_eco_stages := eco/lane eco/lane eco/lane_stream eco/top_lane_abstract

handoff_lfs_top_frozen_db := $(HANDOFF_TOP_DIR)/route.odb
handoff_lfs_top_frozen_def := $(HANDOFF_TOP_DIR)/route.def
handoff_lfs_top_frozen_gds := $(HANDOFF_TOP_DIR)/lfs_top.gds
handoff_lfs_top_frozen_libs := $(HANDOFF_LANE_DIR)/lfs_lane
handoff_lfs_top_frozen_stages := top/route top/route top/stream

handoff_lfs_top_eco_db := $(HANDOFF_ECO_DIR)/top/route.odb
handoff_lfs_top_eco_def := $(HANDOFF_ECO_DIR)/top/lfs_top.def
handoff_lfs_top_eco_gds := $(HANDOFF_ECO_DIR)/top/lfs_top.gds
handoff_lfs_top_eco_libs := $(HANDOFF_ECO_DIR)/lane/lfs_lane
handoff_lfs_top_eco_stages := eco/top eco/top eco/top_stream

# The derivative has one variant, on the updated kit, and its lanes are the
# lane after the ECO.
handoff_lfs_top8_updated_db := $(HANDOFF_TOP8_DIR)/route.odb
handoff_lfs_top8_updated_def := $(HANDOFF_TOP8_DIR)/route.def
handoff_lfs_top8_updated_gds := $(HANDOFF_TOP8_DIR)/lfs_top8.gds
handoff_lfs_top8_updated_libs := $(HANDOFF_ECO_DIR)/lane/lfs_lane
handoff_lfs_top8_updated_lane := eco
handoff_lfs_top8_updated_stages := top8/route top8/route top8/stream

handoff_lfs_lane_sdc := constraints/lfs_lane.sdc
handoff_lfs_top_sdc := constraints/lfs_top.sdc
handoff_lfs_top8_sdc := constraints/lfs_top.sdc

# Levels that hold lanes
HANDOFF_TOPS := lfs_top lfs_top8

# End checks and codes that the sessions let pass
# The top's unread write data bits (apb_pwdata[31:2]) count as unconstrained
# endpoints once the port delays name a reference pin, so the top's sessions
# make the check on constraints themselves with those set aside, as its
# routing stage does, and take that stage's codes.
handoff_lfs_lane_checks := clocked timed
handoff_lfs_top_checks := clocked
handoff_lfs_lane_allow :=
handoff_lfs_top_allow := $(TOP_BACKEND_ALLOW)
handoff_lfs_top8_checks := $(handoff_lfs_top_checks)
handoff_lfs_top8_allow := $(handoff_lfs_top_allow)

# The ECO's extraction rules and wire table are the patched copies.
handoff_frozen_rules := $(KIT_DIR)/rcx_patterns.rules
handoff_frozen_wire_rc := $(KIT_DIR)/setRC.tcl
handoff_eco_rules := $(HANDOFF_ECO_DIR)/kit_update/rcx_patterns.rules
handoff_eco_wire_rc := $(HANDOFF_ECO_DIR)/kit_update/setRC.tcl
handoff_updated_rules := $(handoff_eco_rules)
handoff_updated_wire_rc := $(handoff_eco_wire_rc)

# Records of the manifest: file|level|variant|view|corner or mode|stage
HANDOFF_RECORDS :=
handoff_record = $(eval HANDOFF_RECORDS += $(1)|$(2)|$(3)|$(4)|$(5)|$(6))

# Views of one level and variant: $(call handoff_views,design,variant)
# The sessions read the copied database, so every view rests on the .odb
# that is handed off.
define handoff_views

$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb: $(handoff_$(1)_$(2)_db)
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(1).def: $(handoff_$(1)_$(2)_def)
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds: $(handoff_$(1)_$(2)_gds)
	@mkdir -p $$(@D)
	cp $$< $$@
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb,$(1),$(2),database,none,$(word 1,$(handoff_$(1)_$(2)_stages)))
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1).def,$(1),$(2),def,none,$(word 2,$(handoff_$(1)_$(2)_stages)))
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds,$(1),$(2),gds,none,$(word 3,$(handoff_$(1)_$(2)_stages)))

$(HANDOFF_WORK)/$(1)/$(2)/database.sha256: $(HANDOFF_DIR)/$(1)/$(2)/$(1).odb FORCE
	$$(content_stamp)

# Netlist without physical-only cells
$(HANDOFF_WORK)/$(1)/$(2)/netlist.sha256: $(HANDOFF_WORK)/$(1)/$(2)/database.sha256 flow/common/netlist.tcl $(KIT) \
  $(if $(filter $(HANDOFF_TOPS),$(1)),$(handoff_$(1)_$(2)_libs)_SS.lib) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(2)/$(1).v: $(HANDOFF_WORK)/$(1)/$(2)/netlist.sha256
	NETLIST_DB=$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb NETLIST_FILE=$$@ \
	  NETLIST_LIBS="$(if $(filter $(HANDOFF_TOPS),$(1)),$(handoff_$(1)_$(2)_libs)_SS.lib)" \
	  $$(call WRITE_NETLIST,flow/common/netlist.tcl,$(HANDOFF_WORK)/$(1)/$(2)/netlist.log)
	@grep -q '^module $(1)\b' $$@
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1).v,$(1),$(2),netlist,none,handoff/netlist)

# Parasitics and timing views at each corner
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(corner)))

# Constraints of each mode
$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$(1),$(2),$(mode)))

handoff-$(1)-$(2): $$(filter $(HANDOFF_DIR)/$(1)/$(2)/%,$$(subst |, ,$$(HANDOFF_RECORDS)))
endef

# The function-mode session of a corner extracts the SPEF file, and the
# shift-mode session reads it. A top's views read the lane's hand-off view
# of the same corner and mode, and of the same variant or the one that the
# top names.
handoff_lane_variant = $(or $(handoff_$(1)_$(2)_lane),$(2))
handoff_block_lib = $(if $(filter $(HANDOFF_TOPS),$(1)),$(HANDOFF_DIR)/lfs_lane/$(call handoff_lane_variant,$(1),$(2))/lfs_lane_$(4)_$(3).lib)

define handoff_corner
$(HANDOFF_WORK)/$(1)/$(2)/views_func_$(3).sha256: $(HANDOFF_WORK)/$(1)/$(2)/database.sha256 flow/handoff/views.tcl \
  $(handoff_$(1)_sdc) $(KIT) $(handoff_$(2)_rules) $(handoff_$(2)_wire_rc) tools/layout_stage.tcl \
  $(call handoff_block_lib,$(1),$(2),$(3),func) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(2)/$(1)_func_$(3).lib &: \
  $(HANDOFF_WORK)/$(1)/$(2)/views_func_$(3).sha256
	$$(call handoff_view_session,$(1),$(2),$(3),func)
	@grep -q '^\*SPEF' $(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).spef
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).spef,$(1),$(2),spef,$(3),handoff/views)
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1)_func_$(3).lib,$(1),$(2),liberty,func_$(3),handoff/views)

$(HANDOFF_WORK)/$(1)/$(2)/views_shift_$(3).sha256: $(HANDOFF_WORK)/$(1)/$(2)/database.sha256 flow/handoff/views.tcl \
  $(handoff_$(1)_sdc) $(KIT) tools/layout_stage.tcl $(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).spef \
  $(call handoff_block_lib,$(1),$(2),$(3),shift) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(2)/$(1)_shift_$(3).lib: $(HANDOFF_WORK)/$(1)/$(2)/views_shift_$(3).sha256
	$$(call handoff_view_session,$(1),$(2),$(3),shift)
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1)_shift_$(3).lib,$(1),$(2),liberty,shift_$(3),handoff/views)
endef

# One view session: $(call handoff_view_session,design,variant,corner,mode)
handoff_view_session = \
	HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_DB=$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb HANDOFF_SDC=$(handoff_$(1)_sdc) \
	  HANDOFF_BLOCK_LIBS="$(call handoff_block_lib,$(1),$(2),$(3),$(4))" \
	  HANDOFF_RCX_RULES=$(handoff_$(2)_rules) HANDOFF_WIRE_RC=$(handoff_$(2)_wire_rc) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1)/$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).spef \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(4)_$(3).lib \
	  $(call LAYOUT_STAGE,flow/handoff/views.tcl,$(HANDOFF_WORK)/$(1)/$(2)/views_$(4)_$(3).log,$(handoff_$(1)_checks),$(handoff_$(1)_allow)) > /dev/null && \
	grep -q 'cell *( *"\?$(1)"\? *)' $(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(4)_$(3).lib

define handoff_mode
$(HANDOFF_WORK)/$(1)/$(2)/mode_$(3).sha256: $(HANDOFF_WORK)/$(1)/$(2)/database.sha256 flow/handoff/modes.tcl \
  $(handoff_$(1)_sdc) $(KIT) $(handoff_$(2)_rules) $(handoff_$(2)_wire_rc) tools/layout_stage.tcl \
  $(if $(filter $(HANDOFF_TOPS),$(1)),$(handoff_$(1)_$(2)_libs)_SS.lib) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).sdc: $(HANDOFF_WORK)/$(1)/$(2)/mode_$(3).sha256
	HANDOFF_MODE=$(3) HANDOFF_DB=$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb HANDOFF_SDC=$(handoff_$(1)_sdc) \
	  HANDOFF_BLOCK_LIBS="$(if $(filter $(HANDOFF_TOPS),$(1)),$(handoff_$(1)_$(2)_libs)_SS.lib)" \
	  HANDOFF_RCX_RULES=$(handoff_$(2)_rules) HANDOFF_WIRE_RC=$(handoff_$(2)_wire_rc) HANDOFF_MODE_SDC=$$@ \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1)/$(2) \
	  $$(call LAYOUT_STAGE,flow/handoff/modes.tcl,$(HANDOFF_WORK)/$(1)/$(2)/mode_$(3).log,$(handoff_$(1)_checks),$$(handoff_$(1)_allow)) > /dev/null
	@grep -q '^create_clock' $$@
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(3).sdc,$(1),$(2),sdc,$(3),handoff/modes)
endef

# LEF
# The lane's LEF is the abstract that the top routes against. The top's is
# made from its routed database in the same way.
define handoff_lane_lef
$(HANDOFF_DIR)/$(1)/$(2)/$(1).lef: $(handoff_$(1)_$(2)_lef)
	@mkdir -p $$(@D)
	cp $$< $$@
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1).lef,$(1),$(2),lef,none,$(word 4,$(handoff_$(1)_$(2)_stages)))
endef

define handoff_top_lef
$(HANDOFF_WORK)/$(1)/$(2)/abstract.sha256: $(HANDOFF_WORK)/$(1)/$(2)/database.sha256 flow/handoff/abstract.tcl flow/top/pin_shapes.py FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(2)/$(1).lef: $(HANDOFF_WORK)/$(1)/$(2)/abstract.sha256
	HANDOFF_DB=$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb HANDOFF_LEF=$(HANDOFF_WORK)/$(1)/$(2)/$(1)_edge.lef \
	  $$(LAYOUT) -log $(HANDOFF_WORK)/$(1)/$(2)/abstract.log flow/handoff/abstract.tcl > /dev/null
	python3 flow/top/pin_shapes.py $(HANDOFF_WORK)/$(1)/$(2)/$(1)_edge.lef $$@
$$(call handoff_record,$(HANDOFF_DIR)/$(1)/$(2)/$(1).lef,$(1),$(2),lef,none,handoff/abstract)
endef

$(foreach variant,frozen eco,$(eval $(call handoff_lane_lef,lfs_lane,$(variant))))
$(foreach variant,frozen eco,$(eval $(call handoff_top_lef,lfs_top,$(variant))))
$(foreach design,lfs_lane lfs_top,$(foreach variant,frozen eco,$(eval $(call handoff_views,$(design),$(variant)))))
$(eval $(call handoff_top_lef,lfs_top8,updated))
$(eval $(call handoff_views,lfs_top8,updated))

HANDOFF_FILES = $(foreach record,$(HANDOFF_RECORDS),$(firstword $(subst |, ,$(record))))

# Manifest
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES) mk/handoff.mk
	@{ echo "file,level,variant,view,corner_or_mode,stage,sha256"; \
	  for record in $(foreach record,$(HANDOFF_RECORDS),'$(record)'); do \
	    IFS='|' read -r file level variant view corner stage <<< "$$record"; \
	    sum=$$(sha256sum "$$file" | cut -d' ' -f1); \
	    echo "$${file#$(HANDOFF_DIR)/},$$level,$$variant,$$view,$$corner,$$stage,$$sum"; \
	  done | sort; } > $@
	@echo "handoff: $$(($$(wc -l < $@) - 1)) files in $@"

# Every file under the level folders must have a record, so that a view left
# from an earlier version of this target is not handed off unlisted.
handoff: handoff-eco-paths $(HANDOFF_DIR)/manifest.csv
	@listed=$$(printf '%s\n' $(HANDOFF_FILES) | sort); \
	found=$$(find $(HANDOFF_DIR)/lfs_lane $(HANDOFF_DIR)/lfs_top $(HANDOFF_DIR)/lfs_top8 -type f | sort); \
	extra=$$(comm -13 <(echo "$$listed") <(echo "$$found")); \
	if [ -n "$$extra" ]; then echo "handoff: files without a record:"; echo "$$extra"; exit 1; fi

# The ECO's paths, written out above, must be the ones that eco.mk writes.
handoff_eco_path = $(patsubst $(HANDOFF_ECO_DIR)/%,$(ECO_DIR)/%,$(1))
handoff_eco_pairs = $(ECO_LANE_DB):$(call handoff_eco_path,$(handoff_lfs_lane_eco_db)) \
  $(ECO_LANE_DEF):$(call handoff_eco_path,$(handoff_lfs_lane_eco_def)) \
  $(ECO_LANE_GDS):$(call handoff_eco_path,$(handoff_lfs_lane_eco_gds)) \
  $(ECO_TOP_LANE_LEF):$(call handoff_eco_path,$(handoff_lfs_lane_eco_lef)) \
  $(ECO_LANE_DIR)/lfs_lane_SS.lib:$(call handoff_eco_path,$(handoff_lfs_top_eco_libs)_SS.lib) \
  $(ECO_TOP_DB):$(call handoff_eco_path,$(handoff_lfs_top_eco_db)) \
  $(ECO_TOP_DEF):$(call handoff_eco_path,$(handoff_lfs_top_eco_def)) \
  $(ECO_TOP_GDS):$(call handoff_eco_path,$(handoff_lfs_top_eco_gds)) \
  $(KIT_UPDATE_DIR)/rcx_patterns.rules:$(call handoff_eco_path,$(handoff_eco_rules)) \
  $(KIT_UPDATE_DIR)/setRC.tcl:$(call handoff_eco_path,$(handoff_eco_wire_rc)) \
  $(TOP8_DIR)/route.odb:$(handoff_lfs_top8_updated_db) \
  $(TOP8_DIR)/lfs_top8.gds:$(handoff_lfs_top8_updated_gds)

handoff-eco-paths:
	@status=0; \
	for pair in $(handoff_eco_pairs); do \
	  [ "$${pair%%:*}" = "$${pair#*:}" ] || { echo "handoff: eco.mk writes $${pair%%:*}, where $${pair#*:} is read"; status=1; }; \
	done; \
	exit $$status
