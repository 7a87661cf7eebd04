#==============================================================================
# route.tcl : release 1.4 routing, with delay cells for hold
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

read_db [file join $build_dir 4_cts.odb]
read_timing_libraries
set ::clock_tree_built 1
read_constraints func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
tool_step power_test
source [file join $flow_dir clock_report.tcl]

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, and so does the
# stage: detailed routing starts only from a clean global route.
global_route -verbose -congestion_report_file [file join $report_dir 5_global_route_congestion.rpt] \
    {*}[tool_options global_route]
estimate_parasitics -global_routing
puts [format "route: global route, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------
# Hold cells added here are slow at the slow corner, so setup is repaired
# once more after them, on the failing paths alone: a second full repair
# took SLVT to a third of the cells.
global_route -start_incremental

# The repairs on global routes keep each cell's threshold voltage. Without
# that they took SLVT from 16% of the cells to 23%, most of it on paths
# that met. Only the last repair, of the paths that still fail, may swap
# cells to a faster flavour.
set_opt_config -keep_sizing_vt 1
repair_design_with_scan_enable -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# A delay cell put in for hold can drive more than its slew and load limits
# allow (run 42: an HB1xp67 at 451 ps of slew and 24 fF), so the design is
# repaired once more after the hold cells.
repair_design_with_scan_enable -slew_margin $route_slew_margin
set_opt_config -keep_sizing_vt 0
repair_timing -setup -setup_margin $route_setup_margin {*}[tool_options route_setup_again]

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_global_route_congestion.rpt]
estimate_parasitics -global_routing

write_db  [file join $build_dir 5_1_grt.odb]
write_def [file join $build_dir 5_1_grt.def]
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir 5_1_grt_setup.txt]
stage_summary [file join $report_dir 5_1_grt_summary.txt]

# Detailed routing is the longest step. It is not started on a layout that
# misses setup or hold by more than the allowance, since repair after it
# gains little.
set setup_wns [sta::worst_slack -max -corner ss]
set hold_wns  [sta::worst_slack -min -corner ff]
if {$setup_wns < -$route_slack_allowance || $hold_wns < -$route_slack_allowance} {
    error [format "route: setup %.1f ps at ss, hold %.1f ps at ff on global routes; detailed routing not started" \
        $setup_wns $hold_wns]
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
set antenna_violations [check_antennas -report_file [file join $report_dir 5_antenna_global.txt]]
if {$antenna_violations > 0} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
}

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
set drc_report [file join $report_dir 5_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1 \
    {*}[tool_options detailed_route]
check_antennas -report_file [file join $report_dir 5_antenna_route.txt]

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
routed_stage_results 5_route $build_dir $report_dir $drc_report
