#==============================================================================
# scan_stitch.tcl : scan chains by location
#==============================================================================

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Clock of each scan flop
#------------------------------------------------------------------------------
# Walks back from a clock pin through gates, buffers and inverters to a
# port, and tells whether a clock gate lies on the way.
proc clock_port {net} {
    set gated 0
    for {set step 0} {$step < 64} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $gated] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set input [$driver findITerm CLK]
            set gated 1
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { lappend input $iterm }
            }
            if {[llength $input] != 1} { return "" }
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops [dict create clk {} lite_clk {}]
set gated_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_port [[$inst findITerm CLK] getNet]] clock gated
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock [list {*}[centre $inst] $inst]
    incr gated_flops $gated
}
set flop_count [expr {[llength [dict get $flops clk]] + [llength [dict get $flops lite_clk]]}]
puts [format "scan_stitch: %d of %d flops (%.1f%%) behind clock gates" \
    $gated_flops $flop_count [expr {100.0 * $gated_flops / $flop_count}]]

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
# The clk flops are cut into bands of equal count from south to north, and
# each band runs west to east, from its scan_in pin on the west edge to its
# scan_out pin on the east edge. The lite_clk flops make the last chain.
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set total     [llength $clk_flops]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $total / $scan_chains_clk}]
    set last  [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
    lappend chains [lsort -integer -index 0 [lrange $clk_flops $first $last]]
}
lappend chains [lsort -integer -index 0 [dict get $flops lite_clk]]

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set report [open [file join $build_dir scan_chains.txt] w]
puts $report "gated $gated_flops of $flop_count"
set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $chain {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
    }

    # The port was tied low in the RTL; it now ends the chain.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }

    set clock [expr {$index < $scan_chains_clk ? "clk" : "lite_clk"}]
    puts $report "chain $index $clock [llength $chain]"
    puts [format "scan_stitch: chain %2d on %-8s %6d flops" $index $clock [llength $chain]]
    incr index
}
close $report
