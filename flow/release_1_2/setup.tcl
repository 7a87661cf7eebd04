#==============================================================================
# setup.tcl : release 1.2 kit and settings
#==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set release_dir [file dirname [file normalize [info script]]]
source [file join $release_dir settings.tcl]
