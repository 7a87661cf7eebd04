#==============================================================================
# release_1_2.mk : layout tool command line of release 1.2
#==============================================================================

# Release 1.2's stages read their own tool options, which add to the
# released ones.
PNR_OPTIONS_1_2    = tools/pnr_options_1_2.tcl
PNR_RUN_1_2        = PNR_OPTIONS=$(PNR_OPTIONS_1_2) POWER_TEST_VCD=$(POWER_TEST_VCD) \
                     $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit
PNR_TOOL_FILES_1_2 = $(PNR_TOOL_FILES) tools/release_1_2.mk $(PNR_OPTIONS_1_2) $(POWER_TEST_VCD)

#------------------------------------------------------------------------------
# Port activity for the layout tool's power pricing
#------------------------------------------------------------------------------
# The workload run on the RTL, dumped over its window at the block's ports.
# Release 1.2's placement and repairs price the power of this activity.
POWER_TEST_DIR  = $(R12_DIR)/power_test
POWER_TEST_VCD  = $(POWER_TEST_DIR)/workload_ports.vcd
POWER_TEST_SIM  = $(CHECK_SIM) --top power_trace --cache $(POWER_TEST_DIR)/cache +period_ns=$(BENCH_PERIOD) \
                  +test=workload $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(POWER_TEST_DIR)/power_trace.sv
POWER_TEST_RUN  = python3 scripts/power_ratios.py top --bench $(BENCH_TOP) --top power_trace \
                  --output $(POWER_TEST_DIR)/power_trace.sv
