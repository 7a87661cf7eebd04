#==============================================================================
# pins.tcl : release 1.4 pins in release 1.1's order
#==============================================================================

# Needs the floorplan's die, macro_top and layer settings. Every pin keeps
# release 1.1's edge, layer, shape and place in the order along its edge,
# and the pins of each edge are spread evenly over release 1.4's shorter
# edge: west and east over the band above the memory row, north over the
# whole edge, with clk at its centre.

#------------------------------------------------------------------------------
# Order and tracks
#------------------------------------------------------------------------------
set pin_edges [dict create west {} east {} north {}]
set order_file [open [file join $release_dir pin_order.txt]]
foreach line [split [read $order_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer name
    if {![dict exists $pin_edges $edge]} { error "pins: no pin edge $edge for $name" }
    dict lappend pin_edges $edge [list $name $layer]
}
close $order_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Track coordinates across the edge, in um, of the layer that a pin is on
proc edge_tracks {layer_name across} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set tracks [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    return [lmap track $tracks { ord::dbu_to_microns $track }]
}

proc nearest_track {tracks target} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    return $best
}

proc layer_width {layer_name} {
    ord::dbu_to_microns [[$::tech findLayer $layer_name] getWidth]
}

# Pins of one stretch of an edge, evenly spread from low to high in order
proc spread_pins {pins low high across fixed} {
    global pin_depth pin_min_distance
    set count [llength $pins]
    if {$count == 0} return
    set pitch [expr {($high - $low) / $count}]
    if {$pitch < $pin_min_distance} {
        error [format "pins: %d pins in %.3f um leave %.3f um a pin" $count [expr {$high - $low}] $pitch]
    }
    set index 0
    set previous -1.0e9
    foreach pin $pins {
        lassign $pin name layer
        set place [nearest_track [edge_tracks $layer $across] [expr {$low + ($index + 0.5) * $pitch}]]
        if {$place - $previous < $pin_min_distance} {
            error [format "pins: %s at %.3f um is %.3f um from the pin before it" $name $place [expr {$place - $previous}]]
        }
        set width [layer_width $layer]
        if {$across eq "y"} {
            set location [list $fixed $place]
            set size     [list $pin_depth $width]
        } else {
            set location [list $place $fixed]
            set size     [list $width $pin_depth]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set previous $place
        incr index
    }
    puts [format "pins: %d pins from %.3f to %.3f um, pitch %.3f um" $count $low $high $pitch]
}

#------------------------------------------------------------------------------
# West and east
#------------------------------------------------------------------------------
set band_low  [expr {$macro_top + $macro_halo_y}]
set band_high [expr {$die_height - $pin_corner_keep_out}]
spread_pins [dict get $pin_edges west] $band_low $band_high y [expr {$pin_depth / 2}]
spread_pins [dict get $pin_edges east] $band_low $band_high y [expr {$die_width - $pin_depth / 2}]

#------------------------------------------------------------------------------
# North
#------------------------------------------------------------------------------
# clk stands at the centre, and the pins on either side of it in release
# 1.1's order fill that half of the edge.
set north_pins [dict get $pin_edges north]
set clock_index [lsearch -index 0 $north_pins clk]
if {$clock_index < 0} { error "pins: clk is not on the north edge" }
set north_y [expr {$die_height - $pin_depth / 2}]
set centre  [nearest_track [edge_tracks [lindex $north_pins $clock_index 1] x] [expr {$die_width / 2}]]

spread_pins [lrange $north_pins 0 [expr {$clock_index - 1}]] $pin_corner_keep_out $centre x $north_y
spread_pins [list [lindex $north_pins $clock_index]] [expr {$centre - $pin_min_distance / 2}] \
    [expr {$centre + $pin_min_distance / 2}] x $north_y
spread_pins [lrange $north_pins [expr {$clock_index + 1}] end] $centre \
    [expr {$die_width - $pin_corner_keep_out}] x $north_y
