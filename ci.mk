# ==========================================================================
# ci.mk -- checks of every landing
# ==========================================================================

include tools/equiv.mk

CI_OUT        := $(BUILD)/ci
CI_CORES      := 3

# Sign-off groups that need only the sources, each level in a folder of its
# own because a run empties its folder.
CI_GROUPS     := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-equiv ci-early ci-checks

# The function groups need no layout, so they run beside the flow. The
# testbench's own runs beyond the sign-off bench (the read latency of 255
# cycles and the four-sector build) follow the layout's checks.
ci:
	@$(MAKE) --no-print-directory -k -j 2 ci-function ci-flow
	@$(MAKE) --no-print-directory -k ci-equiv ci-early ci-checks bench

# The three levels side by side
ci-function:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.function.failed
	@for level in $(LEVELS); do \
	  { signoff run signoff/$$level.toml --only $(CI_GROUPS) -j $(CI_CORES) \
	      --out $(CI_OUT)/$$level.function > $(CI_OUT)/$$level.function.log 2>&1 \
	      || touch $(CI_OUT)/$$level.function.failed; \
	    tail -n 1 $(CI_OUT)/$$level.function.log; } & \
	done; \
	wait
	@! ls $(CI_OUT)/*.function.failed > /dev/null 2>&1

# The routed netlist of every level against the RTL, levels side by side
# as in ci-flow
ci-equiv: ci-flow
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(foreach level,$(LEVELS),$(level)-equiv)

# Constraints and taps of each level on the DEF that the flow placed. The
# top reads every corner's view of each partition.
ci-early: ci-flow
	@$(MAKE) --no-print-directory views
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/place.def \
	    --out $(CI_OUT)/$$level.early > $(CI_OUT)/$$level.early.log 2>&1 || failed=1; \
	  tail -n 1 $(CI_OUT)/$$level.early.log; \
	done; \
	exit $$failed

# The floorplan and scan targets of every placed level.
ci-checks: ci-flow
	@$(MAKE) --no-print-directory check
