#==============================================================================
# unit_regions.tcl : release 1.4 regions of the units by data flow
#==============================================================================
# Needs the floorplan's core, memories and macro_top.

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Unit of every cell
#------------------------------------------------------------------------------
# A named cell takes the unit of its top-level instance. A flat cell from
# synthesis takes the unit of the nearest named cell that it drives, as the
# power breakdown assigns it, so that a unit's logic moves with its
# registers.
set cell_unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dot [string first . $name]
    if {$dot > 0} {
        dict set cell_unit [$inst getName] [string range $name 0 [expr {$dot - 1}]]
        lappend queue $inst
    }
}
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        set unit [dict get $cell_unit [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                if {[dict exists $cell_unit [$driver getName]]} continue
                dict set cell_unit [$driver getName] $unit
                lappend next $driver
            }
        }
    }
    set queue $next
}

proc unit_cells {patterns} {
    set found {}
    dict for {name unit} $::cell_unit {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                lappend found [$::block findInst $name]
                break
            }
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        if {[[$inst getMaster] isBlock]} continue
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------
# Each region is inclusive: its units stay inside, and every other cell,
# repair buffers and the clock tree among them, may stand there too.
proc unit_region {name patterns boxes} {
    set insts [unit_cells $patterns]
    set cells {}
    foreach inst $insts {
        if {![[$inst getMaster] isBlock]} { lappend cells $inst }
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
            [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
        set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    set area [cell_area $cells]
    puts [format "regions: %-14s %6d cells, %8.1f um2 in %8.1f um2 (%4.1f%%)" \
        $name [llength $cells] $area $room [expr {100.0 * $area / $room}]]
    foreach box $boxes { puts [format "regions: %-14s box %.3f %.3f %.3f %.3f" $name {*}$box] }
}

set band_low $macro_top

# The AXI4-Lite registers take a strip along the north edge east of clk,
# under their pins, as deep as they need at the edge fill. Left free, they
# spread to the north-west corner, the tree's latest sinks at FF, and one
# of them headed a scan chain behind four hold delay cells.
set clock_pin  [[[$block findBTerm clk] getBPins] getBBox]
set strip_left [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set lite_area  [cell_area [unit_cells u_lite_regs]]
set region_top [expr {$core_top - $lite_area / (($core_right - $strip_left) * $edge_region_fill)}]
set band_height [expr {$region_top - $band_low}]

# The ingress stands on the west pins over the first pair, which it
# writes first. A strip as narrow as its cells need put every ingress
# register on the tree's farthest sinks, whose clock lags the input ports'
# reference at FF, and each sample input then carried hold delay cells
# that took its setup slack at SS. The egress stands on the east pins,
# as wide as its cells need at the edge fill.
set first_pair    [list [dict get $buffer_macros 0] [dict get $buffer_macros 6]]
set ingress_right [tcl::mathfunc::max {*}[lmap inst $first_pair {
    ord::dbu_to_microns [[$inst getBBox] xMax]
}]]
set egress_width  [expr {[cell_area [unit_cells u_egress]] / ($band_height * $edge_region_fill)}]
set egress_left   [expr {$core_right - $egress_width}]

# The lanes, the sweeper that feeds them and the sample buffer's own logic
# share the band over the buffer's pairs. The estimator and the cell
# filter fill the gap and the band over the memory column.
unit_region ingress_region {u_ingress} \
    [list [list $core_left $band_low $ingress_right $core_top]]
unit_region lane_region {g_lane* u_sweeper u_sample_buffer} \
    [list [list $ingress_right $band_low $strip_left $core_top] \
          [list $strip_left $band_low $bank_right $region_top]]
unit_region result_region {u_estimator u_cell_filter} \
    [list [list [expr {$bank_right + $macro_halo_x}] $core_bottom [expr {$column_x - $macro_halo_x}] $band_low] \
          [list $bank_right $band_low $egress_left $region_top]]
unit_region egress_region {u_egress} \
    [list [list $egress_left $band_low $core_right $region_top]]
unit_region lite_region {u_lite_regs} \
    [list [list $strip_left $region_top $core_right $core_top]]
