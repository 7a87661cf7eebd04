#==============================================================================
# views.tcl : hand-off views of the routed block, one corner and mode
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set view_dir  [file join $build_dir views]
file mkdir $view_dir

# Functional views are named after the corner alone, such as cpich_meas_ss.
set view_name [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${mode}_$corner"}]

read_db [file join $build_dir 6_final.odb]

# One corner alone: with both loaded, the fast view takes the slow corner's
# clock-to-output times.
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}

#------------------------------------------------------------------------------
# Constraints of the timing view
#------------------------------------------------------------------------------
# The SDC's driving cell names the slow library, which would then time the
# fast view's inputs, so the views are written from a copy without it.
# Shift holds scan_en at 1, which would leave it without an arc, so the
# copy lets it free and the model gets its setup and hold.
set source [open [constraints_file $mode]]
set copy_name [file join $view_dir ${design_name}_${mode}_model.sdc]
set copy [open $copy_name w]
foreach line [split [read $source] \n] {
    set command [string trim $line]
    if {[string match "set_driving_cell *" $command]} continue
    if {$mode eq "shift" && [string match "set_case_analysis * scan_en*" $command]} continue
    puts $copy $line
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $copy_name
set_wire_values

#------------------------------------------------------------------------------
# Parasitics and timing view
#------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners' SPEF files hold
# the same wires. The functional session writes them, and the shift
# session reads them back.
set spef [file join $view_dir ${design_name}_${corner}.spef]
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_spef $spef

write_timing_model -library_name $view_name [file join $view_dir ${view_name}_raw.lib]

#------------------------------------------------------------------------------
# Views that do not depend on the corner or mode
#------------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "ss"} {
    # One obstruction a layer over the whole block; finish_views.py keeps
    # those of M1 to M7, where the block routes.
    write_abstract_lef -bloat_occupied_layers [file join $view_dir ${design_name}_raw.lef]
    write_verilog -remove_cells [concat $tap_master $fill_cells] [file join $view_dir ${design_name}.v]
}
