#==============================================================================
# pnr_options_1_2.tcl : laypnr options of release 1.2, by step
#==============================================================================

source [file join [file dirname [info script]] pnr_options.tcl]
