#==============================================================================
# final_netlist.tcl : gate netlist and parasitics of a routed layout
#==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_physical_libraries
read_def $::env(LAYOUT_DEF)

# Taps, fill and decaps have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set_wire_values
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(PARASITICS)
