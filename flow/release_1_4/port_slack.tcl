#==============================================================================
# port_slack.tcl : release 1.4 worst slack at each interface's ports
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set corner    $::env(SLACK_CORNER)
set mode      $::env(SLACK_MODE)

read_db [file join $build_dir 6_final.odb]
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef [file join $build_dir 6_final.spef]
set ::clock_tree_built 1
read_constraints $mode

#------------------------------------------------------------------------------
# Interfaces
#------------------------------------------------------------------------------
set interfaces {
    s_axis     {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
    m_axis     {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}
    s_axil     {s_axil_* irq}
    rst_n      {rst_n}
    lite_rst_n {lite_rst_n}
    scan       {scan_in[*] scan_out[*] scan_en}
}

# Worst slack of the paths from an interface's inputs and to its outputs.
# An interface without a timed path in this mode prints "..".
proc worst_slack {ports kind} {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set worst ""
    foreach {side found} [list -from $inputs -to $outputs] {
        if {[llength $found] == 0} continue
        foreach path [find_timing_paths $side $found -path_delay $kind -group_path_count 1] {
            set slack [get_property $path slack]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set report [open $::env(SLACK_REPORT) w]
puts $report [format "%-12s %10s %10s" interface setup_ps hold_ps]
foreach {name ports} $interfaces {
    set figures {}
    foreach kind {max min} {
        set slack [worst_slack $ports $kind]
        lappend figures [expr {$slack eq "" ? ".." : [format "%.1f" $slack]}]
    }
    puts $report [format "%-12s %10s %10s" $name {*}$figures]
}
close $report
