#==============================================================================
# pnr_options_1_3.tcl : laypnr options of release 1.3, by step
#==============================================================================

source [file join [file dirname [info script]] pnr_options_1_2.tcl]
