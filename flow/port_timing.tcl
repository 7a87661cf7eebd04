#==============================================================================
# port_timing.tcl : port figures of the routed block, one corner
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir port_figures.tcl]
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set out_dir   $::env(READBACK_DIR)

read_db [file join $build_dir 6_final.odb]
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef [file join $build_dir 6_final.spef]

# The session of the views: the functional constraints without the driving
# cell, which names the slow library. They are read after the parasitics,
# as the routed stage reads them.
set source [open [file join $project_dir constraints ${design_name}_func.sdc]]
set copy_name [file join $out_dir ${design_name}_func_nodrive.sdc]
set copy [open $copy_name w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $copy_name

write_port_figures [file join $out_dir routed_${corner}.txt] $::env(PROBE_PORTS)
