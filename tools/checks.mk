#==============================================================================
# checks.mk : the project's own sign-off checks
#==============================================================================

ifndef BENCH_TOP
include tools/sim.mk
endif

CHECKS_DIR   ?= build/checks
CHECK_STAMPS := $(CHECKS_DIR)/stamps
LAYOUT_DEF   ?= $(BUILD_DIR)/6_final.def
CHECK_CPUS   ?= 0-3
CHECK_JOBS   ?= 4

# Every run is pinned to the same four CPUs.
CHECK_PNR  = taskset -c $(CHECK_CPUS) $(LAYPNR) -threads $(CHECK_JOBS) -no_splash -no_init -exit
CHECK_STA  = taskset -c $(CHECK_CPUS) $(STA) -threads $(CHECK_JOBS) -no_splash -exit
CHECK_SIM  = taskset -c $(CHECK_CPUS) $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_JOBS) --seed 1

# Kit views and sizes as the flow reads them
flow_value = $(shell echo 'source flow/setup.tcl; puts $(1)' | tclsh)
TT_LIBERTY    = $(call flow_value,[corner_libraries tt])
KIT_LEFS      = $(call flow_value,[concat $$cell_lefs $$macro_lefs])
MACRO_MASTERS = $(call flow_value,$$macro_masters)
SCAN_CHAINS   = $(call flow_value,[expr {$$scan_chains_clk + $$scan_chains_lite}])

.PHONY: checks vt_share gated_flops scan_shift power_ratios power_breakdown

# Every check runs, and a failing one does not hide those after it.
checks:
	status=0; \
	for check in vt_share gated_flops scan_shift power_ratios; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

#------------------------------------------------------------------------------
# Netlist, parasitics and cell models of the final layout
#------------------------------------------------------------------------------
FINAL_DIR      := $(CHECKS_DIR)/final
FINAL_NETLIST  := $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF     := $(FINAL_DIR)/$(DESIGN).spef
CELL_MODELS    := $(FINAL_DIR)/cells.v

# Models of kit cells in the testbench give way to the generated ones.
NETLIST_MODELS = $(filter-out %_ASAP7_75t_L.sv %_ASAP7_75t_R.sv %_ASAP7_75t_SL.sv,$(BENCH_MODELS))

# A placed layout takes a script of its own, without extraction.
FINAL_TCL ?= scripts/final_netlist.tcl
FINAL_RUN  = LAYOUT_DEF=$(LAYOUT_DEF) NETLIST=$(FINAL_NETLIST) PARASITICS=$(FINAL_SPEF) \
             $(CHECK_PNR) $(FINAL_TCL)
$(CHECK_STAMPS)/final_netlist: $(LAYOUT_DEF) $(FINAL_TCL) $(SETUP) FORCE
	+$(call write_stamp,$(FINAL_RUN))

$(FINAL_NETLIST) $(FINAL_SPEF) &: $(CHECK_STAMPS)/final_netlist
	@mkdir -p $(FINAL_DIR)
	$(FINAL_RUN) > $(FINAL_DIR)/final_netlist.log 2>&1 || { tail -20 $(FINAL_DIR)/final_netlist.log; exit 1; }

MODELS_RUN = python3 scripts/cell_models.py --liberty $(TT_LIBERTY) --netlist $(FINAL_NETLIST) \
             --skip $(MACRO_MASTERS) -o $(CELL_MODELS)
$(CHECK_STAMPS)/cell_models: $(FINAL_NETLIST) scripts/cell_models.py scripts/cell_library.py scripts/flat_netlist.py FORCE
	+$(call write_stamp,$(MODELS_RUN))

$(CELL_MODELS): $(CHECK_STAMPS)/cell_models
	$(MODELS_RUN)

#------------------------------------------------------------------------------
# Vt share and clock gating
#------------------------------------------------------------------------------
vt_share:
	python3 scripts/vt_share.py --def $(LAYOUT_DEF) --lef $(KIT_LEFS) --max-pct 35 \
	    $(if $(SLVT_MAX_COUNT),--max-count $(SLVT_MAX_COUNT))

gated_flops: $(FINAL_NETLIST)
	python3 scripts/gated_flops.py --netlist $(FINAL_NETLIST) --liberty $(TT_LIBERTY) --min-pct 90

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------
# The trace and the shift both run, so that a broken chain shows in each.
SCAN_DIR   := $(CHECKS_DIR)/scan
SCAN_BENCH := $(SCAN_DIR)/scan_shift_tb.sv

scan_shift: $(FINAL_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	status=0; \
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --liberty $(TT_LIBERTY) \
	    --chains $(SCAN_CHAINS) --clocks clk lite_clk --period-ns 5.0 --bench $(SCAN_BENCH) || status=1; \
	$(CHECK_SIM) --top scan_shift_tb --cache $(SCAN_DIR)/cache $(FINAL_NETLIST) $(CELL_MODELS) \
	    $(NETLIST_MODELS) $(SCAN_BENCH) > $(SCAN_DIR)/scan_shift.log 2>&1 || status=1; \
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/scan_shift.log | sed 's/^/  /'; \
	grep -q '^SCAN PASS$$' $(SCAN_DIR)/scan_shift.log || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Power ratios
#------------------------------------------------------------------------------
# Each run goes once on the netlist, to pass and to print its window, and
# once more up to the window's end with the dump on. Registers start from
# random values, as in a two-state run: the netlist's scan outputs come
# from flops without reset, which a four-state run leaves unknown.
POWER_DIR  := $(CHECKS_DIR)/power
POWER_TOP  := power_trace
POWER_RUNS := workload quarter idle

POWER_SOURCES = $(filter %_pkg.sv,$(BENCH_RTL)) $(FINAL_NETLIST) $(CELL_MODELS) $(NETLIST_MODELS) \
                $(BENCH_FILES) $(POWER_DIR)/$(POWER_TOP).sv
GATE_SIM = $(CHECK_SIM) -f $(POWER_DIR)/files.f --top $(POWER_TOP) --cache $(POWER_DIR)/cache \
           --two-state=random:1 --two-state-module $(DESIGN) +period_ns=$(BENCH_PERIOD)

.PRECIOUS: $(POWER_DIR)/%_run.log $(POWER_DIR)/%_power.json $(POWER_DIR)/%_instances.tsv

# Bench top and file list
TOP_RUN = python3 scripts/power_ratios.py top --bench $(BENCH_TOP) --top $(POWER_TOP) --output $(POWER_DIR)/$(POWER_TOP).sv
$(CHECK_STAMPS)/power_files: scripts/power_ratios.py FORCE
	+$(call write_stamp,$(TOP_RUN) $(POWER_SOURCES))

$(POWER_DIR)/files.f: $(CHECK_STAMPS)/power_files
	@mkdir -p $(POWER_DIR)
	$(TOP_RUN)
	printf '%s\n' $(POWER_SOURCES) > $@

$(POWER_DIR)/$(POWER_TOP).sv: $(POWER_DIR)/files.f

# Runs on the netlist
$(POWER_RUNS:%=$(CHECK_STAMPS)/%_run): $(CHECK_STAMPS)/%_run: $(POWER_DIR)/files.f $(POWER_SOURCES) FORCE
	+$(call write_stamp,$(GATE_SIM) +test=$*)

$(POWER_DIR)/%_run.log: $(CHECK_STAMPS)/%_run
	$(GATE_SIM) +test=$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# Activity over the window
WINDOW_RUN = python3 scripts/power_ratios.py window
$(POWER_RUNS:%=$(CHECK_STAMPS)/%_dump): $(CHECK_STAMPS)/%_dump: $(POWER_DIR)/%_run.log scripts/power_ratios.py \
        $(POWER_DIR)/files.f $(POWER_SOURCES) FORCE
	+$(call write_stamp,$(WINDOW_RUN) $(GATE_SIM) +test=$* +dump_file=$(POWER_DIR)/$*.vcd)

$(POWER_DIR)/%.vcd: $(CHECK_STAMPS)/%_dump
	window=$$($(WINDOW_RUN) $(POWER_DIR)/$*_run.log) && set -- $$window && \
	$(GATE_SIM) +test=$* +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$@ \
	    > $(POWER_DIR)/$*_dump.log 2>&1 || { tail -20 $(POWER_DIR)/$*_dump.log; exit 1; }

# Power of each run
POWER_RUN = LAYOUT_DEF=$(LAYOUT_DEF) PARASITICS=$(FINAL_SPEF) ACTIVITY_SCOPE=$(POWER_TOP)/u_bench/dut \
            $(CHECK_PNR) $(POWER_TCL)
$(POWER_RUNS:%=$(CHECK_STAMPS)/%_power): $(CHECK_STAMPS)/%_power: $(POWER_DIR)/%.vcd $(LAYOUT_DEF) $(FINAL_SPEF) \
        $(POWER_TCL) $(SETUP) constraints/$(SDC_NAME)_func.sdc FORCE
	+$(call write_stamp,$(POWER_RUN))

$(POWER_DIR)/%_power.json $(POWER_DIR)/%_instances.tsv: $(CHECK_STAMPS)/%_power
	ACTIVITY=$(POWER_DIR)/$*.vcd POWER_REPORT=$(POWER_DIR)/$*_power.json \
	    INSTANCE_REPORT=$(POWER_DIR)/$*_instances.tsv \
	    $(POWER_RUN) > $(POWER_DIR)/$*_power.log 2>&1 || { tail -20 $(POWER_DIR)/$*_power.log; exit 1; }

power_ratios: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_power.json)
	python3 scripts/power_ratios.py report --dir $(POWER_DIR) --full workload \
	    --limit quarter=40 idle=15 --layout $(LAYOUT_DEF)

#------------------------------------------------------------------------------
# Power breakdown
#------------------------------------------------------------------------------
# Any table of instance power on the final netlist will do, such as one
# from another power analysis of the same layout.
BREAKDOWN_RUN       ?= idle
BREAKDOWN_INSTANCES ?= $(POWER_DIR)/$(BREAKDOWN_RUN)_instances.tsv
BREAKDOWN_REPORT    ?= $(POWER_DIR)/$(BREAKDOWN_RUN)_breakdown.rst

power_breakdown: $(BREAKDOWN_INSTANCES) $(FINAL_NETLIST) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --instances $(BREAKDOWN_INSTANCES) --netlist $(FINAL_NETLIST) \
	    --liberty $(TT_LIBERTY) --macros $(MACRO_MASTERS) --clocks clk lite_clk \
	    --title test=$(BREAKDOWN_RUN) --output $(BREAKDOWN_REPORT)
