#==============================================================================
# memory_paths.tcl : worst slack at the memory pins, one corner and mode
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)
set corner    $::env(PATH_CORNER)
set mode      $::env(PATH_MODE)

read_db [file join $build_dir 6_final.odb]
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
set_wire_values
read_spef [file join $build_dir 6_final.spef]
set ::clock_tree_built 1
read_constraints $mode

# Paths launched by a memory or captured at one go to groups of their own,
# so that the clock groups hold only the other paths. A path from one
# memory to another counts as launched.
set memories [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $memories] == 0} { error "memory_paths: no memory instances" }
group_path -name memory_out -from $memories
group_path -name memory_in  -to   $memories

set delay [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set out [open $::env(PATH_REPORT) w]
foreach {kind groups} {from_mem memory_out to_mem memory_in other {clk lite_clk}} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -path_group $groups \
                          -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} {
        puts $out [format "%-6s %-3s %-5s %-8s %9s" $mode $corner $check $kind none]
        continue
    }
    set path [$worst path]
    set start [$path start_path]
    puts $out [format "%-6s %-3s %-5s %-8s %9.1f  %s -> %s" $mode $corner $check $kind \
        [expr {[$worst slack] * 1e12}] [get_full_name [$start pin]] [get_full_name [$worst pin]]]
}
close $out
