#==============================================================================
# setup.tcl : release 1.4 kit, settings and constraints
#==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set release_dir [file dirname [file normalize [info script]]]
source [file join $release_dir settings.tcl]

# Steps of the layout tool's own, beyond OpenROAD's, which its option file
# gives by name; a name that it does not give does nothing.
proc tool_step {name} {
    global tool_step_scripts
    if {[info exists tool_step_scripts] && [dict exists $tool_step_scripts $name]} {
        uplevel #0 [dict get $tool_step_scripts $name]
    }
}

# Release 1.4 has constraints of its own, at release 1.1's clocks.
proc constraints_file {mode} {
    global project_dir design_name
    return [file join $project_dir constraints ${design_name}_1_4_${mode}.sdc]
}

proc read_constraints {mode} {
    read_sdc [constraints_file $mode]
}
