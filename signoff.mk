# ==========================================================================
# signoff.mk -- whole sign-off of every level and the project's own checks
# ==========================================================================

SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-levels signoff-checks

signoff: signoff-levels signoff-checks

# One level at a time, the partitions first: a whole run of the top takes
# most of the machine's memory. Every level runs, and the target fails if
# any of them is not signed off. The figures go to runs/signoff.csv.
# The second revision's clip and top follow, each on its own build folders
# and the first revision's results, the clip first because the top's levels
# check reads its run.
REVISION2_SIGNOFF_VARS_tce_clip = -D first=$(REVISION1_BUILD)/tce_clip -D build=$(REVISION2_BUILD)/tce_clip
REVISION2_SIGNOFF_VARS_tce_top  = -D first=$(REVISION1_BUILD)/tce_top -D slice=$(REVISION1_BUILD)/tce_slice \
                                  -D clip=$(REVISION2_BUILD)/tce_clip -D clip_run=$(SIGNOFF_OUT)/tce_clip_rev2 \
                                  -D build=$(REVISION2_BUILD)/tce_top

signoff-levels: handoff rev2-handoff
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1 || failed=1; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	$(foreach level,$(REVISION2_LEVELS),signoff run signoff/revision2/$(level).toml \
	  $(REVISION2_SIGNOFF_VARS_$(level)) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(level)_rev2 \
	  > $(SIGNOFF_OUT)/$(level)_rev2.log 2>&1 || failed=1; tail -n 1 $(SIGNOFF_OUT)/$(level)_rev2.log;) \
	exit $$failed

# The project's checks across the levels, on the routed netlists and the
# hand-off parasitics
signoff-checks: handoff rev2-handoff
	@$(MAKE) --no-print-directory -k check-all CHECK_STAGE=final CHECK_NETLIST=final.v
