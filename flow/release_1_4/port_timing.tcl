#==============================================================================
# port_timing.tcl : port figures of the routed block, one corner and mode
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir port_figures.tcl]
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set out_dir   $::env(READBACK_DIR)
set tag       [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

read_db [file join $build_dir 6_final.odb]
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef [file join $build_dir 6_final.spef]

# The session of the views: the mode's constraints without the driving
# cell, which names the slow library. They are read after the parasitics,
# as the routed stage reads them.
set source [open [constraints_file $mode]]
set copy_name [file join $out_dir ${design_name}_${mode}_nodrive.sdc]
set copy [open $copy_name w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $copy_name

# A port held by case analysis has no figures. The view session lets such
# a port free (scan_en in shift), so its figures are taken once it is free
# here too, after those of the others.
set free_ports {}
if {[info exists ::env(FREE_PORTS)]} { set free_ports $::env(FREE_PORTS) }
set held_ports {}
foreach name $::env(PROBE_PORTS) {
    if {$name ni $free_ports} { lappend held_ports $name }
}

set figures [file join $out_dir routed_${tag}.txt]
write_port_figures $figures $held_ports
if {[llength $free_ports]} {
    unset_case_analysis [get_ports $free_ports]
    write_port_figures $figures $free_ports a
}
