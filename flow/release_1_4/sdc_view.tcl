#==============================================================================
# sdc_view.tcl : SDC view of one mode
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set mode      $::env(VIEW_MODE)

read_db [file join $build_dir 6_final.odb]
foreach lib [concat [corner_libraries ss] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef [file join $build_dir 6_final.spef]

# The constraints are read after the parasitics, as the routed stage reads
# them, so that the port delays count from the same register clock pin.
set ::clock_tree_built 1
read_constraints $mode
write_sdc [file join $build_dir views ${design_name}_${mode}.sdc]
