#==============================================================================
# readback_sdc.tcl : one mode's SDC view on the netlist view
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set sdc_view [file join $view_dir ${design_name}_${mode}.sdc]

read_physical_libraries
foreach lib [concat [corner_libraries ss] $macro_libraries] {
    read_liberty $lib
}
read_verilog [file join $view_dir ${design_name}.v]
link_design $design_name

# check_views.py counts the warnings of objects that match nothing, and
# takes a log without the second mark for a view that was not read whole.
puts "readback_sdc: reading $sdc_view"
read_sdc $sdc_view
set clocks [lmap clock [all_clocks] { format "%s %s" [get_name $clock] [get_property $clock period] }]
puts "readback_sdc: read, clocks [join $clocks {, }]"
