#==============================================================================
# synth_eco.tcl : gatesyn script for a patched copy of the RTL
#==============================================================================
# ECO_UNGATED=PATTERNS gatesyn tools/synth_eco.tcl OUT_DIR RTL_FILE..

# The base script runs unchanged, except that the registers that ECO_UNGATED
# names keep their hold multiplexers: the released layout has them on the
# free clock, and an ECO copies no new clock gate.
rename set_clock_gating base_set_clock_gating
proc set_clock_gating {args} {
    base_set_clock_gating {*}$args -except $::env(ECO_UNGATED)
}

source tools/synth.tcl
