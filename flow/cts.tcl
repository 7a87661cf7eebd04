#==============================================================================
# cts.tcl : clock trees, memory clocks and timing repair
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
# Memory clock pins
#------------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins leave the net for the tree and are
# hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $memory_clock_pin]
    lappend memory_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins held off the tree"

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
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
# Memories on the register tree
#------------------------------------------------------------------------------
# Each memory gets a strong buffer of its own, placed beside a buffer of
# the ungated part of the tree and fed from that buffer's input net, so that
# the tree's own wires change little. The feed is chosen by the arrival that
# it gives the memory (the arrival at that input, the new buffer and the
# wire to the pin) against the mean register arrival less a small lead. A
# feed beyond reach costs 2 ps a micron more. A memory clocked early costs
# only the write paths, which have room, and helps the read paths, which
# have none.
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [clock_loads $current] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set index 0
set memory_buffers {}
foreach entry $memory_clocks {
    lassign $entry memory net_name
    set pin [$memory findITerm $memory_clock_pin]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # Clocks are named after their ports.
    set target [expr {[mean_register_arrival $net_name] - $memory_clock_lead}]

    set best ""
    set best_cost 0
    foreach candidate [tree_buffers [$block findNet $net_name]] {
        if {[string match memory_clock_buffer_* [$candidate getName]]} continue
        lassign [$candidate getLocation] x y
        set gap [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set arrival [expr {[get_property [sta_pin [pin_of $candidate input]] arrival_max_rise]
                           + $memory_clock_buffer_ps + $memory_clock_ps_per_um * $gap}]
        set cost [expr {abs($arrival - $target) + 2.0 * max(0.0, $gap - $memory_clock_reach)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "cts: no tree buffer found for [$memory getName]" }

    set feed [[pin_of $best input] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "memory_clock_buffer_$index"]
    set output_net [odb::dbNet_create $block "memory_clock_$index"]
    $output_net setSigType CLOCK
    [pin_of $buffer input] connect $feed
    [pin_of $buffer output] connect $output_net
    $pin connect $output_net
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s, the input of %s, %.1f um away" [$memory getName] \
        [$feed getName] [$best getName] $best_gap]
    lappend memory_buffers [list $buffer $pin $net_name]
    incr index
}
global_connect
detailed_placement

# The choice above rests on estimates. A memory that still comes late is
# fed one level further up the tree, where the arrival is a buffer earlier,
# and its buffer moves beside the buffer that it now stands level with, so
# that the upper net, and every register below it, carries little more wire.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

for {set pass 0} {$pass < $memory_clock_passes} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    foreach entry $memory_buffers {
        lassign $entry buffer pin net_name
        set late [expr {[get_property [sta_pin $pin] arrival_max_rise] - [mean_register_arrival $net_name]}]
        if {$late <= $memory_clock_late_limit} continue
        set input [pin_of $buffer input]
        set driver [driver_of [$input getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set parent [[pin_of $driver input] getNet]
        $input disconnect
        $input connect $parent
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        puts [format "cts: %s came %.1f ps late, now fed from %s" [[$pin getInst] getName] $late [$parent getName]]
        incr moved
    }
    if {$moved == 0} break
    detailed_placement
}
estimate_parasitics -placement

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
