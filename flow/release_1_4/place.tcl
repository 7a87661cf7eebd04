#==============================================================================
# place.tcl : release 1.4 placement, with repair after it
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

read_db [file join $build_dir 2_floorplan.odb]
read_timing_libraries
read_constraints func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_dont_use $dont_use_cells
tool_step power_test

#------------------------------------------------------------------------------
# First global placement and scan chains
#------------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed
source [file join $flow_dir scan_stitch.tcl]

#------------------------------------------------------------------------------
# Timing-driven placement
#------------------------------------------------------------------------------
# The placer's own buffering is left out: on the broadcast rows and the
# wide control nets it put some 9,500 small buffers, a seventh of the full
# load's cell power. The repairs below buffer what the limits and timing
# need.
global_placement -incremental -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# The unit regions guide global placement only. They are dropped before
# the repairs, because a new buffer joins no group and would be legalised
# out of every region, far from its net.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# scan_en is let free while ports and nets are repaired, so that its port
# gets a buffer and the enable a tree to every flop and gate. It is held at
# 0 again for the setup repair, as the enable is static in functional mode.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
puts [format "place: after repair_design, setup WNS %.1f ps, TNS %.1f ps at ss" \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]

# The placer's own repairs leave long chains of inverters on wide nets,
# such as the bank select of the sample buffer. A setup repair here takes
# them out before the clock tree is built.
if {$place_repair_setup} {
    repair_timing -setup
}
detailed_placement

# Legalisation moves some repair cells far from where they were sized (up
# to 90 um, out of the keep-outs), which cost the row select up to 200 ps.
# A second repair on the legal placement sizes them for where they stand.
if {$place_repair_setup} {
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
}
check_placement -verbose

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db  [file join $build_dir 3_place.odb]
write_def [file join $build_dir 3_place.def]

estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 10 -format end \
    > [file join $report_dir 3_place_setup_end.txt]
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir 3_place_setup.txt]
report_checks -corner ff -path_delay min -group_path_count 10 -format end \
    > [file join $report_dir 3_place_hold_end.txt]
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 \
    > [file join $report_dir 3_place_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir 3_place_electrical.txt]

stage_summary [file join $report_dir 3_place_summary.txt]
report_design_area

#------------------------------------------------------------------------------
# Congestion
#------------------------------------------------------------------------------
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $report_dir 3_place_congestion.rpt]
