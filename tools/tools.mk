#==============================================================================
# tools.mk : tool paths and command lines
#==============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
STA      ?= sta
THREADS  ?= 8

#------------------------------------------------------------------------------
# Command lines
#------------------------------------------------------------------------------
# Synthesis: OUT_DIR, then the RTL files in order
SYNTH_RUN  = EDA_NO_STAMP=1 $(GATESYN) tools/synth.tcl

# Place and route: one Tcl script of OpenROAD commands
PNR_RUN    = PNR_OPTIONS=tools/pnr_options.tcl $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit

# Equivalence: BUILD_DIR, then the RTL files in order
EQUIVALENCE_RUN = tools/eqcheck.sh

# Pictures from a DEF
IMAGE_RUN  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit

# Files whose change redoes the stages that use them
SYNTH_TOOL_FILES = tools/tools.mk tools/synth.tcl
PNR_TOOL_FILES   = tools/tools.mk tools/pnr_options.tcl
