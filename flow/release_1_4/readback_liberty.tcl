#==============================================================================
# readback_liberty.tcl : the block's Liberty as a top reads it
#==============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir port_figures.tcl]
set design_name cpich_meas
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set out_dir  $::env(READBACK_DIR)
set mode_sdc $::env(MODE_SDC)

# Functional views are named after the corner alone, such as cpich_meas_ss.
set tag      [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set lib_name ${design_name}_$tag

read_liberty [file join $::env(VIEW_DIR) ${lib_name}.lib]
set cell [get_lib_cells $lib_name/$design_name]
if {$cell eq ""} { error "readback_liberty: no cell $design_name in $lib_name" }

#------------------------------------------------------------------------------
# Ports and arcs
#------------------------------------------------------------------------------
proc port_name {port} {
    expr {$port eq "NULL" ? "-" : [get_name $port]}
}

set arcs [open [file join $out_dir arcs_${tag}.txt] w]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { puts $arcs "port [get_name [$members next]]" }
        $members finish
    } elseif {![$port is_pwr_gnd]} {
        puts $arcs "port [get_name $port]"
    }
}
$ports finish
foreach arc_set [$cell timing_arc_sets] {
    puts $arcs "arc [port_name [$arc_set to]] [port_name [$arc_set from]] [$arc_set role]"
}
close $arcs

#------------------------------------------------------------------------------
# A top with one instance of the block
#------------------------------------------------------------------------------
read_verilog $::env(WRAPPER)
link_design [file rootname [file tail $::env(WRAPPER)]]

# The block's own periods; the figures do not depend on them. Release
# 1.4's constraints derive lite_period from clk_period, so each value is
# evaluated as the constraints write it.
set constraints [open $mode_sdc]
set text [read $constraints]
close $constraints
foreach name {clk_period lite_period} {
    if {![regexp -line "^set\\s+$name\\s+(.+)$" $text -> value]} {
        error "readback_liberty: no $name in $mode_sdc"
    }
    set $name [subst $value]
}
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]

# The clocks are propagated, as in a top after its clock tree: with ideal
# clocks the timer takes the block's own clock tree delay off its outputs.
set_propagated_clock [all_clocks]

# Ports take no drive, as in the session that wrote the model, and the
# outputs carry the block's own load of 5 fF.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports lite_clk]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

# The top derates the block's arcs as it derates any cell, with the block's
# own cell-delay derates. The model's checks hold them already, its
# clock-to-output arcs do not.
foreach edge {early late} {
    if {![regexp "set_timing_derate\\s+-$edge\\s+(\[0-9.\]+)\\s+-cell_delay\\s*\n" $text -> factor]} {
        error "readback_liberty: no $edge cell-delay derate in $mode_sdc"
    }
    set_timing_derate -$edge $factor -cell_delay
}

write_port_figures [file join $out_dir model_${tag}.txt] $::env(PROBE_PORTS)
