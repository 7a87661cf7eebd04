#==============================================================================
# power_place.tcl : power of a placed layout from simulated activity
#==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical_libraries
foreach lib [concat [corner_libraries tt] $macro_libraries] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# Placement has no clock tree yet, so the clocks stay ideal and the tree's
# own power is left out of every figure.
read_constraints func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Activity
#------------------------------------------------------------------------------
read_vcd -scope $::env(ACTIVITY_SCOPE) -nets $::env(ACTIVITY)
report_activity_annotation

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------
report_power
report_power -format json -digits 5 > $::env(POWER_REPORT)

#------------------------------------------------------------------------------
# Power of each instance
#------------------------------------------------------------------------------
if {[info exists ::env(INSTANCE_REPORT)]} {
    set table [open $::env(INSTANCE_REPORT) w]
    puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] \
                               {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}
