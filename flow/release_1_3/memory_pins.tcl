#==============================================================================
# memory_pins.tcl : paths into and out of the memories
#==============================================================================
# One corner a session: setup at ss, hold at ff. The memories are timed
# with their own Liberty arcs and the derate that the constraints put on
# them. Every memory input pin gives its worst path, and every endpoint
# that a memory reaches gives its worst path launched by a memory, even
# where another path into the same endpoint is worse. Environment:
#   MEMORY_LAYOUT  folder holding 6_final.odb and 6_final.spef
#   MEMORY_SPEF    optional, other parasitics of the same layout
#   MEMORY_SDC     the constraints to time it with
#   MEMORY_CORNER  ss or ff
#   MEMORY_OUTPUT  the summary to write
#   MEMORY_DETAIL  the worst path each way, expanded

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
set layout $::env(MEMORY_LAYOUT)
set corner $::env(MEMORY_CORNER)
set spef   [file join $layout 6_final.spef]
if {[info exists ::env(MEMORY_SPEF)] && $::env(MEMORY_SPEF) ne ""} { set spef $::env(MEMORY_SPEF) }

read_db [file join $layout 6_final.odb]
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MEMORY_SDC)

#------------------------------------------------------------------------------
# Memory pins
#------------------------------------------------------------------------------
set memories [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $memories] != 15} { error "memory_pins: [llength $memories] memories, 15 expected" }
set input_pins {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend input_pins $pin }
}

set delay [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set into [find_timing_paths -path_delay $delay -to $input_pins \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out_of [find_timing_paths -path_delay $delay -from $memories \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $into] == 0 || [llength $out_of] == 0} { error "memory_pins: no memory path timed" }

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------
set clock_period [expr {[[lindex [get_clocks clk] 0] period] * 1e12}]
set out [open $::env(MEMORY_OUTPUT) w]
puts $out [format "# %s, %s, clk %.1f ps, parasitics %s" $corner [file tail $::env(MEMORY_SDC)] $clock_period $spef]
puts $out [format "%-5s %-5s %6s %8s %9s %10s  %s" kind check paths failing worst_ps tns_ps "worst path"]

set worst_paths {}
foreach {kind path_ends} [list into $into out $out_of] {
    set worst ""
    set failing 0
    set total 0.0
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    lappend worst_paths $worst
    set start_pin [[[$worst path] start_path] pin]
    puts $out [format "%-5s %-5s %6d %8d %9.1f %10.1f  %s -> %s" $kind $check [llength $path_ends] $failing \
        [expr {[$worst slack] * 1e12}] $total [get_full_name $start_pin] [get_full_name [$worst pin]]]
}
close $out

#------------------------------------------------------------------------------
# Worst paths, expanded
#------------------------------------------------------------------------------
# The expanded paths show the memory's own arcs as timed, derate included
# (library setup or hold time at the input, clk to rd_out at the output).
set detail $::env(MEMORY_DETAIL)
set handle [open $detail w]
close $handle
foreach path_end $worst_paths {
    set start_pin [[[$path_end path] start_path] pin]
    report_checks -path_delay $delay -through $start_pin -to [$path_end pin] \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $detail
}
