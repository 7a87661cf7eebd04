#==============================================================================
# place_netlist.tcl : gate netlist of a placed layout
#==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical_libraries
foreach lib [concat [corner_libraries tt] $macro_libraries] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# Taps have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The placement estimate stands in for extraction, and its SPEF is kept
# only as a record; the power script estimates again.
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $::env(PARASITICS)
