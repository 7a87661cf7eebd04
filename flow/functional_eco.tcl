#==============================================================================
# functional_eco.tcl : patched register cones on the released routed layout
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco_settings.tcl]
set build_dir  $::env(BUILD_DIR)
set base_dir   $::env(ECO_BASE_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

read_db [file join $base_dir 6_final.odb]
read_timing_libraries
set ::clock_tree_built 1
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef [file join $base_dir 6_final.spef]
read_constraints func
source [file join $flow_dir clock_report.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
puts [format "functional_eco: before, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# The edit list: new registers, new nets, cone cells and rewired pins
source $::env(ECO_EDITS)

remove_fillers
set released_names [dict create]
foreach inst [$block getInsts] {
    dict set released_names [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------
# Every net whose pins change loses its wires before the incremental route.
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc connect_pin {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "functional_eco: no instance $name in the released layout" }
    return $inst
}

# A port's logic sits behind its input buffer.
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "functional_eco: no port $name" }
    set net [$port getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

set tie_count 0
proc constant_net {value} {
    global tie_high tie_low eco_prefix tie_count
    lassign [expr {$value ? $tie_high : $tie_low}] master pin
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${eco_prefix}_tie_$tie_count]
    set net  [odb::dbNet_create $::block ${eco_prefix}_tie_net_$tie_count]
    incr tie_count
    [$inst findITerm $pin] connect $net
    touch $net
    return $net
}

proc resolve {reference} {
    switch [lindex $reference 0] {
        new   { return [$::block findNet [lindex $reference 1]] }
        const { return [constant_net [lindex $reference 1]] }
        port  { return [port_net [lindex $reference 1]] }
        pin {
            set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            if {$iterm eq "NULL"} { error "functional_eco: no pin $reference" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[lindex $reference 2]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "functional_eco: reference $reference is not read"
}

#------------------------------------------------------------------------------
# New registers
#------------------------------------------------------------------------------
# A synthesis flop becomes the scan flop of its drive and Vt class, on the
# clock leaf and scan enable net of the released peer flop.
set peer [find_inst $eco_clock_peer]
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        error "functional_eco: new register $name of $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    connect_pin [$inst findITerm CLK] [[$peer findITerm CLK] getNet]
    connect_pin [$inst findITerm SE]  [[$peer findITerm SE] getNet]
    set output [odb::dbNet_create $block "${eco_prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]_QN"]
    [$inst findITerm QN] connect $output
    touch $output
    lappend new_registers $inst
}

#------------------------------------------------------------------------------
# Cones
#------------------------------------------------------------------------------
foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master source connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "functional_eco: cannot create $name of $master" }
    foreach connection $connections {
        lassign $connection pin reference
        connect_pin [$inst findITerm $pin] [resolve $reference]
    }
    lappend new_cells $inst
}

# The changed registers' old data nets are the roots of the sweep below.
set sweep_roots {}
foreach entry $eco_rewires {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend sweep_roots [[$iterm getNet] getName] }
    connect_pin $iterm [resolve $reference]
}

#------------------------------------------------------------------------------
# Sweep
#------------------------------------------------------------------------------
# Gates whose every output is unread go, back through their inputs, with
# the nets left without pins. Registers, macros and the clock tree stay.
set removed_cells {}
set work $sweep_roots
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
        set unread 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] {
                    if {![$other isOutputSignal]} { set unread 0 }
                }
            }
        }
        if {!$unread} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
            touch $input
            if {[$iterm isInputSignal]} { lappend work [$input getName] }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "functional_eco: [llength $new_cells] cone cells and [llength $new_registers] registers added, [llength $removed_cells] cells removed"

# The released cells that are left
foreach name $removed_cells { dict unset released_names $name }
set released_insts [lmap name [dict keys $released_names] { $block findInst $name }]
set released_nets  [lmap net [$block getNets] {
    expr {[string match ${eco_prefix}_* [$net getName]] ? [continue] : $net}
}]

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# Each scan flop's predecessor: the flop or scan_in port that its SI pin
# comes from, back through the buffers and inverters that repair put on
# the way.
proc scan_source {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach port [$net getBTerms] {
            if {[string match scan_in* [$port getName]]} { return [$port getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
        set net [[lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0] getNet]
    }
    return ""
}

proc scan_order {} {
    set next [dict create]
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set scan_input [[$inst findITerm SI] getNet]
        if {$scan_input eq "NULL" && $inst in $::new_registers} continue
        set source [scan_source $scan_input]
        if {$source eq ""} { error "functional_eco: the scan input of [$inst getName] comes from no flop or port" }
        if {[dict exists $next $source]} { error "functional_eco: $source feeds two scan inputs" }
        dict set next $source [$inst getName]
    }
    return $next
}

proc chain_flops {next index} {
    set flops {}
    set name "scan_in\[$index\]"
    while {[dict exists $next $name]} {
        set name [dict get $next $name]
        lappend flops [$::block findInst $name]
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

lassign [centre $peer] peer_x peer_y
set chain_report [open [file join $report_dir eco_scan_chains.txt] w]
set next [scan_order]
foreach register $new_registers {
    set best ""
    for {set index 0} {$index < $scan_chains_clk} {incr index} {
        set flops [chain_flops $next $index]
        if {[llength $flops] != $eco_chain_length} continue
        foreach flop [lrange $flops 0 end-1] {
            lassign [centre $flop] x y
            set distance [expr {abs($x - $peer_x) + abs($y - $peer_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $flop] }
        }
    }
    if {$best eq ""} { error "functional_eco: no clk chain of $eco_chain_length flops" }
    lassign $best distance index after

    # The new flop takes the place of the next flop's scan input.
    set next_si [[$block findInst [dict get $next [$after getName]]] findITerm SI]
    set from_net [$next_si getNet]
    connect_pin $next_si [[$register findITerm QN] getNet]
    connect_pin [$register findITerm SI] $from_net
    puts $chain_report "chain $index after [$after getName] before [[$next_si getInst] getName] inserted [$register getName]"
}
set next [scan_order]
for {set index 0} {$index < $scan_chains_clk + $scan_chains_lite} {incr index} {
    puts $chain_report "chain $index [llength [chain_flops $next $index]]"
}
close $chain_report

#------------------------------------------------------------------------------
# Placement of the new cells
#------------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, new
# cells counting from the second pass, and is legalized with every released
# cell locked.
set added [concat $new_registers $new_cells]
foreach inst [$block getInsts] {
    if {[string match ${eco_prefix}_tie_* [$inst getName]]} { lappend added $inst }
}
foreach inst $new_registers { $inst setLocation $peer_x $peer_y; $inst setPlacementStatus PLACED }
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {$inst in $new_registers} continue
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$pass == 0 && ![dict exists $released_names [$neighbour getName]]} continue
                if {![$neighbour isPlaced]} continue
                lassign [centre $neighbour] x y
                incr sum_x $x; incr sum_y $y; incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        } elseif {$pass == 0} {
            $inst setLocation $peer_x $peer_y
            $inst setPlacementStatus PLACED
        }
    }
}

set movable [lmap inst $released_insts {
    expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}
}]
proc lock_released {status} {
    foreach inst $::movable { $inst setPlacementStatus $status }
}
lock_released LOCKED
detailed_placement
lock_released PLACED

# A first repair on placement estimates buffers the long new wires, since
# the cones run between units far apart.
# A repair may still move a released cell next to a new one: it goes back
# to its released place before the new cells are legalized again.
proc restore_released {} {
    global block released_names
    set moved 0
    dict for {name place} $released_names {
        set inst [$block findInst $name]
        lassign $place x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setLocation $x $y
            $inst setOrient $orient
            incr moved
        }
    }
    puts "functional_eco: $moved released cells put back in place"
}

proc hold_released {value} {
    global block released_names released_nets touched_nets
    foreach name [dict keys $released_names] { [$block findInst $name] setDoNotTouch $value }
    foreach net $released_nets {
        if {!$value || ![dict exists $touched_nets [$net getName]]} { $net setDoNotTouch $value }
    }
}
hold_released 1
estimate_parasitics -placement
repair_design_with_scan_enable -slew_margin $eco_slew_margin -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -phases LEGACY
hold_released 0
restore_released
lock_released LOCKED
detailed_placement
lock_released PLACED

#------------------------------------------------------------------------------
# Incremental route
#------------------------------------------------------------------------------
# Each route takes the wires off every net whose pins changed, and off the
# nets of the new cells, and routes them again.
proc route_touched {stage} {
    global block released_names touched_nets report_dir route_end_iteration
    foreach inst [$block getInsts] {
        if {[dict exists $released_names [$inst getName]]} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    set destroyed 0
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "functional_eco: $stage, [dict size $touched_nets] nets touched, $destroyed wires taken off"
    global_route -end_incremental
    set drc_report [file join $report_dir 6_eco_${stage}_drc.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1 \
        {*}[tool_options detailed_route]
    return $drc_report
}

proc extracted_slack {stage} {
    global rcx_rules build_dir
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $build_dir eco_$stage.spef]
    read_spef  [file join $build_dir eco_$stage.spef]
    read_constraints func
    set setup [sta::worst_slack -max -corner ss]
    set hold  [sta::worst_slack -min -corner ff]
    puts [format "functional_eco: %s, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" $stage $setup $hold]
    return [list $setup $hold]
}

set drc_report [route_touched first_route]
lassign [extracted_slack first_route] setup_slack hold_slack

#------------------------------------------------------------------------------
# Repair of what the change broke
#------------------------------------------------------------------------------
# On extracted parasitics, with the released cells and their untouched nets
# held, so that a repair can only size the new cells and buffer new or
# touched nets. It runs where slack is within the repair stage's margins.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
    global_route -start_incremental
    hold_released 1
    repair_design_with_scan_enable -slew_margin $eco_slew_margin -max_wire_length $eco_max_wire_length
    repair_timing -setup -setup_margin $eco_setup_margin -phases LEGACY
    repair_timing -hold -hold_margin $eco_hold_margin
    hold_released 0
    restore_released
    lock_released LOCKED
    detailed_placement
    check_placement
    lock_released PLACED
    set drc_report [route_touched repair_route]
}

set added_names [lmap inst [$block getInsts] {
    expr {[dict exists $released_names [$inst getName]] ? [continue] : [$inst getName]}
}]
filler_placement $fill_cells
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set summary [open [file join $report_dir eco_changes.txt] w]
puts $summary "cells_added [llength $added_names]"
puts $summary "cells_removed [llength $removed_cells]"
puts $summary "nets_touched [dict size $touched_nets]"
foreach name $removed_cells { puts $summary "removed $name" }
foreach name $added_names { puts $summary "added $name" }
close $summary
routed_stage_results 6_final $build_dir $report_dir $drc_report
