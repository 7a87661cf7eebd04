#==============================================================================
# eco.mk : tool command lines of the functional ECO
#==============================================================================

# Synthesis of a patched copy: ECO_UNGATED, OUT_DIR, then the RTL files
SYNTH_ECO_RUN        = EDA_NO_STAMP=1 $(GATESYN) tools/synth_eco.tcl
SYNTH_ECO_TOOL_FILES = tools/eco.mk tools/synth_eco.tcl

# Compare points that differ: WORK_DIR GOLDEN.v CANDIDATE.v POINTS.txt
POINTS_RUN        = tools/eqcheck_points.sh
POINTS_TOOL_FILES = tools/eco.mk tools/eqcheck_points.sh tools/eqcheck_netlist.py
