#==============================================================================
# clock_report.tcl : insertion, skew and slew of the clock trees
#==============================================================================

# Register clock pins by clock, memories apart
proc clock_sinks {} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_name $clock] $pin
        }
    }
    return $sinks
}

# Mean late arrival of the rising edge at the registers of one clock
proc mean_register_arrival {clock} {
    set total 0.0
    set pins [dict get [clock_sinks] $clock]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Late arrivals and slews are those of the slow corner, early arrivals those
# of the fast one, all of the rising edge. Skew here is the spread of late
# arrivals over every sink of a clock, which bounds the skew between any two
# registers on a path.
proc clock_report {file_name} {
    set sinks [clock_sinks]
    set report [open $file_name w]
    puts $report [format "%-9s %6s %9s %9s %9s %9s %9s %9s" \
        clock sinks late_min late_mean late_max skew early_min slew_max]
    set means [dict create]
    foreach clock [lsort [dict keys $sinks]] {
        set late_min  1e9
        set late_max  -1e9
        set early_min 1e9
        set slew_max  0
        set total 0.0
        set pins [dict get $sinks $clock]
        foreach pin $pins {
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set late_min  [expr {min($late_min, $late)}]
            set late_max  [expr {max($late_max, $late)}]
            set early_min [expr {min($early_min, $early)}]
            set slew_max  [expr {max($slew_max, $slew)}]
            set total [expr {$total + $late}]
        }
        set mean [expr {$total / [llength $pins]}]
        dict set means $clock $mean
        puts $report [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] \
            $late_min $mean $late_max [expr {$late_max - $late_min}] $early_min $slew_max]
    }
    puts $report ""

    # Memories against the mean of their clock
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set late [get_property $pin arrival_max_rise]
        puts $report [format "%-54s late %7.1f ps, %+7.1f ps against the mean" \
            [get_full_name $pin] $late [expr {$late - [dict get $means $clock]}]]
    }
    puts $report ""

    # Every pin of the clock networks, gates and buffers included
    set worst_slew 0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts $report [format "slowest clock network pin: %s, %.1f ps" $worst_pin $worst_slew]
    if {[dict exists $means clk] && [dict exists $means lite_clk]} {
        puts $report [format "mean insertion of lite_clk against clk: %+.1f ps" \
            [expr {[dict get $means lite_clk] - [dict get $means clk]}]]
    }
    close $report
}
