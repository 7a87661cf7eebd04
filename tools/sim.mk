#==============================================================================
# sim.mk : testbench builds and runs in the simulators
#==============================================================================

VERILATOR ?= verilator
POPPY     ?= poppy
SIM_JOBS  ?= 4

# BENCH_ROOT names a patched copy of rtl/, tb/ and sim/ to run instead.
BENCH_PREFIX := $(if $(BENCH_ROOT),$(BENCH_ROOT)/)
BENCH_DIR    ?= $(if $(BENCH_ROOT),$(BENCH_ROOT)/../tb,build/tb)
BENCH_TOP    := cpich_meas_tb
BENCH_FILES  := $(addprefix $(BENCH_PREFIX),tb/cpich_tb_pkg.sv tb/lite_master.sv tb/sample_source.sv \
                tb/record_monitor.sv tb/cpich_meas_tb.sv)
BENCH_RUNS   := $(BENCH_PREFIX)tb/runs.txt
BENCH_PERIOD ?= 0.7407

# RTL as synthesis reads it, then the models of the kit's cells and macros;
# a model in sim/ takes the place of the one of the same name in tb/models/
ifndef BENCH_RTL
BENCH_RTL    := $(shell python3 flow/rtl_files.py $(BENCH_PREFIX)rtl)
endif
SIM_MODELS   := $(wildcard $(BENCH_PREFIX)sim/*.sv)
BENCH_MODELS := $(SIM_MODELS) \
                $(filter-out $(addprefix $(BENCH_PREFIX)tb/models/,$(notdir $(SIM_MODELS))), \
                    $(wildcard $(BENCH_PREFIX)tb/models/*.sv))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

VERILATOR_BIN = $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-build bench-random-start bench-four-state xcheck

#------------------------------------------------------------------------------
# Verilator, as sign-off builds and runs the bench
#------------------------------------------------------------------------------
bench-build:
	@mkdir -p $(BENCH_DIR)/verilator $(BENCH_DIR)/logs
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SIM_JOBS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator \
	    -o $(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/logs/verilator_build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/logs/verilator_build.log; exit 1; }

# Each run's log is build/tb/logs/NAME.log. A run passes when it exits 0
# and its last verdict line, before the simulator's closing report, is
# BENCH PASS.
bench: bench-build
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	    [ -z "$$plusargs" ] && continue; \
	    name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/logs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(VERILATOR_BIN) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | grep -m1 FAIL || grep -E '^BENCH PASS' $$log | tail -1); \
	    printf '%-24s %6.2f s  exit %d  %s\n' "$$name" "$$seconds" "$$status" "$${verdict:-no verdict}"; \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_RUNS); \
	printf '%-24s %6.2f s\n' "all runs" "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

#------------------------------------------------------------------------------
# Verilator from random register values
#------------------------------------------------------------------------------
# Every variable without an initializer starts from a value drawn from
# RANDOM_SEED, and again from all ones, as sign-off's gate-level runs
# start. Every run of the bench's run list goes from each start. A run
# fails on its verdict and also on any assertion or error message. Seed 2
# starts the reset entry registers deasserted, which made the design's
# assertions fire at the first clk edge before the bench held them off
# until the first resets.
RANDOM_DIR    ?= $(BENCH_DIR)/random
RANDOM_SEED   ?= 2
RANDOM_STARTS ?= seed ones
RANDOM_BIN     = $(RANDOM_DIR)/verilator/$(BENCH_TOP)
random_start   = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2) +verilator+seed+$(RANDOM_SEED)

bench-random-start:
	@mkdir -p $(RANDOM_DIR)/verilator $(RANDOM_DIR)/logs
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique \
	    -j $(SIM_JOBS) --top-module $(BENCH_TOP) --Mdir $(RANDOM_DIR)/verilator \
	    -o $(BENCH_TOP) $(BENCH_SOURCES) > $(RANDOM_DIR)/logs/verilator_build.log 2>&1 \
	    || { tail -40 $(RANDOM_DIR)/logs/verilator_build.log; exit 1; }
	@failed=0; count=0; \
	$(foreach start,$(RANDOM_STARTS),while read -r plusargs; do \
	    [ -z "$$plusargs" ] && continue; \
	    count=$$((count + 1)); \
	    name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g; s/^test=//'); \
	    log=$(RANDOM_DIR)/logs/$$name.$(start).log; \
	    $(RANDOM_BIN) $$plusargs +period_ns=$(BENCH_PERIOD) $(call random_start,$(start)) > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | grep -m1 FAIL || grep -E '^BENCH PASS' $$log | tail -1); \
	    asserts=$$(grep -c -E 'Assertion failed|%Error|%Warning.*[Aa]ssert' $$log); \
	    printf '%-14s %-9s exit %d  %-12s %d assertion messages\n' \
	        "$$name" "$(if $(filter ones,$(start)),ones,seed $(RANDOM_SEED))" "$$status" "$${verdict:-no verdict}" "$$asserts"; \
	    grep -m5 -E 'Assertion failed|%Error' $$log | sed 's/^/  /'; \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$asserts -eq 0 ] || failed=1; \
	done < $(BENCH_RUNS);) \
	[ $$count -gt 0 ] || { echo "bench-random-start: no run in $(BENCH_RUNS)"; failed=1; }; \
	exit $$failed

#------------------------------------------------------------------------------
# Poppy, in four states
#------------------------------------------------------------------------------
POPPY_FILES = $(BENCH_DIR)/poppy/files.f

bench-four-state:
	@mkdir -p $(BENCH_DIR)/logs $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(POPPY_FILES)
	@failed=0; \
	while read -r plusargs; do \
	    [ -z "$$plusargs" ] && continue; \
	    name=poppy_$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s.%N); \
	    $(POPPY) sim -f $(POPPY_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(SIM_JOBS) \
	        --cache $(BENCH_DIR)/poppy/cache --seed 1 $$plusargs +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$name.log | grep -m1 FAIL || grep -E '^BENCH PASS' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    printf '%-30s %6.2f s  exit %d  %s\n' "$$name" "$$seconds" "$$status" "$${verdict:-no verdict}"; \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_RUNS); \
	exit $$failed

# no control output unknown after reset, in four states
xcheck:
	@mkdir -p $(BENCH_DIR)/logs $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(POPPY_FILES)
	$(POPPY) sim -f $(POPPY_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(SIM_JOBS) \
	    --cache $(BENCH_DIR)/poppy/cache --seed 1 +test=xcheck +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/logs/poppy_xcheck.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/logs/poppy_xcheck.log; exit 1; }
	@grep -E '^BENCH PASS$$' $(BENCH_DIR)/logs/poppy_xcheck.log

#------------------------------------------------------------------------------
# Power-run gate
#------------------------------------------------------------------------------
# One power run on the RTL in the dump top, as release 1.2's port dump is
# made: GATE_OUT holds the top, then the run's name
POWER_GATE_SIM = $(CHECK_SIM) --top power_trace --cache $(GATE_OUT)/cache +period_ns=$(BENCH_PERIOD) \
                 +test=$(1) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(GATE_OUT)/power_trace.sv

# The same runs in Verilator, as sign-off runs the bench, with a trace.
# Verilator draws every process's numbers from one generator, where the
# simulator above gives each process its own, so the two catch different
# extra draws.
POWER_GATE_VERILATOR_BUILD = $(VERILATOR) --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style \
                             --timescale 1ns/1ps -j $(SIM_JOBS) --top-module power_trace \
                             --Mdir $(GATE_OUT)/verilator -o power_trace $(BENCH_SOURCES) $(GATE_OUT)/power_trace.sv
POWER_GATE_VERILATOR       = $(GATE_OUT)/verilator/power_trace +verilator+seed+1 +test=$(1) +period_ns=$(BENCH_PERIOD)
