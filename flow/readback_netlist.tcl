#==============================================================================
# readback_netlist.tcl : netlist, SPEF and Liberty views read back
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set result     [open $::env(READBACK_RESULT) w]
set misses     0

proc result {name value {bad 0}} {
    global result misses
    puts $result [format "%-24s %s" $name $value]
    puts [format "readback: %-24s %s%s" $name $value [expr {$bad ? "  FAIL" : ""}]]
    if {$bad} { incr misses }
}

#------------------------------------------------------------------------------
# Kit and netlist
#------------------------------------------------------------------------------
read_physical_libraries
foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
read_verilog [file join $view_dir ${design_name}.v]
if {[catch {link_design $design_name} message] || [ord::get_db_block] eq "NULL"} {
    result link_error [string map {\n " "} $message] 1
    close $result
    error "readback: the netlist did not link at $corner"
}

# Every instance needs its LEF master and a Liberty cell of the same name.
set instances 0
set no_liberty {}
foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    set master [[$inst getMaster] getName]
    if {[get_lib_cells -quiet */$master] eq ""} { dict incr no_liberty $master }
}
set verilog_cells [llength [get_cells -hierarchical *]]
result instances $instances [expr {$instances == 0}]
result netlist_cells $verilog_cells [expr {$verilog_cells != $instances}]
result unresolved_masters [dict size $no_liberty] [expr {[dict size $no_liberty] > 0}]
dict for {master count} $no_liberty { result unresolved_$master $count 1 }

#------------------------------------------------------------------------------
# Parasitics of the corner
#------------------------------------------------------------------------------
read_spef [file join $view_dir ${design_name}_${corner}.spef]
set annotation_report [file join [file dirname $::env(READBACK_RESULT)] annotation_${corner}.txt]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set report [open $annotation_report w]
puts $report $text
close $report

# A driver whose net has no load has no wire to extract, so it is counted
# apart from those that lack parasitics on a wire.
set unannotated -1
set partial 0
set dangling 0
set missing 0
foreach line [split $text \n] {
    if {[regexp {Found\s+(\d+)\s+unannotated} $line -> count]} { set unannotated $count; continue }
    if {[regexp {Found\s+(\d+)\s+partially} $line -> count]} { set partial $count; continue }
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads == 0} { incr dangling } else { incr missing }
}
set nets [llength [get_nets -quiet *]]
result nets $nets [expr {$nets == 0}]
result spef_unannotated_drivers $unannotated [expr {$unannotated < 0}]
result spef_drivers_without_load $dangling
result spef_unannotated_loaded $missing [expr {$missing != 0 || $dangling + $missing != $unannotated}]
result spef_partial $partial [expr {$partial != 0}]

#------------------------------------------------------------------------------
# Liberty view in the place-and-route tool
#------------------------------------------------------------------------------
# The functional view, then the shift view of the corner
foreach {prefix lib_name} [list "" ${design_name}_$corner shift_ ${design_name}_shift_$corner] {
    if {[catch {read_liberty [file join $view_dir $lib_name.lib]} message]} {
        result ${prefix}liberty_read [string map {\n " "} $message] 1
    } else {
        set pins [llength [get_lib_pins -quiet $lib_name/$design_name/*]]
        result ${prefix}liberty_cell_pins $pins [expr {$pins == 0}]
    }
}

close $result
if {$misses} { error "readback: $misses misses at $corner" }
