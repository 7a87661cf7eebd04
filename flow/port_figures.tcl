#==============================================================================
# port_figures.tcl : port setup, hold and output delay, in ps
#==============================================================================

# The figures are those that a timing model states for a port. An input
# gets the largest setup and hold margin against each capturing clock,
# measured from the clock port: data delay less clock delay plus the check
# for setup, and clock delay less data delay plus the check for hold. An
# output gets its latest and earliest arrival from each launching clock.
# Uncertainty and port delays drop out, so the block and a top that reads
# the block's Liberty report the same figures.

# Every launching clock rises at time 0, so an output's arrival counts
# from the launch edge.
proc path_arrival_ps {path} {
    expr {[$path arrival] * 1e12}
}

# The launching clock is the one that the path's tag names after its
# analysis side, such as "^max clk ^".
proc launch_clock {path} {
    if {![regexp {\^?(?:min|max)\s+(\S+)\s+[\^v]} [$path tag] -> clock]} {
        error "port_figures: no clock in the tag [$path tag]"
    }
    return $clock
}

proc port_path_ends {direction port edge delay} {
    find_timing_paths -${edge}_${direction} $port -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc keep_largest {figures_name key value} {
    upvar $figures_name figures
    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
    }
}

proc input_figures {port} {
    set figures {}
    foreach edge {rise fall} {
        foreach {delay check} {max setup min hold} {
            foreach path_end [port_path_ends from $port $edge $delay] {
                if {![$path_end is_check]} continue
                set path [$path_end path]
                set data [expr {[path_arrival_ps $path] - [path_arrival_ps [$path start_path]]}]
                set clock_delay [expr {[$path_end target_clk_delay] * 1e12}]
                set margin [expr {[$path_end margin] * 1e12}]
                if {$check eq "setup"} {
                    set value [expr {$data - $clock_delay + $margin}]
                } else {
                    set value [expr {$clock_delay - $data + $margin}]
                }
                keep_largest figures [list $check [get_name [$path_end target_clk]] $edge] $value
            }
        }
    }
    return $figures
}

proc output_figures {port} {
    set figures {}
    foreach edge {rise fall} {
        foreach {delay check sign} {max late 1 min early -1} {
            foreach path_end [port_path_ends to $port $edge $delay] {
                set path [$path_end path]
                set value [path_arrival_ps $path]
                set clock [launch_clock $path]
                # Earliest for early, latest for late: keep the largest of the signed value.
                keep_largest figures [list $check $clock $edge] [expr {$sign * $value}]
            }
        }
    }
    dict map {key value} $figures {
        expr {[lindex $key 0] eq "early" ? -$value : $value}
    }
}

# One line a figure: port, check, clock, port edge, value. Access "a"
# appends to the file.
proc write_port_figures {file_name ports {access w}} {
    set out [open $file_name $access]
    foreach name $ports {
        set port [get_ports $name]
        if {$port eq ""} { error "port_figures: no port $name" }
        if {[get_property $port direction] eq "input"} {
            set figures [input_figures $port]
        } else {
            set figures [output_figures $port]
        }
        if {![dict size $figures]} { puts $out [format "%-20s none" $name] }
        dict for {key value} $figures {
            puts $out [format "%-20s %-6s %-9s %-5s %10.2f" $name {*}$key $value]
        }
    }
    close $out
}
