#==============================================================================
# release_1_3.mk : tool command lines of release 1.3
#==============================================================================

# Synthesis reads release 1.3's functional constraints in place of the
# released ones.
SYNTH_SDC_1_3        = constraints/$(DESIGN)_1_3_func.sdc
SYNTH_RUN_1_3        = EDA_NO_STAMP=1 SYNTH_SDC=$(SYNTH_SDC_1_3) $(GATESYN) tools/synth_1_3.tcl
SYNTH_TOOL_FILES_1_3 = $(SYNTH_TOOL_FILES) tools/release_1_3.mk tools/synth_1_3.tcl

# Release 1.3's stages read release 1.2's tool options through a file of
# their own, and price the power of release 1.3's port activity.
PNR_OPTIONS_1_3    = tools/pnr_options_1_3.tcl
PNR_RUN_1_3        = PNR_OPTIONS=$(PNR_OPTIONS_1_3) POWER_TEST_VCD=$(POWER_TEST_VCD) \
                     $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit
PNR_TOOL_FILES_1_3 = $(PNR_TOOL_FILES) tools/release_1_3.mk tools/pnr_options_1_2.tcl $(PNR_OPTIONS_1_3) \
                     $(POWER_TEST_VCD)

# Release 1.3's port activity comes from its own RTL copy, at its own
# period, in its own folder.
POWER_TEST_DIR = $(if $(R13_BUILD),$(R13_DIR),$(R12_DIR))/power_test

# What-if timing of other layouts under release 1.3's constraints, one
# corner a session
WHATIF_PNR = taskset -c $(WHATIF_CPUS) $(LAYPNR) -threads $(WHATIF_THREADS) -no_splash -no_init -exit
