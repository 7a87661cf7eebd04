#==============================================================================
# eco.tcl : release 1.3 routed repairs, with delay cells for hold
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]

read_db [file join $build_dir 5_route.odb]
read_timing_libraries
set ::clock_tree_built 1
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells

# Parasitics first, so that the port delays count from the register clock
# pin that the extracted arrivals pick, as in sign-off.
read_spef [file join $build_dir 5_route.spef]
read_constraints func
tool_step power_test
source [file join $flow_dir clock_report.tcl]

puts [format "eco: before, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

#------------------------------------------------------------------------------
# Repairs on extracted parasitics
#------------------------------------------------------------------------------
# Fillers leave first, so that the new and resized cells find room, and
# come back after the route.
remove_fillers
global_route -start_incremental
repair_design_with_scan_enable -slew_margin $route_slew_margin

# Hold cells that the tree stage puts on an input path can keep far more
# hold slack at FF than the path has setup slack at SS once the tree is
# routed, and setup repair never takes a hold cell out. On each input path
# under the setup margin with eco_hold_surplus of hold slack, the smallest
# hold cell behind the port's own buffer comes out. The hold repair below
# pads the path again if that went too far.
set surplus_cells {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $eco_setup_margin] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] == 0} { continue }
    if {[get_property $end slack_min] < $eco_hold_surplus} { continue }
    # The port's own buffer, the first cell after the port, stays.
    set path_cells {}
    foreach point [lrange [get_property $path_end points] 1 end] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[lsearch -exact $path_cells $name] < 0} { lappend path_cells $name }
    }
    set hold_cells {}
    foreach name [lrange $path_cells 1 end] {
        set master [get_property [get_cells $name] ref_name]
        if {[lsearch -exact $hold_delay_cells $master] >= 0} { lappend hold_cells [list $master $name] }
    }
    if {[llength $hold_cells]} {
        lappend surplus_cells [lindex [lsort -index 0 $hold_cells] 0 1]
    }
}
puts "eco: [llength $surplus_cells] surplus hold cells out: $surplus_cells"
if {[llength $surplus_cells]} {
    remove_buffers {*}$surplus_cells
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental

#------------------------------------------------------------------------------
# Incremental route and fill
#------------------------------------------------------------------------------
set drc_report [file join $report_dir 6_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1 \
    {*}[tool_options detailed_route]
filler_placement $fill_cells
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
routed_stage_results 6_final $build_dir $report_dir $drc_report
