#==============================================================================
# scan_swap.tcl : flops to scan flops, scan enable to every gate
#==============================================================================

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

#------------------------------------------------------------------------------
# Flops
#------------------------------------------------------------------------------
# DFFHQN and SDFH both drive QN from the stored bit, so the function holds.
# SDFH has no Q, so each chain inverts from one flop to the next. The scan
# flop has more pins than the master can swap to, so each flop is made anew
# under its own name.
set swapped  0
set left_out {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend left_out "[$inst getName] ($master_name)"
    }
}
puts "scan_swap: $swapped flops now scan flops"
if {[llength $left_out]} {
    error "scan_swap: flops without a scan twin: [join [lrange $left_out 0 9] {, }]"
}

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------
# Gates that synthesis inferred have their test enable tied low. Scan must
# open them too, so every gate takes scan_en.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
}
puts "scan_swap: $retied clock gates now take scan_en"

# Tie cells left driving nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
