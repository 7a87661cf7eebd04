#==============================================================================
# views.tcl : hand-off views of the routed block, one corner
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set view_dir  [file join $build_dir views]
file mkdir $view_dir

read_db [file join $build_dir 6_final.odb]

# One corner alone: with both loaded, the fast view takes the slow corner's
# clock-to-output times.
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}

# The SDC's driving cell names the slow library, which would then time the
# fast view's inputs, so the views are written from a copy without it.
proc view_constraints {mode} {
    global project_dir design_name view_dir
    set source [open [file join $project_dir constraints ${design_name}_${mode}.sdc]]
    set copy_name [file join $view_dir ${design_name}_${mode}_nodrive.sdc]
    set copy [open $copy_name w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
    }
    close $source
    close $copy
    return $copy_name
}

set ::clock_tree_built 1
read_sdc [view_constraints func]
set_wire_values

#------------------------------------------------------------------------------
# Parasitics and timing view
#------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners' SPEF files hold
# the same wires.
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $view_dir ${design_name}_${corner}.spef]
read_spef  [file join $view_dir ${design_name}_${corner}.spef]

write_timing_model -library_name ${design_name}_${corner} \
    [file join $view_dir ${design_name}_${corner}_raw.lib]

#------------------------------------------------------------------------------
# Views that do not depend on the corner
#------------------------------------------------------------------------------
if {$corner eq "ss"} {
    # One obstruction a layer over the whole block; finish_views.py keeps
    # those of M1 to M7, where the block routes.
    write_abstract_lef -bloat_occupied_layers [file join $view_dir ${design_name}_raw.lef]
    write_verilog -remove_cells [concat $tap_master $fill_cells] [file join $view_dir ${design_name}.v]
    write_sdc [file join $view_dir ${design_name}_func.sdc]
    read_sdc [file join $project_dir constraints ${design_name}_shift.sdc]
    write_sdc [file join $view_dir ${design_name}_shift.sdc]
}
