#==============================================================================
# scan_order.tcl : scan chains reordered by clock arrival
#==============================================================================

# Each chain keeps its flops, its head and its tail from the stitching at
# placement. The flops between are cut into windows along the chain's band,
# west to east. Within a window the flops of one clock net follow each
# other, and the nets follow in falling order of their clock arrival at the
# fast corner, so that a shift path sees no skew but the derate of one net.
# Flops of two nets taken in turn would each pay the derate of two branches.
# Buffers left on the old links are removed.
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan inputs and ports that a net reaches through repeaters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                set output [repeater_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

proc chain_flops {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_order: chain $index has [llength $loads] scan loads after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} { error "scan_order: chain $index ends at $item" }
            return $flops
        }
        lappend flops $item
        set net [[$item findITerm QN] getNet]
    }
}

proc early_arrival {inst} {
    get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"] arrival_min_rise
}

# Mean early arrival of the flops on each clock net
proc net_arrivals {flops} {
    set sums [dict create]
    set counts [dict create]
    foreach inst $flops {
        set net [[[$inst findITerm CLK] getNet] getName]
        dict incr counts $net
        if {![dict exists $sums $net]} { dict set sums $net 0.0 }
        dict set sums $net [expr {[dict get $sums $net] + [early_arrival $inst]}]
    }
    dict map {net sum} $sums { expr {$sum / [dict get $counts $net]} }
}

#------------------------------------------------------------------------------
# New order
#------------------------------------------------------------------------------
estimate_parasitics -placement
set window_dbu [ord::microns_to_dbu $scan_order_window]
set relinked 0
set chain_count [expr {$scan_chains_clk + $scan_chains_lite}]
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [chain_flops $index]
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set middle [lrange $flops 1 end-1]
    set arrivals [net_arrivals $middle]
    set keyed {}
    foreach inst $middle {
        lassign [$inst getLocation] x y
        set net [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list [expr {$x / $window_dbu}] [dict get $arrivals $net] $net $x $inst]
    }
    set keyed [lsort -integer -increasing -index 3 $keyed]
    set keyed [lsort -dictionary -index 2 $keyed]
    set keyed [lsort -real -decreasing -index 1 $keyed]
    set keyed [lsort -integer -increasing -index 0 $keyed]
    set order [concat [list $head] [lmap item $keyed { lindex $item 4 }] [list $tail]]

    for {set position 1} {$position < [llength $order]} {incr position} {
        set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
        set scan_in [[lindex $order $position] findITerm SI]
        if {[$scan_in getNet] eq $source} continue
        $scan_in disconnect
        $scan_in connect $source
        incr relinked
    }
    if {[llength $order] != [llength $flops]} { error "scan_order: chain $index lost flops" }
}

#------------------------------------------------------------------------------
# Repeaters of the old links
#------------------------------------------------------------------------------
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        set output [repeater_output $inst]
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "scan_order: $relinked scan inputs relinked, $removed repeaters left without loads removed"

# The chains read back whole, with their lengths unchanged
set report [open [file join $report_dir scan_order.txt] w]
puts $report "window $scan_order_window um, $relinked scan inputs relinked, $removed repeaters removed"
for {set index 0} {$index < $chain_count} {incr index} {
    set clock [expr {$index < $scan_chains_clk ? "clk" : "lite_clk"}]
    puts $report "chain $index $clock [llength [chain_flops $index]]"
}
close $report
