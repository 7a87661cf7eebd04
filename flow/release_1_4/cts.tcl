#==============================================================================
# cts.tcl : release 1.4 trees, scan order and timing repair
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

read_db [file join $build_dir 3_place.odb]
read_timing_libraries
read_constraints func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
tool_step power_test
set block [ord::get_db_block]

# The platform's clock wire is an average of all layers (51 ohm/um). The
# trunk runs on M5 and above, so the tree is sized for M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

#------------------------------------------------------------------------------
# Unit gates
#------------------------------------------------------------------------------
# A unit gate (the RTL's own) drives the fine gates and registers of one
# unit. The placer leaves it where its enable logic pulls it, often far from
# what it clocks, so it is moved to the centre of its loads and starts its
# own subtree there.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match $unit_gate_pattern [$inst getName]]} continue
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    lappend unit_gates $inst
}
puts "cts: [llength $unit_gates] unit gates moved to the centre of their loads"
detailed_placement

#------------------------------------------------------------------------------
# Memory clock buffers
#------------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own, clocked well
# before the registers. A strong buffer beside each clock pin hides the pin
# from it, and the builder then balances the memory behind its buffer with
# the registers and counts the buffer's load. Buffers hung on the finished
# tree instead put the registers below their feed up to 12 ps late.
proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $memory_clock_pin]
    set feed [$pin getNet]
    set pin_box [$pin getBBox]
    set memory_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
        set x [expr {[$memory_box xMin] - [ord::microns_to_dbu $macro_halo_x]}]
    } else {
        set x [expr {[$memory_box xMax] + [ord::microns_to_dbu $macro_halo_x]}]
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "memory_clock_buffer_$index"]
    set output_net [odb::dbNet_create $block "memory_clock_$index"]
    $output_net setSigType CLOCK
    $pin disconnect
    [pin_of $buffer input] connect $feed
    [pin_of $buffer output] connect $output_net
    $pin connect $output_net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
puts "cts: $index memory clock pins behind buffers of their own"

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr $cts_ndr_levels \
    {*}[tool_options cts]

#------------------------------------------------------------------------------
# Constraints on the built tree
#------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the SDC reads off
# the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
source [file join $flow_dir clock_report.tcl]

#------------------------------------------------------------------------------
# lite_clk against clk
#------------------------------------------------------------------------------
# The lite_clk tree is small and far shorter than the clk tree. Buffers at
# its root delay it until both mean arrivals agree, so that paths between
# the two clocks see the skew that their ports have. A buffer that would
# overshoot by more than the tolerance is swapped for a faster one.
set lite_net [[$block findBTerm lite_clk] getNet]
set clk_arrival [mean_register_arrival clk]
set gap [expr {$clk_arrival - [mean_register_arrival lite_clk]}]
for {set step 0} {$step < $lite_delay_limit && $gap > $lite_delay_tolerance} {incr step} {
    set name lite_clk_delay_$step
    set inserted [insert_buffer -net [$lite_net getName] -buffer_cell [lindex $lite_delay_buffers 0] \
        -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $inserted]]
    foreach master [lrange $lite_delay_buffers 1 end] {
        estimate_parasitics -placement
        set gap [expr {$clk_arrival - [mean_register_arrival lite_clk]}]
        if {$gap >= -$lite_delay_tolerance} break
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set gap [expr {$clk_arrival - [mean_register_arrival lite_clk]}]
}
puts [format "cts: %d buffers delay lite_clk, mean arrivals now %+.1f ps apart" $step [expr {-$gap}]]
detailed_placement
estimate_parasitics -placement
clock_report [file join $report_dir 4_cts_tree.txt]

#------------------------------------------------------------------------------
# Scan order
#------------------------------------------------------------------------------
source [file join $flow_dir release_1_2 scan_order.tcl]


#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
repair_design_with_scan_enable
repair_timing -setup -setup_margin $cts_setup_margin

# The scan inputs of the flops keep their hold checks with the enable held
# at 0, so the shift paths are repaired here too. Freeing the enable would
# only pad its own tree, which no mode times.
repair_timing -hold -hold_margin $cts_hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_db  [file join $build_dir 4_cts.odb]
write_def [file join $build_dir 4_cts.def]

clock_report [file join $report_dir 4_cts_clock.txt]
report_checks -corner ss -path_delay max -group_path_count 10 -format end \
    > [file join $report_dir 4_cts_setup_end.txt]
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir 4_cts_setup.txt]
report_checks -corner ff -path_delay min -group_path_count 10 -format end \
    > [file join $report_dir 4_cts_hold_end.txt]
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 \
    > [file join $report_dir 4_cts_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir 4_cts_electrical.txt]
stage_summary [file join $report_dir 4_cts_summary.txt]

# The scan ports' paths, timed where the chains were last stitched
report_checks -corner ss -path_delay max -through [get_ports {scan_in* scan_out*}] -group_path_count 4 \
    -format end > [file join $report_dir 4_cts_scan_ports.txt]
report_checks -corner ff -path_delay min -through [get_ports {scan_in* scan_out*}] -group_path_count 4 \
    -format end >> [file join $report_dir 4_cts_scan_ports.txt]
