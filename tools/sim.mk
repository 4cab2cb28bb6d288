# ==========================================================================
# sim.mk -- testbench builds and runs in each simulator
# ==========================================================================

# No target here becomes the including makefile's default goal.
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

BENCH_ROOT      ?= $(or $(BUILD),build)/bench
BENCH_FILE_LIST ?= $(or $(FILE_LIST),rtl/tce_files.f)
BENCH_THREADS   ?= 4
BENCH_PERIOD_NS ?= 0.64

BENCH_MODELS    := $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES   := tb/tce_tb_pkg.sv \
                   tb/tce_axi_slave.sv \
                   tb/tce_flit_sink.sv \
                   tb/tce_cpl_sink.sv \
                   tb/tce_desc_driver.sv \
                   tb/tce_tb.sv
# Checks bound inside the design, which the sign-off bench may not hold.
# The gate check names internal signals, so only the RTL build takes it.
# The probes find cells by instance name, and sign-off runs them as an
# extra bench with the same defines.
BENCH_CHECKS    := tb/tce_gate_check.sv tb/tce_root_gate_probe.sv tb/tce_staging_probe.sv \
                   tb/tce_link_probe.sv
BENCH_RTL       = $(shell sed -e 's://.*::' $(BENCH_FILE_LIST) 2>/dev/null)

# One entry a run. Commas stand for the spaces between plusargs, and the
# list is the one the design description gives the sign-off bench.
BENCH_RUNS      := test=workload \
                   test=random,seed=1 \
                   test=random,seed=2 \
                   test=boundary \
                   test=stall \
                   test=fill \
                   test=invalid \
                   test=core_reset \
                   test=cfg_reset \
                   test=regs \
                   test=strided \
                   test=cases

# Runs beyond the sign-off bench's twelve, in the same build
BENCH_MORE_RUNS := test=latency

# Runs of the build whose slices merge four sectors a cycle. The top takes
# no parameter, so the build compiles a copy of it, made here, that sets
# SECTORS on each slice.
BENCH_SECTORS4_RUNS := test=window

# --------------------------------------------------------------------------
# Verilator bench
# --------------------------------------------------------------------------

# Flops and memories that no reset reaches take their power-up values from
# the run's plusargs, and every X assigned takes a value of its own, as in
# the sign-off build. A seed alone starts them at 0.
BENCH_BIN       := $(BENCH_ROOT)/obj/Vtce_tb
BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_THREADS) \
                   --top-module tce_tb --timescale 1ns/1ps -Wno-fatal \
                   --x-initial unique --x-assign unique -DTCE_PROBES \
                   -DTCE_LINK_PROBE

# A start is the folder of its logs and its plusargs, joined by colons.
# The power-up starts are all ones and three random ones.
BENCH_START     := .:+verilator+seed+1
BENCH_STARTS    := power-up/ones:+verilator+rand+reset+1:+verilator+seed+1 \
                   power-up/random1:+verilator+rand+reset+2:+verilator+seed+1 \
                   power-up/random2:+verilator+rand+reset+2:+verilator+seed+2 \
                   power-up/random3:+verilator+rand+reset+2:+verilator+seed+3

.PHONY: bench bench-build bench-run bench-power-up bench-sectors4 bench-cases model-selftest reset-x

# Both builds run even when the first has a failing run.
bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-run || status=1; \
	$(MAKE) --no-print-directory bench-sectors4 || status=1; \
	exit $$status

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILE_LIST) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_CHECKS)
	@mkdir -p $(BENCH_ROOT)/logs
	@echo "verilate   tce_tb"
	@$(BENCH_VERILATOR) -f $(BENCH_FILE_LIST) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_CHECKS) \
	    --Mdir $(BENCH_ROOT)/obj -o Vtce_tb > $(BENCH_ROOT)/logs/build.log 2>&1 \
	  || { grep -E '^%Error' $(BENCH_ROOT)/logs/build.log | head -20; exit 1; }

# Every run is judged by its last line, less the simulator's closing report,
# and all are run from every start even after a failure. $(1) starts,
# $(2) runs, $(3) binary, $(4) log folder
define bench_runs
	@failed=0; begin=$$(date +%s.%N); \
	for start in $(1); do \
	  folder=$(4)/$${start%%:*}; \
	  plusargs=$$(echo $${start#*:} | tr ':' ' '); \
	  mkdir -p $$folder; \
	  [ "$$folder" = "$(4)/." ] || echo "start $${start%%:*}"; \
	  for run in $(2); do \
	    log=$$folder/$$(echo $$run | tr '=,' '-_').log; \
	    args="$$plusargs +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	    t0=$$(date +%s.%N); \
	    $(3) $$args > $$log 2>&1; \
	    t1=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    printf '%-22s %-5s %6.1f s  %s\n' "$$run" $$verdict $$(awk "BEGIN {print $$t1 - $$t0}") \
	      "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  done; \
	done; \
	printf 'bench total %.1f s\n' $$(awk "BEGIN {print $$(date +%s.%N) - $$begin}"); \
	exit $$failed
endef

bench-run: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_START),$(BENCH_RUNS) $(BENCH_MORE_RUNS),$(BENCH_BIN),$(BENCH_ROOT)/logs)

bench-power-up: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_STARTS),$(BENCH_RUNS) $(BENCH_MORE_RUNS),$(BENCH_BIN),$(BENCH_ROOT)/logs)

# --------------------------------------------------------------------------
# Four-sector build
# --------------------------------------------------------------------------

SECTORS4_ROOT   := $(BENCH_ROOT)/sectors4
SECTORS4_TOP    := $(SECTORS4_ROOT)/tce_top.sv
SECTORS4_LIST   := $(SECTORS4_ROOT)/tce_files.f
SECTORS4_BIN    := $(SECTORS4_ROOT)/obj/Vtce_tb

# The copy must set the parameter on all four slices, or the build stops.
$(SECTORS4_TOP): rtl/top/tce_top.sv
	@mkdir -p $(SECTORS4_ROOT)
	@sed -E 's/^( *)tce_slice +(u_slice[0-3]) *\(/\1tce_slice #(.SECTORS(4)) \2 (/' $< > $@
	@[ $$(grep -c 'tce_slice #(.SECTORS(4)) u_slice' $@) -eq 4 ] \
	  || { echo "tce_top.sv: four slice instances not found"; rm -f $@; exit 1; }

$(SECTORS4_LIST): $(BENCH_FILE_LIST)
	@mkdir -p $(SECTORS4_ROOT)
	@sed -e 's://.*::' -e 's:^rtl/top/tce_top.sv$$:$(SECTORS4_TOP):' $< | grep -v '^ *$$' > $@
	@grep -qx '$(SECTORS4_TOP)' $@ || { echo "$<: rtl/top/tce_top.sv not listed"; rm -f $@; exit 1; }

$(SECTORS4_BIN): $(SECTORS4_TOP) $(SECTORS4_LIST) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_CHECKS)
	@mkdir -p $(SECTORS4_ROOT)/logs
	@echo "verilate   tce_tb (four sectors)"
	@$(BENCH_VERILATOR) -DTCE_SECTORS=4 -f $(SECTORS4_LIST) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_CHECKS) \
	    --Mdir $(SECTORS4_ROOT)/obj -o Vtce_tb > $(SECTORS4_ROOT)/logs/build.log 2>&1 \
	  || { grep -E '^%Error' $(SECTORS4_ROOT)/logs/build.log | head -20; exit 1; }

bench-sectors4: $(SECTORS4_BIN)
	$(call bench_runs,$(BENCH_START),$(BENCH_SECTORS4_RUNS),$(SECTORS4_BIN),$(SECTORS4_ROOT)/logs)

# --------------------------------------------------------------------------
# Reference model and generated cases
# --------------------------------------------------------------------------

model-selftest:
	@python3 -m model.selftest

bench-cases:
	@python3 -m model.gen_cases --out tests/cases

# --------------------------------------------------------------------------
# Four-state reset check (Poppy)
# --------------------------------------------------------------------------

RESET_X_TOP     := tce_reset_x_tb
RESET_X_LOG     := $(BENCH_ROOT)/logs/reset_x.log

reset-x: $(BENCH_FILE_LIST) $(BENCH_RTL) $(BENCH_MODELS) tb/tce_reset_x_tb.sv
	@mkdir -p $(BENCH_ROOT)/logs
	@echo "poppy      $(RESET_X_TOP)"
	@poppy sim -f $(BENCH_FILE_LIST) $(BENCH_MODELS) tb/tce_reset_x_tb.sv \
	    --top $(RESET_X_TOP) --timescale 1ns/1ps --seed 1 > $(RESET_X_LOG) 2>&1; \
	status=$$?; grep -E '^RESET X' $(RESET_X_LOG) | tail -n 9; \
	[ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(RESET_X_LOG) \
	  && ! grep -q 'RESET X FAIL' $(RESET_X_LOG)

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
