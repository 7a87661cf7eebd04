#==============================================================================
# release_1_4.mk : tool command lines of release 1.4
#==============================================================================

# Synthesis swaps in release 1.4's functional constraints as release 1.3's
# script does, at release 1.1's clocks.
SYNTH_SDC_1_4        = constraints/$(DESIGN)_1_4_func.sdc
SYNTH_RUN_1_4        = EDA_NO_STAMP=1 SYNTH_SDC=$(SYNTH_SDC_1_4) $(GATESYN) tools/synth_1_3.tcl
SYNTH_TOOL_FILES_1_4 = $(SYNTH_TOOL_FILES) tools/release_1_4.mk tools/synth_1_3.tcl

# Release 1.4's stages read release 1.2's tool options through a file of
# their own, and price the power of release 1.4's port activity.
PNR_OPTIONS_1_4    = tools/pnr_options_1_4.tcl
PNR_RUN_1_4        = PNR_OPTIONS=$(PNR_OPTIONS_1_4) POWER_TEST_VCD=$(POWER_TEST_VCD) \
                     $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit
PNR_TOOL_FILES_1_4 = $(PNR_TOOL_FILES) tools/release_1_4.mk tools/pnr_options_1_2.tcl $(PNR_OPTIONS_1_4) \
                     $(POWER_TEST_VCD)

# Release 1.4's port activity comes from its own six-lane RTL copy, in its
# own folder.
POWER_TEST_DIR = $(if $(R14_BUILD),$(R14_DIR),$(if $(R13_BUILD),$(R13_DIR),$(R12_DIR)))/power_test
