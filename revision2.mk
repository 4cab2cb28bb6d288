# ==========================================================================
# revision2.mk -- second revision, with the east strip ceded
# ==========================================================================

# The first revision's results are read from REVISION1_BUILD, which is this
# checkout's own build by default, so that a clean build makes both
# revisions in turn. The second revision's results go to REVISION2_BUILD.
# Its settings take the ceded strip off the outlines that the first
# revision's TOP_WIDTH gives.
REVISION1_BUILD     ?= $(BUILD)
REVISION2_BUILD     ?= $(BUILD)/revision2

# The slice is reused as the first revision built it.
REVISION2_LEVELS    := tce_clip tce_top

.PHONY: rev2 rev2-route rev2-views rev2-gds rev2-handoff rev2-check

# --------------------------------------------------------------------------
# Files of each revision
# --------------------------------------------------------------------------

# $(1) level: the folder that holds it in the second revision
revision2_dir       = $(if $(filter $(1),$(REVISION2_LEVELS)),$(REVISION2_BUILD),$(REVISION1_BUILD))/$(1)

revision1_lefs      = $(foreach b,$(BLOCKS_$(1)),$(REVISION1_BUILD)/$(b)/views/$(b).lef)
revision2_lefs      = $(foreach b,$(BLOCKS_$(1)),$(call revision2_dir,$(b))/views/$(b).lef)
revision2_libs      = $(foreach b,$(BLOCKS_$(1)),$(call revision2_dir,$(b))/views/$(b)_$(2).lib)
revision2_gds       = $(foreach b,$(BLOCKS_$(1)),$(call revision2_dir,$(b))/final.gds)

# $(1) level, $(2) block LEFs
revision2_env       = $(call flow_env,$(1)) \
	FLOW_BUILD=$(REVISION2_BUILD)/$(1) \
	FLOW_FIRST_BUILD=$(REVISION1_BUILD)/$(1) \
	FLOW_SETTINGS=flow/revision2/settings/$(1).tcl \
	FLOW_MACRO_LEFS="$(call macro_lefs,$(1)) $(2)" \
	FLOW_SS_LIBS="$(SS_LIBS) $(call macro_libs,$(1)) $(call revision2_libs,$(1),ss)" \
	FLOW_TT_LIBS="$(TT_LIBS) $(call macro_libs,$(1)) $(call revision2_libs,$(1),tt)" \
	FLOW_FF_LIBS="$(FF_LIBS) $(call macro_libs,$(1)) $(call revision2_libs,$(1),ff)"

# $(1) level, $(2) stage script, $(3) log suffix, $(4) block LEFs
revision2_layout    = env $(call revision2_env,$(1),$(or $(4),$(call revision2_lefs,$(1)))) \
	FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(2) \
	> $(REVISION2_BUILD)/$(1)/logs/$(notdir $(basename $(2)))$(3).log 2>&1

revision2_inputs    = flow/revision2/settings/$(1).tcl flow/revision2/settings/common.tcl flow/settings/$(1).tcl \
	$(call level_sdcs,$(1)) $(FLOW_COMMON) $(wildcard $(LAYOUT_HOOKS)/revision2/*.tcl)
REVISION2_VALUES    = $(LAYOUT_VALUES) $(TOP_WIDTH)

# --------------------------------------------------------------------------
# Stage rules
# --------------------------------------------------------------------------

# Run records of the second revision's views, listed in each level's
# hand-off folder
REVISION2_HANDOFF_RECORDS := R18 R22 R24 R25 R28 R29 R30

# $(1) level. Each stage follows the first revision's, but for the start,
# the floorplan and placement, which keep the first revision's netlist,
# scan chains and pins.
define revision2_rules

# The scan chain report comes with the first revision's placement.
$(REVISION2_BUILD)/$(1)/start.inputs: $(REVISION1_BUILD)/$(1)/final.odb $(call revision1_lefs,$(1)) FORCE
	@mkdir -p $(REVISION2_BUILD)/$(1)/logs $(REVISION2_BUILD)/$(1)/reports
	@$(STAMP) $$@ --files $(REVISION1_BUILD)/$(1)/final.odb $(REVISION1_BUILD)/$(1)/reports/scan_chains.txt \
	    $(call revision1_lefs,$(1)) $(call revision2_inputs,$(1)) \
	    flow/revision2/start.tcl flow/scan.tcl --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/start.v: $(REVISION2_BUILD)/$(1)/start.inputs
	@echo "start      $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/revision2/start.tcl,,$(call revision1_lefs,$(1))) \
	  || { tail -20 $(REVISION2_BUILD)/$(1)/logs/start.log; exit 1; }
	@cp $(REVISION1_BUILD)/$(1)/reports/scan_chains.txt $(REVISION2_BUILD)/$(1)/reports/scan_chains.txt

$(REVISION2_BUILD)/$(1)/floorplan.inputs: $(REVISION2_BUILD)/$(1)/start.v $(call revision2_lefs,$(1)) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) \
	    flow/revision2/floorplan.tcl flow/floorplan/$(1).tcl flow/scan.tcl --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/floorplan.odb: $(REVISION2_BUILD)/$(1)/floorplan.inputs
	@echo "floorplan  $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/revision2/floorplan.tcl) \
	  || { tail -20 $(REVISION2_BUILD)/$(1)/logs/floorplan.log; exit 1; }

$(REVISION2_BUILD)/$(1)/pdn.inputs: $(REVISION2_BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) flow/pdn.tcl \
	  --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/pdn.odb: $(REVISION2_BUILD)/$(1)/pdn.inputs
	@echo "pdn        $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/pdn.tcl) || { tail -20 $(REVISION2_BUILD)/$(1)/logs/pdn.log; exit 1; }

$(REVISION2_BUILD)/$(1)/place.inputs: $(REVISION2_BUILD)/$(1)/pdn.odb $(call revision2_libs,$(1),ss) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) \
	    flow/revision2/place.tcl scripts/path_summary.py --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/place.odb: $(REVISION2_BUILD)/$(1)/place.inputs
	@echo "place      $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/revision2/place.tcl) \
	  || { tail -20 $(REVISION2_BUILD)/$(1)/logs/place.log; exit 1; }
	@$(PYTHON) scripts/path_summary.py $(REVISION2_BUILD)/$(1)/reports/place_paths.json \
	  > $(REVISION2_BUILD)/$(1)/reports/place_paths.txt

$(REVISION2_BUILD)/$(1)/cts.inputs: $(REVISION2_BUILD)/$(1)/place.odb $(call revision2_libs,$(1),ff) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) flow/cts.tcl \
	    flow/scan.tcl $(wildcard flow/cts/$(1).tcl) --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/cts.odb: $(REVISION2_BUILD)/$(1)/cts.inputs
	@echo "cts        $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/cts.tcl) || { tail -20 $(REVISION2_BUILD)/$(1)/logs/cts.log; exit 1; }
	@$(PYTHON) scripts/path_summary.py $(REVISION2_BUILD)/$(1)/reports/cts_paths.json \
	  > $(REVISION2_BUILD)/$(1)/reports/cts_paths.txt

$(REVISION2_BUILD)/$(1)/route.inputs: $(REVISION2_BUILD)/$(1)/cts.odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) flow/route.tcl \
	  --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/routed.odb: $(REVISION2_BUILD)/$(1)/route.inputs
	@echo "route      $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/route.tcl) || { tail -20 $(REVISION2_BUILD)/$(1)/logs/route.log; exit 1; }
	@$(PYTHON) scripts/path_summary.py $(REVISION2_BUILD)/$(1)/reports/routed_paths.json \
	  > $(REVISION2_BUILD)/$(1)/reports/routed_paths.txt

$(REVISION2_BUILD)/$(1)/eco.inputs: $(REVISION2_BUILD)/$(1)/routed.odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) flow/eco.tcl \
	    $(call patch_inputs,$(1)) \
	  --values "$(REVISION2_VALUES)"

$(REVISION2_BUILD)/$(1)/final.odb: $(REVISION2_BUILD)/$(1)/eco.inputs
	@echo "eco        $(1) (second revision)"
	@$(call revision2_layout,$(1),flow/eco.tcl) || { tail -20 $(REVISION2_BUILD)/$(1)/logs/eco.log; exit 1; }
	@$(if $(call patch_inputs,$(1)),echo "patch      $(1) (second revision)"; \
	  $(call revision2_layout,$(1),flow/patch.tcl) || { tail -20 $(REVISION2_BUILD)/$(1)/logs/patch.log; exit 1; })
	@$(PYTHON) scripts/path_summary.py $(REVISION2_BUILD)/$(1)/reports/final_paths.json \
	  > $(REVISION2_BUILD)/$(1)/reports/final_paths.txt

# Views, GDS and hand-off as in the first revision
$(REVISION2_BUILD)/$(1)/views.inputs: $(REVISION2_BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call revision2_inputs,$(1)) flow/views.tcl \
	  --values "$(REVISION2_VALUES)" "$(VIEW_STAGE)"

$(REVISION2_BUILD)/$(1)/gds.inputs: $(REVISION2_BUILD)/$(1)/final.odb $(call revision2_gds,$(1)) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) flow/gds.py flow/kit.mk tools/tools.mk \
	  --values "$(GDS_ALLOW_EMPTY)"

$(REVISION2_BUILD)/$(1)/final.gds: $(REVISION2_BUILD)/$(1)/gds.inputs
	@echo "gds        $(1) (second revision)"
	@$(GDS_PYTHON) flow/gds.py --def $(REVISION2_BUILD)/$(1)/final.def --tech $(LAYER_TECH) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(call revision2_lefs,$(1)) \
	  --cells $(CELL_GDS) --blocks $(call revision2_gds,$(1)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $$@ > $(REVISION2_BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(REVISION2_BUILD)/$(1)/logs/gds.log; exit 1; }

$(REVISION2_BUILD)/$(1)/handoff.inputs: $(REVISION2_BUILD)/$(1)/final.gds $(REVISION2_BUILD)/$(1)/views/$(1).lef \
	  $(foreach c,$(CORNERS),$(REVISION2_BUILD)/$(1)/views/$(1)_$(c).lib) $(call level_sdcs,$(1)) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) flow/handoff.tcl $(FLOW_COMMON) \
	    $(call record_files,$(REVISION2_HANDOFF_RECORDS)) --values "$(MODES)" "$(REVISION2_HANDOFF_RECORDS)"

$(REVISION2_BUILD)/$(1)/handoff/manifest.txt: $(REVISION2_BUILD)/$(1)/handoff.inputs
	@echo "handoff    $(1) (second revision)"
	@rm -rf $(REVISION2_BUILD)/$(1)/handoff && mkdir -p $(REVISION2_BUILD)/$(1)/handoff
	@for mode in $(MODES); do \
	  FLOW_MODE=$$$$mode FLOW_MODE_SDC=$(SDC_DIR)/$(1).$$$$mode.sdc \
	    $(call revision2_layout,$(1),flow/handoff.tcl,_$$$$mode) \
	    || { tail -20 $(REVISION2_BUILD)/$(1)/logs/handoff_$$$$mode.log; exit 1; }; \
	done
	@cp $(REVISION2_BUILD)/$(1)/final.gds $(REVISION2_BUILD)/$(1)/handoff/$(1).gds
	@cp $(REVISION2_BUILD)/$(1)/final.v $(REVISION2_BUILD)/$(1)/handoff/$(1).v
	@cp $(REVISION2_BUILD)/$(1)/views/$(1).lef $(REVISION2_BUILD)/$(1)/handoff/$(1).lef
	@for corner in $(CORNERS); do \
	  cp $(REVISION2_BUILD)/$(1)/views/$(1)_$$$$corner.lib $(REVISION2_BUILD)/$(1)/views/$(1)_$$$$corner.spef \
	    $(REVISION2_BUILD)/$(1)/handoff/; \
	done
	@$$(call handoff_records,$(REVISION2_BUILD)/$(1)/handoff,second,$(REVISION2_HANDOFF_RECORDS))
	@cd $(REVISION2_BUILD)/$(1)/handoff && sha256sum $$$$(ls | grep -v manifest.txt) > manifest.txt

rev2-$(1)-start: $(REVISION2_BUILD)/$(1)/start.v
rev2-$(1)-floorplan: $(REVISION2_BUILD)/$(1)/floorplan.odb
rev2-$(1)-pdn: $(REVISION2_BUILD)/$(1)/pdn.odb
rev2-$(1)-place: $(REVISION2_BUILD)/$(1)/place.odb
rev2-$(1)-cts: $(REVISION2_BUILD)/$(1)/cts.odb
rev2-$(1)-routed: $(REVISION2_BUILD)/$(1)/routed.odb
rev2-$(1)-route: $(REVISION2_BUILD)/$(1)/final.odb
rev2-$(1)-views: $(REVISION2_BUILD)/$(1)/views/$(1).lef $(foreach c,$(CORNERS),$(REVISION2_BUILD)/$(1)/views/$(1)_$(c).lib)
rev2-$(1)-gds: $(REVISION2_BUILD)/$(1)/final.gds
rev2-$(1)-handoff: $(REVISION2_BUILD)/$(1)/handoff/manifest.txt

rev2-$(1)-check: $(REVISION2_BUILD)/$(1)/place.odb
	FLOW_TOP_WIDTH=$(TOP_WIDTH) $(PYTHON) scripts/check_floorplan.py --level $(1) \
	  --revision 2 --settings flow/settings/common.tcl flow/revision2/settings/$(1).tcl \
	  --def $(REVISION2_BUILD)/$(1)/place.def --start $(REVISION2_BUILD)/$(1)/floorplan.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(call revision2_lefs,$(1)) \
	  --report $(REVISION2_BUILD)/$(1)/reports/check_floorplan.txt --pending signoff/pending

rev2-$(1)-early: $(REVISION2_BUILD)/$(1)/place.odb
	@signoff run signoff/revision2/$(1).toml --early $(REVISION2_BUILD)/$(1)/place.def \
	  --out $(REVISION2_BUILD)/signoff/$(1).early > $(REVISION2_BUILD)/$(1)/logs/early.log 2>&1 \
	  || { tail -20 $(REVISION2_BUILD)/$(1)/logs/early.log; exit 1; }
	@tail -1 $(REVISION2_BUILD)/$(1)/logs/early.log

rev2-$(1)-picture: $(REVISION2_BUILD)/$(1)/$(PICTURE_STAGE).odb
	@FLOW_PICTURE_STAGE=$(PICTURE_STAGE) FLOW_PICTURE_PIXELS=$(PICTURE_PIXELS) \
	  FLOW_PICTURE_MARKERS=$(PICTURE_MARKERS) FLOW_PICTURE_AREA="$(PICTURE_AREA)" \
	  FLOW_PICTURE=$(or $(PICTURE),$(REVISION2_BUILD)/$(1)/reports/$(PICTURE_STAGE).png) \
	  env $(call revision2_env,$(1),$(call revision2_lefs,$(1))) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > $(REVISION2_BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(REVISION2_BUILD)/$(1)/logs/picture.log; exit 1; }

.PHONY: rev2-$(1)-start rev2-$(1)-floorplan rev2-$(1)-pdn rev2-$(1)-place rev2-$(1)-cts rev2-$(1)-routed \
	rev2-$(1)-route rev2-$(1)-views rev2-$(1)-gds rev2-$(1)-handoff rev2-$(1)-check rev2-$(1)-early \
	rev2-$(1)-picture

endef

# $(1) level, $(2) corner. The slow session also writes the abstract.
define revision2_corner_rule

$(REVISION2_BUILD)/$(1)/views/$(1)_$(2).lib $(if $(filter ss,$(2)),$(REVISION2_BUILD)/$(1)/views/$(1).lef) &: \
	  $(REVISION2_BUILD)/$(1)/views.inputs
	@echo "views      $(1) $(2) (second revision)"
	@FLOW_CORNER=$(2) FLOW_VIEW_STAGE=$(VIEW_STAGE) $(call revision2_layout,$(1),flow/views.tcl,_$(2)) \
	  || { tail -20 $(REVISION2_BUILD)/$(1)/logs/views_$(2).log; exit 1; }

endef

$(foreach level,$(REVISION2_LEVELS),$(eval $(call revision2_rules,$(level))))
$(foreach level,$(REVISION2_LEVELS),$(foreach corner,$(CORNERS),$(eval $(call revision2_corner_rule,$(level),$(corner)))))

# --------------------------------------------------------------------------
# All levels
# --------------------------------------------------------------------------

rev2:         rev2-gds rev2-handoff
rev2-route:   $(foreach level,$(REVISION2_LEVELS),rev2-$(level)-route)
rev2-views:   $(foreach level,$(REVISION2_LEVELS),rev2-$(level)-views)
rev2-gds:     $(foreach level,$(REVISION2_LEVELS),rev2-$(level)-gds)
rev2-handoff: $(foreach level,$(REVISION2_LEVELS),rev2-$(level)-handoff)
rev2-check:   $(foreach level,$(REVISION2_LEVELS),rev2-$(level)-check)

# --------------------------------------------------------------------------
# Checks across the levels
# --------------------------------------------------------------------------

# The project's own checks read each level from one build folder, so the
# second revision's levels are linked into one: the first revision's slice
# and this revision's clip and top, each with its hand-off files. The pins
# and slice GDS of both revisions are compared by check-pins-unmoved.
REVISION2_LEVELS_DIR := $(REVISION2_BUILD)/levels
REVISION2_CHECK_DIR  := $(REVISION2_BUILD)/checks

.PHONY: rev2-checks

rev2-checks: rev2-handoff rev2-gds $(REVISION1_BUILD)/tce_slice/handoff/manifest.txt
	@mkdir -p $(REVISION2_LEVELS_DIR)
	@$(foreach level,$(LEVELS),ln -sfn $(abspath $(call revision2_dir,$(level))) $(REVISION2_LEVELS_DIR)/$(level);)
	@$(MAKE) --no-print-directory -k check-flat-timing check-clock-tree check-scan-shift check-idle-power \
	  BUILD=$(REVISION2_LEVELS_DIR) CHECK_STAGE=final \
	  CHECK_DIR=$(REVISION2_CHECK_DIR) REVISION1_BUILD=$(REVISION1_BUILD) REVISION2_BUILD=$(REVISION2_BUILD)

check-pins-unmoved: rev2-gds $(REVISION1_BUILD)/tce_slice/handoff/manifest.txt
