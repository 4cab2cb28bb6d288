# ==========================================================================
# equiv.mk -- routed netlist of each level against the RTL
# ==========================================================================

EQUIV_TOOL        := eqcheck
EQUIV_REF_TOOL    := gatesyn
EQUIV_SCRIPT      := tools/equiv/prove.py

# A proof takes under a minute a level, but showing a difference can take
# several, so each level has 15 minutes.
EQUIV_WALL_S      := 900

# Stages of synthesis guide the proof. Another build's can be named, as
# long as its netlist is the same as that of the build being proved.
EQUIV_STAGES      ?= $(BUILD)
EQUIV_OUT         ?= $(BUILD)

EQUIV_CLOCKS_tce_slice := core_clk
EQUIV_CLOCKS_tce_clip  := core_clk
EQUIV_CLOCKS_tce_top   := core_clk cfg_clk

# Scan is compared in functional mode. The chains' outputs are tied to 0
# in the RTL, so they come off the reference and off the netlist's copy.
EQUIV_CONSTANTS   := scan_en=0
EQUIV_DROP_PORTS  := scan_out

# $(1) level
run_equiv = $(PYTHON) $(EQUIV_SCRIPT) --level $(1) \
	--netlist $(BUILD)/$(1)/final.v \
	--stages $(EQUIV_STAGES)/$(1)/synth_stages \
	--sources $(RTL_SOURCES) \
	--libs $(SS_LIBS) $(call macro_libs,$(1)) \
	--blackboxes $(BLACKBOXES_$(1)) \
	--parameters $(PARAMETERS_$(1)) \
	--clocks $(EQUIV_CLOCKS_$(1)) \
	--constants $(EQUIV_CONSTANTS) \
	--drop-ports $(EQUIV_DROP_PORTS) \
	--wall $(EQUIV_WALL_S) \
	--threads $(THREADS) \
	--tool $(EQUIV_TOOL) \
	--reference-tool $(EQUIV_REF_TOOL) \
	--out $(EQUIV_OUT)/$(1)/equiv

define equiv_rule

$(1)-equiv:
	@echo "equiv      $(1)"
	@$$(call run_equiv,$(1))

.PHONY: $(1)-equiv

endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

# Every level is proved even when one fails.
equiv:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory $$level-equiv || failed=1; \
	done; \
	exit $$failed

.PHONY: equiv
