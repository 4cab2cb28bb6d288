# ==========================================================================
# Makefile -- Pitohui-TCE implementation flow
# ==========================================================================

LEVELS       := tce_slice tce_clip tce_top
PARTITIONS   := tce_slice tce_clip
CORNERS      := ss tt ff
MODES        := func shift

BUILD        := build
FILE_LIST    ?= rtl/tce_files.f
SDC_DIR      ?= constraints
PYTHON       ?= python3
STAMP        := $(PYTHON) scripts/stamp.py
SIGNOFF_SDC_DIR := /opt/signoff

include flow/kit.mk
include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
include ci.mk
include signoff.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan pdn place views check early gds handoff ci-flow clean-layout FORCE

all: place

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------


# Pictures: the stage's DEF, its width in pixels and, if given, the file,
# a report of markers to draw over it and the area drawn (um)
PICTURE_STAGE   ?= place
PICTURE_PIXELS  ?= 2000
PICTURE         ?=
PICTURE_MARKERS ?=
PICTURE_AREA    ?=

# The width that sets the clip's outline: the slices keep their places from
# the west edge, and the clip takes what is left beside an 8 um channel. The
# top's die is wider by what its settings add to that channel.
TOP_WIDTH    ?= 884.0
BLACKBOXES_tce_top   := tce_slice tce_clip

# The top is placed and routed on the views of the partitions (VIEW_STAGE).
BLOCKS_tce_top       := tce_slice tce_clip

func_sdc     = $(SDC_DIR)/$(1).func.sdc
level_sdcs   = $(wildcard $(SDC_DIR)/$(1).*.sdc)
RTL_SOURCES  = $(shell sed -e 's/\#.*//' -e 's://.*::' $(FILE_LIST) 2>/dev/null)

block_lefs   = $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef)
block_gds    = $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/final.gds)
block_libs   = $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_$(2).lib)

flow_env     = FLOW_LEVEL=$(1) \
	FLOW_TOP_WIDTH=$(TOP_WIDTH) \
	FLOW_BUILD=$(BUILD)/$(1) \
	FLOW_SETTINGS=flow/settings/$(1).tcl \
	FLOW_SDC=$(call func_sdc,$(1)) \
	FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" \
	FLOW_MACRO_LEFS="$(call macro_lefs,$(1)) $(call block_lefs,$(1))" \
	FLOW_SS_LIBS="$(SS_LIBS) $(call macro_libs,$(1)) $(call block_libs,$(1),ss)" \
	FLOW_TT_LIBS="$(TT_LIBS) $(call macro_libs,$(1)) $(call block_libs,$(1),tt)" \
	FLOW_FF_LIBS="$(FF_LIBS) $(call macro_libs,$(1)) $(call block_libs,$(1),ff)" \
	FLOW_RC_TCL=$(RC_TCL) \
	FLOW_RCX_RULES=$(RCX_RULES) \
	FLOW_TRACKS_TCL=$(TRACKS_TCL) \
	FLOW_DONT_USE="$(LAYOUT_DONT_USE)"

# Levels whose routed database takes the patch stage after the ECO stage
PATCH_LEVELS := tce_top
patch_inputs = $(if $(filter $(1),$(PATCH_LEVELS)),flow/patch.tcl)

FLOW_COMMON  := flow/common.tcl flow/settings/common.tcl flow/kit.mk $(LAYOUT_INPUTS)
level_inputs = flow/settings/$(1).tcl $(call level_sdcs,$(1)) $(FLOW_COMMON)

# --------------------------------------------------------------------------
# Stage rules
# --------------------------------------------------------------------------

# Each stage's inputs are written to a stamp with their SHA-256, and the
# stamp is rewritten only on a change, so a stage is redone when the content
# of its inputs changes and not when their dates do.
define level_rules

$(BUILD)/$(1)/synth.inputs: FORCE
	@$(STAMP) $$@ --files $(FILE_LIST) $$(RTL_SOURCES) $(call level_sdcs,$(1)) \
	    $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk scripts/vt_share.py \
	  --values "$(SYNTH_VALUES)" "$(PARAMETERS_$(1))" "$(BLACKBOXES_$(1))" \
	    "$(VT_SET)" "$(DONT_USE)" "$(CLOCK_GATE)"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "synth      $(1)"
	@$(call run_synth,$(1)) || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@$(PYTHON) scripts/vt_share.py $$@ > $(BUILD)/$(1)/reports/synth_vt.txt; test $$$$? -ne 1

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v $(call block_lefs,$(1)) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) \
	    flow/floorplan.tcl flow/floorplan/$(1).tcl flow/scan.tcl \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	@echo "floorplan  $(1)"
	@$(call run_layout,$(1),floorplan) || { tail -20 $(BUILD)/$(1)/logs/floorplan.log; exit 1; }

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) flow/pdn.tcl \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)"

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	@echo "pdn        $(1)"
	@$(call run_layout,$(1),pdn) || { tail -20 $(BUILD)/$(1)/logs/pdn.log; exit 1; }

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/pdn.odb $(call block_libs,$(1),ss) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) \
	    flow/place.tcl flow/scan.tcl scripts/path_summary.py \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)"

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	@echo "place      $(1)"
	@$(call run_layout,$(1),place) || { tail -20 $(BUILD)/$(1)/logs/place.log; exit 1; }
	@$(PYTHON) scripts/path_summary.py $(BUILD)/$(1)/reports/place_paths.json \
	  > $(BUILD)/$(1)/reports/place_paths.txt

$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.odb $(call block_libs,$(1),ff) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) flow/cts.tcl \
	    flow/scan.tcl $(wildcard flow/cts/$(1).tcl) \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)"

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	@echo "cts        $(1)"
	@$(call run_layout,$(1),cts) || { tail -20 $(BUILD)/$(1)/logs/cts.log; exit 1; }
	@$(PYTHON) scripts/path_summary.py $(BUILD)/$(1)/reports/cts_paths.json \
	  > $(BUILD)/$(1)/reports/cts_paths.txt

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) flow/route.tcl \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)"

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.inputs
	@echo "route      $(1)"
	@$(call run_layout,$(1),route) || { tail -20 $(BUILD)/$(1)/logs/route.log; exit 1; }
	@$(PYTHON) scripts/path_summary.py $(BUILD)/$(1)/reports/routed_paths.json \
	  > $(BUILD)/$(1)/reports/routed_paths.txt

# The last repair on the extracted wires, which passes the routed database
# on unchanged where it meets timing. At the levels of PATCH_LEVELS the
# patch script then swaps cells on the paths still short of setup.
$(BUILD)/$(1)/eco.inputs: $(BUILD)/$(1)/routed.odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) flow/eco.tcl \
	    $(call patch_inputs,$(1)) \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)"

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.inputs
	@echo "eco        $(1)"
	@$(call run_layout,$(1),eco) || { tail -20 $(BUILD)/$(1)/logs/eco.log; exit 1; }
	@$(if $(call patch_inputs,$(1)),echo "patch      $(1)"; $(call run_layout,$(1),patch) \
	  || { tail -20 $(BUILD)/$(1)/logs/patch.log; exit 1; })
	@$(PYTHON) scripts/path_summary.py $(BUILD)/$(1)/reports/final_paths.json \
	  > $(BUILD)/$(1)/reports/final_paths.txt

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-routed: $(BUILD)/$(1)/routed.odb
$(1)-route: $(BUILD)/$(1)/final.odb

$(1)-check: $(BUILD)/$(1)/place.odb
	FLOW_TOP_WIDTH=$(TOP_WIDTH) $(PYTHON) scripts/check_floorplan.py --level $(1) --settings flow/settings/common.tcl flow/settings/$(1).tcl \
	  --def $(BUILD)/$(1)/place.def --start $(BUILD)/$(1)/floorplan.def --lefs $(TECH_LEF) $(CELL_LEFS) \
	    $(call macro_lefs,$(1)) $(call block_lefs,$(1)) \
	  --report $(BUILD)/$(1)/reports/check_floorplan.txt --pending signoff/pending

$(1)-early: $(BUILD)/$(1)/place.odb
	@signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def > $(BUILD)/$(1)/logs/early.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/early.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/early.log

$(1)-picture: $(BUILD)/$(1)/$(PICTURE_STAGE).odb
	@FLOW_PICTURE_STAGE=$(PICTURE_STAGE) FLOW_PICTURE_PIXELS=$(PICTURE_PIXELS) \
	  FLOW_PICTURE_MARKERS=$(PICTURE_MARKERS) FLOW_PICTURE_AREA="$(PICTURE_AREA)" \
	  FLOW_PICTURE=$(or $(PICTURE),$(BUILD)/$(1)/reports/$(PICTURE_STAGE).png) \
	  $(call run_picture,$(1),flow/picture.tcl) || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-routed $(1)-route $(1)-check $(1)-early $(1)-picture

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# --------------------------------------------------------------------------
# Views, GDS and hand-off
# --------------------------------------------------------------------------

# Views come from the routed database. VIEW_STAGE=place gives trial views
# of a placed partition, on which the top can be placed before the
# partitions are routed.
VIEW_STAGE   ?= final

# Run records of the first revision's views, listed in each level's
# hand-off folder
HANDOFF_RECORDS := R15 R19 R20 R22 R24 R25 R28 R29 R30

# $(1) record numbers: their files, and the command that prints a record's
# title, or its number while the record is not yet written
record_files = $(wildcard $(foreach record,$(1),runs/$(subst R,r,$(record))-*.rst))
record_title = $(if $(call record_files,$(1)),grep -h -m 1 '^$(1) ' $(call record_files,$(1)) \
	|| { echo "handoff: no title line in record $(1)" >&2; false; },echo '$(1) (not yet written)')

# $(1) hand-off folder, $(2) revision, $(3) record numbers. The list names
# the commit that wrote the folder, with -dirty for a tree with changes.
handoff_records = set -e; \
	commit=$$(git rev-parse --short HEAD); \
	test -z "$$(git status --porcelain)" || commit=$$commit-dirty; \
	{ echo "$(notdir $(patsubst %/handoff,%,$(1))) hand-off, $(2) revision"; \
	  echo "commit $$commit"; \
	  echo; \
	  $(foreach record,$(3),$(call record_title,$(record));) } > $(1)/records.txt

# Each corner's Liberty view is written in a session of its own.
define view_rules

$(BUILD)/$(1)/views.inputs: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) $(call level_inputs,$(1)) flow/views.tcl \
	  --values "$(LAYOUT_VALUES)" "$(TOP_WIDTH)" "$(VIEW_STAGE)"

$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib)

$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/final.odb $(call block_gds,$(1)) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) flow/gds.py flow/kit.mk tools/tools.mk \
	  --values "$(GDS_ALLOW_EMPTY)"

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	@echo "gds        $(1)"
	@$(call run_gds,$(1)) || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/handoff.inputs: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(1).lef \
	  $(foreach c,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib) $(call level_sdcs,$(1)) FORCE
	@$(STAMP) $$@ --files $$(filter-out FORCE,$$^) flow/handoff.tcl $(FLOW_COMMON) \
	    $(call record_files,$(HANDOFF_RECORDS)) --values "$(MODES)" "$(HANDOFF_RECORDS)"

$(BUILD)/$(1)/handoff/manifest.txt: $(BUILD)/$(1)/handoff.inputs
	@echo "handoff    $(1)"
	@rm -rf $(BUILD)/$(1)/handoff && mkdir -p $(BUILD)/$(1)/handoff
	@for mode in $(MODES); do \
	  FLOW_MODE=$$$$mode FLOW_MODE_SDC=$(SDC_DIR)/$(1).$$$$mode.sdc $(call run_layout,$(1),handoff,_$$$$mode) \
	    || { tail -20 $(BUILD)/$(1)/logs/handoff_$$$$mode.log; exit 1; }; \
	done
	@cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/handoff/$(1).gds
	@cp $(BUILD)/$(1)/final.v $(BUILD)/$(1)/handoff/$(1).v
	@cp $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/handoff/$(1).lef
	@for corner in $(CORNERS); do \
	  cp $(BUILD)/$(1)/views/$(1)_$$$$corner.lib $(BUILD)/$(1)/views/$(1)_$$$$corner.spef $(BUILD)/$(1)/handoff/; \
	done
	@$$(call handoff_records,$(BUILD)/$(1)/handoff,first,$(HANDOFF_RECORDS))
	@cd $(BUILD)/$(1)/handoff && sha256sum $$$$(ls | grep -v manifest.txt) > manifest.txt

$(1)-handoff: $(BUILD)/$(1)/handoff/manifest.txt

.PHONY: $(1)-views $(1)-gds $(1)-handoff

endef

# The slow session also writes the abstract.
define corner_rule

$(BUILD)/$(1)/views/$(1)_$(2).lib $(if $(filter ss,$(2)),$(BUILD)/$(1)/views/$(1).lef) &: $(BUILD)/$(1)/views.inputs
	@echo "views      $(1) $(2)"
	@FLOW_CORNER=$(2) FLOW_VIEW_STAGE=$(VIEW_STAGE) $(call run_layout,$(1),views,_$(2)) \
	  || { tail -20 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call corner_rule,$(level),$(corner)))))

# --------------------------------------------------------------------------
# All levels
# --------------------------------------------------------------------------

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
pdn:       $(foreach level,$(LEVELS),$(level)-pdn)
place:     $(foreach level,$(LEVELS),$(level)-place)
views:     $(foreach level,$(PARTITIONS),$(level)-views)
check:     $(foreach level,$(LEVELS),$(level)-check)
early:     $(foreach level,$(LEVELS),$(level)-early)

gds:       $(foreach level,$(LEVELS),$(level)-gds)
handoff:   $(foreach level,$(LEVELS),$(level)-handoff)

# CI: every level through detailed routing, then the pass conditions. A
# level that stops keeps the others going, and fails the target unless the
# pending list names its routing. The two partitions run side by side, each
# on its own threads.
CI_JOBS      ?= 2

ci-flow:
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(foreach level,$(LEVELS),$(level)-route); built=$$?; \
	  $(PYTHON) scripts/flow_gate.py --pending signoff/pending \
	    $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/$(level)); judged=$$?; \
	  echo "flow stages ended with status $$built"; test $$judged -eq 0

clean-layout:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

# --------------------------------------------------------------------------
# Second revision
# --------------------------------------------------------------------------

include revision2.mk
