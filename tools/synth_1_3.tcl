#==============================================================================
# synth_1_3.tcl : gatesyn script for release 1.3
#==============================================================================
# SYNTH_SDC=FILE gatesyn tools/synth_1_3.tcl OUT_DIR RTL_FILE..

# The base script runs unchanged, except that the design's functional
# constraints are those that SYNTH_SDC names, at release 1.3's clocks.
rename read_sdc base_read_sdc
proc read_sdc {args} {
    set file_name [lindex $args end]
    if {[file tail $file_name] ne "cpich_meas_func.sdc"} {
        error "synth_1_3: unexpected constraints $file_name"
    }
    base_read_sdc {*}[lrange $args 0 end-1] $::env(SYNTH_SDC)
}

source tools/synth.tcl
