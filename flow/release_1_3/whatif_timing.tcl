#==============================================================================
# whatif_timing.tcl : a routed layout timed under another set of constraints
#==============================================================================
# One corner and one mode a session, so that neither corner's delays leak
# into the other: setup at ss, hold at ff. The layout's database and its
# extracted parasitics are read unchanged. One line is written for the
# worst path into every timed endpoint: slack in ps, start pin, end pin,
# launch and capture clock. Environment:
#   WHATIF_LAYOUT    folder holding 6_final.odb and 6_final.spef
#   WHATIF_SDC       the constraints to time it with
#   WHATIF_CORNER    ss or ff
#   WHATIF_OUTPUT    the endpoint table to write
#   WHATIF_CROSSING  optional, a report of the worst path each way
#                    between clk and lite_clk

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set layout $::env(WHATIF_LAYOUT)
set corner $::env(WHATIF_CORNER)

read_db [file join $layout 6_final.odb]
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef [file join $layout 6_final.spef]
set ::clock_tree_built 1
read_sdc $::env(WHATIF_SDC)

#------------------------------------------------------------------------------
# Endpoint table
#------------------------------------------------------------------------------
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} { error "whatif_timing: no timed endpoint" }

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return - }
    return [get_name $clock]
}

proc period_ps {name} { return [expr {[[lindex [get_clocks $name] 0] period] * 1e12}] }
set clk_period [period_ps clk]
set lines {}
set unconstrained 0
foreach path_end $ends {
    set slack [$path_end slack]
    if {$slack > 1e29 || $slack < -1e29} {
        incr unconstrained
        continue
    }
    set start_pin [[[$path_end path] start_path] pin]
    lappend lines [format "%.2f %s %s %s %s" [expr {$slack * 1e12}] \
        [get_full_name $start_pin] [get_full_name [$path_end pin]] \
        [clock_name [$path_end startpoint_clock]] [clock_name [$path_end target_clk]]]
}

set out [open $::env(WHATIF_OUTPUT) w]
puts $out [format "# slack_ps start end launch capture (%d endpoints, %s, %s, clk %.1f ps, %d unconstrained left out)" \
    [llength $lines] $corner [file tail $::env(WHATIF_SDC)] $clk_period $unconstrained]
puts $out [join $lines \n]
close $out
puts "whatif_timing: [llength $lines] endpoints written, $unconstrained unconstrained"

#------------------------------------------------------------------------------
# Crossings between clk and lite_clk
#------------------------------------------------------------------------------
# The clock expansion shows the capturing edge, and so the relation that
# the timer took for each direction.
if {[info exists ::env(WHATIF_CROSSING)] && $::env(WHATIF_CROSSING) ne ""} {
    set report $::env(WHATIF_CROSSING)
    set handle [open $report w]
    puts $handle [format "clk %.1f ps, lite_clk %.1f ps" $clk_period [period_ps lite_clk]]
    close $handle
    foreach {launch capture} {clk lite_clk lite_clk clk} {
        report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
            -format full_clock_expanded -digits 1 >> $report
    }
}
