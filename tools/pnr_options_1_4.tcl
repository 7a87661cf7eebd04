#==============================================================================
# pnr_options_1_4.tcl : laypnr options of release 1.4, by step
#==============================================================================

source [file join [file dirname [info script]] pnr_options_1_2.tcl]
