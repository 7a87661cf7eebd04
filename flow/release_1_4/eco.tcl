#==============================================================================
# eco.tcl : release 1.4 routed repairs, with delay cells for hold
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

# The tree can leave a few gated groups early of the rest, so that the skew
# within clk misses its target. The clock cells that drive the earliest
# sinks take the next slower threshold voltage of their size, which keeps
# their footprint and wires, until the skew is within eco_clock_skew or no
# cell is left to slow. Setup and hold are repaired after.
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
    set arrivals {}
    foreach pin [dict get [clock_sinks] clk] {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set late_max [lindex $arrivals end 0]
    set skew [expr {$late_max - [lindex $arrivals 0 0]}]
    puts [format "eco: clock balance round %d, skew within clk %.1f ps" $round $skew]
    if {$skew <= $eco_clock_skew} { break }

    set drivers {}
    foreach entry $arrivals {
        if {[lindex $entry 0] >= $late_max - $eco_clock_skew} { break }
        set net [get_nets -of_objects [lindex $entry 1]]
        set name [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
    }
    set slowed {}
    foreach name $drivers {
        set master [get_property [get_cells $name] ref_name]
        if {[regsub {_SL$} $master _L slower] || [regsub {_L$} $master _R slower]} {
            replace_cell $name $slower
            lappend slowed "$name $slower"
        }
    }
    puts "eco: [llength $slowed] clock cells slowed: [join $slowed {, }]"
    if {[llength $slowed] == 0} { break }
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
