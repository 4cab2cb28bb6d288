# ==========================================================================
# signoff.mk -- whole sign-off of every level and the project's own checks
# ==========================================================================

SIGNOFF_OUT   := $(BUILD)/signoff

# Cores of each run. The slice's run goes beside the two clips' runs, one
# after the other, and the tops' runs go one at a time.
SIGNOFF_CORES_tce_slice      ?= 6
SIGNOFF_CORES_tce_clip       ?= 4
SIGNOFF_CORES_tce_clip_rev2  ?= 4
SIGNOFF_CORES_TOP            ?= 14

# Runs named in SIGNOFF_RELEASE_LEVELS are judged against the release bars,
# under which nothing may be open and the figures must match those of
# runs/signoff.csv. A release run can't record, so the others renew it.
SIGNOFF_RELEASE_LEVELS ?=
signoff_flags = $(if $(filter $(1),$(SIGNOFF_RELEASE_LEVELS)),--release,--record)

.PHONY: signoff signoff-levels signoff-checks

signoff: signoff-levels signoff-checks

# The second revision's clip and top run on their own build folders and
# the first revision's results.
REVISION2_SIGNOFF_VARS_tce_clip = -D first=$(REVISION1_BUILD)/tce_clip -D build=$(REVISION2_BUILD)/tce_clip
REVISION2_SIGNOFF_VARS_tce_top  = -D first=$(REVISION1_BUILD)/tce_top -D slice=$(REVISION1_BUILD)/tce_slice \
                                  -D clip=$(REVISION2_BUILD)/tce_clip -D clip_run=$(SIGNOFF_OUT)/tce_clip_rev2 \
                                  -D build=$(REVISION2_BUILD)/tce_top

# $(1) run name, $(2) configuration and its variables, $(3) cores. Prints
# the verdict and leaves a file that marks a run that was not signed off.
signoff_run = { signoff run $(2) $(call signoff_flags,$(1)) -j $(3) --out $(SIGNOFF_OUT)/$(1) \
	  > $(SIGNOFF_OUT)/$(1).log 2>&1 || touch $(SIGNOFF_OUT)/$(1).failed; \
	  tail -n 1 $(SIGNOFF_OUT)/$(1).log; }

# The partitions' runs first: the slice's beside the first clip's and then
# the second clip's. Each top's levels check reads their reports when it
# starts. The slice at 8 cores beside a clip at 6 and a testbench run ran
# out of memory, and so did two tops beside the scan check's simulator
# build, so the partitions keep 6 and 4 cores and the tops run one at a
# time. Every level runs, and the target fails if any of them fails. A run
# whose only misses are open items ends at exit 0. The figures go to
# runs/signoff.csv.
signoff-levels: handoff rev2-handoff
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/*.failed
	@$(call signoff_run,tce_slice,signoff/tce_slice.toml,$(SIGNOFF_CORES_tce_slice)) & \
	{ $(call signoff_run,tce_clip,signoff/tce_clip.toml,$(SIGNOFF_CORES_tce_clip)); \
	  $(call signoff_run,tce_clip_rev2,signoff/revision2/tce_clip.toml $(REVISION2_SIGNOFF_VARS_tce_clip),$(SIGNOFF_CORES_tce_clip_rev2)); } & \
	wait
	@$(call signoff_run,tce_top,signoff/tce_top.toml,$(SIGNOFF_CORES_TOP))
	@$(call signoff_run,tce_top_rev2,signoff/revision2/tce_top.toml $(REVISION2_SIGNOFF_VARS_tce_top),$(SIGNOFF_CORES_TOP))
	@! ls $(SIGNOFF_OUT)/*.failed > /dev/null 2>&1

# The project's checks across the levels, on the routed netlists and the
# hand-off parasitics. They follow the levels' runs, so that the simulator
# builds of the idle power and scan checks never run beside a level's run.
signoff-checks: handoff rev2-handoff $(if $(filter signoff,$(MAKECMDGOALS)),signoff-levels)
	@$(MAKE) --no-print-directory -k check-all CHECK_STAGE=final CHECK_NETLIST=final.v
