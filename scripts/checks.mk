# ==========================================================================
# checks.mk -- the project's own checks across the levels
# ==========================================================================

include tools/checks.mk

CHECK_DIR         := $(BUILD)/checks
CHECK_RUN         = $(PYTHON) scripts/$(1).py
CHECK_TIMER_CMD   = $(CHECK_TIMER) $(CHECK_TIMER_FLAGS)
CHECK_SIM_THREADS := 4

# --------------------------------------------------------------------------
# Inputs by stage
# --------------------------------------------------------------------------

# At place the parasitics are estimated from each placed database, and the
# clocks are ideal. Later stages read the flow's netlist and its SPEF for
# each corner, and the built clock tree.
CHECK_STAGE       ?= place
CHECK_TREE_BUILT  ?= $(if $(filter place,$(CHECK_STAGE)),0,1)
CHECK_NETLIST     ?= $(CHECK_STAGE).v

# Port delays count from the mean clock arrival at the level's own
# registers. Read flat, the top's constraints would take the mean of every
# level's registers, which the slices dominate, so later stages read the
# top's hand-off constraints, whose port delays name the register that the
# top's own session chose.
ifeq ($(CHECK_STAGE),place)
check_spef         = $(CHECK_DIR)/spef/$(1).spef
check_top_sdc      = $(call func_sdc,tce_top)
else
check_spef         = $(BUILD)/$(1)/handoff/$(1)_{corner}.spef
check_top_sdc      = $(BUILD)/tce_top/handoff/tce_top.func.sdc
endif
check_netlist      = $(BUILD)/$(1)/$(CHECK_NETLIST)

# Partition instances of the top, with their level and first scan port
CHECK_INSTANCES   := u_slice0:tce_slice:0 u_slice1:tce_slice:8 u_slice2:tce_slice:16 \
                     u_slice3:tce_slice:24 u_clip:tce_clip:32
instance_field     = $(word $(2),$(subst :, ,$(1)))

CHECK_NETLISTS     = $(foreach level,tce_top tce_slice tce_clip,$(call check_netlist,$(level)))
CHECK_LIBERTY      = $(call cell_libs,{CORNER}) \
                     $(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level))))
CHECK_PARTITIONS   = $(foreach entry,$(CHECK_INSTANCES),--partition \
                       $(call instance_field,$(entry),1)=$(call check_spef,$(call instance_field,$(entry),2)))

CHECK_DESIGN       = --timer "$(CHECK_TIMER_CMD)" --hooks $(CHECK_HOOKS) --top tce_top --netlists $(CHECK_NETLISTS) \
                     --liberty $(CHECK_LIBERTY) --spef $(call check_spef,tce_top) $(CHECK_PARTITIONS) \
                     --sdc $(check_top_sdc) --tree-built $(CHECK_TREE_BUILT) \
                     --typical-only $(sort $(foreach level,$(LEVELS),$(MACROS_$(level))))
CHECK_SPEFS        = $(foreach level,$(LEVELS),$(call check_spef,$(level)))

CHECK_MODELS      := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v tb/models/fakeram7_64x256.v

.PHONY: check-all check-flat-timing check-clock-tree check-idle-power check-scan-shift \
        check-pins-unmoved check-parasitics clock-parts cell-growth hold-padding trunk-rule wire-width \
        trunk-what-if

check-all: check-flat-timing check-clock-tree check-scan-shift check-idle-power check-pins-unmoved \
           rev2-check rev2-checks

# --------------------------------------------------------------------------
# Estimated parasitics of a placed level
# --------------------------------------------------------------------------

check-parasitics: $(foreach level,$(LEVELS),$(CHECK_DIR)/spef/$(level).spef)

$(CHECK_DIR)/spef/%.spef: $(BUILD)/%/place.odb
	@mkdir -p $(CHECK_DIR)/spef
	@echo "parasitics $*"
	@env CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*) $(call block_lefs,$*)" \
	  CHECK_LIBS="$(SS_LIBS) $(call macro_libs,$*) $(call block_libs,$*,ss)" \
	  CHECK_DB=$< CHECK_RC_TCL=$(RC_TCL) CHECK_SPEF=$@ \
	  $(CHECK_TIMER_CMD) scripts/placed_parasitics.tcl > $(CHECK_DIR)/spef/$*.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spef/$*.log; rm -f $@; exit 1; }

# --------------------------------------------------------------------------
# Timing and clock tree across the hierarchy
# --------------------------------------------------------------------------

check-flat-timing: $(if $(filter place,$(CHECK_STAGE)),$(CHECK_SPEFS))
	$(call CHECK_RUN,check_flat_timing) $(CHECK_DESIGN) --corners ss ff \
	  --work $(CHECK_DIR)/flat_timing --report $(CHECK_DIR)/flat_timing/report.txt

check-clock-tree: $(if $(filter place,$(CHECK_STAGE)),$(CHECK_SPEFS))
	$(call CHECK_RUN,check_clock_tree) $(CHECK_DESIGN) --corners ss ff --clock core_clk \
	  --work $(CHECK_DIR)/clock_tree --report $(CHECK_DIR)/clock_tree/report.txt

# --------------------------------------------------------------------------
# Clock and cell measurements
# --------------------------------------------------------------------------

# Insertion delay part by part, with the trunk's wires from the top's DEF.
# These targets measure and judge nothing.
CHECK_ROOT_GATES  := u_slice0=u_clock.u_gate.u_icg u_slice1=u_clock.u_gate.u_icg u_slice2=u_clock.u_gate.u_icg \
                     u_slice3=u_clock.u_gate.u_icg u_clip=u_clocking.u_root_gate.u_icg

clock-parts:
	$(call CHECK_RUN,clock_parts) $(CHECK_DESIGN) --corners ss ff --clock core_clk \
	  $(foreach gate,$(CHECK_ROOT_GATES),--root-gate $(gate)) --def $(BUILD)/tce_top/$(CHECK_STAGE).def \
	  --reference-sdc $(BUILD)/tce_top/handoff/tce_top.func.sdc \
	  --work $(CHECK_DIR)/clock_parts --report $(CHECK_DIR)/clock_parts/report.txt

# A wide trunk rule given to a copy of the top's clock tree database, and
# the extracted resistance and capacitance of an M6 line at that width
TRUNK_RULE_DB     ?= $(BUILD)/tce_top/cts.odb
TRUNK_WIDTH       := M1:M5 *1 M6 0.16 M7 0.16 M8:M9 *1
TRUNK_SPACING     := M1:M5 *1 M6 0.072 M7 0.072 M8:M9 *1

trunk-rule:
	@mkdir -p $(CHECK_DIR)/trunk_rule
	cp $(TRUNK_RULE_DB) $(CHECK_DIR)/trunk_rule/cts.odb
	env CHECK_DB=$(CHECK_DIR)/trunk_rule/cts.odb CHECK_DEF=$(CHECK_DIR)/trunk_rule/cts.def \
	  CHECK_TRUNK_WIDTH="$(TRUNK_WIDTH)" CHECK_TRUNK_SPACING="$(TRUNK_SPACING)" \
	  $(CHECK_TIMER_CMD) scripts/trunk_rule.tcl > $(CHECK_DIR)/trunk_rule/trunk_rule.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/trunk_rule/trunk_rule.log; exit 1; }
	@grep "^rule\|^net" $(CHECK_DIR)/trunk_rule/trunk_rule.log

wire-width:
	@mkdir -p $(CHECK_DIR)/wire_width
	env CHECK_TECH_LEF=$(TECH_LEF) CHECK_RCX_RULES=$(RCX_RULES) CHECK_WIDTH=0.16 CHECK_SPACING=0.072 \
	  CHECK_SPEF=$(CHECK_DIR)/wire_width/lines.spef \
	  $(CHECK_TIMER_CMD) scripts/wire_width.tcl > $(CHECK_DIR)/wire_width/wire_width.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/wire_width/wire_width.log; exit 1; }
	@grep "^line" $(CHECK_DIR)/wire_width/wire_width.log

# The clock again with the trunk's extracted resistance and capacitance
# scaled as for the wide rule. The nets into the partition pins keep the
# default rule in the flow and are left as they are.
TRUNK_RESISTANCE  ?= 0.40
TRUNK_CAPACITANCE ?= 1.33

trunk-what-if:
	@mkdir -p $(CHECK_DIR)/trunk_what_if
	@for corner in ss ff; do \
	  $(PYTHON) scripts/trunk_what_if.py --spef $(subst {corner},$$corner,$(call check_spef,tce_top)) \
	    --out $(CHECK_DIR)/trunk_what_if/tce_top_$$corner.spef --skip clock_trunk_west_2 clock_trunk_east_2 \
	    --resistance $(TRUNK_RESISTANCE) --capacitance $(TRUNK_CAPACITANCE) || exit 1; \
	done
	$(call CHECK_RUN,clock_parts) $(CHECK_DESIGN) --spef $(CHECK_DIR)/trunk_what_if/tce_top_{corner}.spef \
	  --corners ss ff --clock core_clk $(foreach gate,$(CHECK_ROOT_GATES),--root-gate $(gate)) \
	  --reference-sdc $(BUILD)/tce_top/handoff/tce_top.func.sdc \
	  --work $(CHECK_DIR)/trunk_what_if --report $(CHECK_DIR)/trunk_what_if/report.txt

# Cells of each kind after each stage of every level
cell-growth:
	@for level in $(LEVELS); do \
	  $(call CHECK_RUN,cell_growth) --build $(BUILD)/$$level --report $(CHECK_DIR)/cell_growth/$$level.txt \
	    || exit 1; \
	done

# Hold buffers of each level on its own routed netlist and parasitics,
# with the level's own constraints
hold-padding: $(foreach level,$(LEVELS),hold-padding-$(level))

hold-padding-%:
	$(call CHECK_RUN,hold_padding) --timer "$(CHECK_TIMER_CMD)" --hooks $(CHECK_HOOKS) --top $* --netlists $(call check_netlist,$*) \
	  --liberty $(call cell_libs,{CORNER}) $(call macro_libs,$*) $(call block_libs,$*,{corner}) \
	  --spef $(call check_spef,$*) --sdc $(call func_sdc,$*) --corners ss ff \
	  --partition-names $(foreach entry,$(if $(filter tce_top,$*),$(CHECK_INSTANCES)),$(call instance_field,$(entry),1)) \
	  --work $(CHECK_DIR)/hold_padding/$* --report $(CHECK_DIR)/hold_padding/$*/report.txt

# --------------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------------

# The simulator's build of every level's netlist took 32 minutes on a loaded
# machine, so each step may take an hour.
check-idle-power: $(if $(filter place,$(CHECK_STAGE)),$(CHECK_SPEFS))
	$(call CHECK_RUN,check_idle_power) $(CHECK_DESIGN) --corners ss \
	  --cell-liberty $(SS_LIBS) --models $(CHECK_MODELS) --bench $(BENCH_SOURCES) \
	  --plusargs "+test=workload +period_ns=0.64" --threads $(CHECK_SIM_THREADS) --timeout 3600 \
	  --work $(CHECK_DIR)/idle_power --report $(CHECK_DIR)/idle_power/report.txt

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

check-scan-shift:
	$(call CHECK_RUN,check_scan_shift) --top tce_top --netlists $(CHECK_NETLISTS) \
	  --liberty $(SS_LIBS) --models $(CHECK_MODELS) \
	  --chain-report $(BUILD)/tce_top/reports/scan_chains.txt \
	  $(foreach entry,$(CHECK_INSTANCES),--partition $(call instance_field,$(entry),1)=$(BUILD)/$(call \
	    instance_field,$(entry),2)/reports/scan_chains.txt:$(call instance_field,$(entry),3)) \
	  --threads $(CHECK_SIM_THREADS) --work $(CHECK_DIR)/scan_shift --report $(CHECK_DIR)/scan_shift/report.txt

# --------------------------------------------------------------------------
# Second revision
# --------------------------------------------------------------------------

# The first revision's top DEF against the second's, and the first
# revision's delivered slice GDS against the file that the second
# revision's top merges and the slice cell in the merged GDS. The build
# folders of both revisions are those of revision2.mk.
CHECK_FIRST_DEF   ?= $(REVISION1_BUILD)/tce_top/final.def
CHECK_SECOND_DEF  ?= $(REVISION2_BUILD)/tce_top/final.def
CHECK_FIRST_GDS   ?= $(REVISION1_BUILD)/tce_slice/handoff/tce_slice.gds
CHECK_SECOND_GDS  ?= $(call revision2_dir,tce_slice)/final.gds
CHECK_MERGED_GDS  ?= $(REVISION2_BUILD)/tce_top/final.gds

check-pins-unmoved:
	$(call CHECK_RUN,check_pins_unmoved) --first-def $(CHECK_FIRST_DEF) --second-def $(CHECK_SECOND_DEF) \
	  --first-gds $(CHECK_FIRST_GDS) --second-gds $(CHECK_SECOND_GDS) --merged-gds $(CHECK_MERGED_GDS) \
	  --report $(CHECK_DIR)/pins_unmoved/report.txt
