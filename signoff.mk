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
signoff-levels: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1 || failed=1; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	exit $$failed

# The project's checks across the levels, on the routed netlists and the
# hand-off parasitics
signoff-checks: handoff
	@$(MAKE) --no-print-directory -k check-all CHECK_STAGE=final CHECK_NETLIST=final.v
