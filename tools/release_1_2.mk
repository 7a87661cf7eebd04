#==============================================================================
# release_1_2.mk : layout tool command line of release 1.2
#==============================================================================

# Release 1.2's stages read their own tool options, which add to the
# released ones.
PNR_OPTIONS_1_2    = tools/pnr_options_1_2.tcl
PNR_RUN_1_2        = PNR_OPTIONS=$(PNR_OPTIONS_1_2) $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit
PNR_TOOL_FILES_1_2 = $(PNR_TOOL_FILES) tools/release_1_2.mk $(PNR_OPTIONS_1_2)
