#==============================================================================
# floorplan.tcl : release 1.4 outline, memory row, pins and grid
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set build_dir $::env(BUILD_DIR)

read_physical_libraries
read_timing_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design_name
read_constraints func
set_wire_values
set_dont_use $dont_use_cells

#------------------------------------------------------------------------------
# Die and rows
#------------------------------------------------------------------------------
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set die_width   [expr {$core_right + $core_margin}]
set die_height  [expr {$core_top + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Memories
#------------------------------------------------------------------------------
# The tall memories stand in one row on the south edge. Their pins lie on the
# west edge of the master, so the west macro of each pair is mirrored (MY) and
# faces its partner across one channel, and pairs abut back to back.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_width {inst}  { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Sample buffer: bank = index / 6, slice = index % 6. Slice k of banks A and
# B form pair k, so both banks see the same wire lengths (A0 B0 A1 B1 ..).
set buffer_macros [dict create]
foreach inst [find_macros fakeram_256x128 {u_sample_buffer*g_macro*u_sram*u_macro}] {
    regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set buffer_macros $index $inst
}
if {[dict size $buffer_macros] != 12} {
    error "floorplan: found [dict size $buffer_macros] sample buffer memories, not 12"
}

set x $core_left
for {set slice 0} {$slice < 6} {incr slice} {
    set bank_a [dict get $buffer_macros $slice]
    set bank_b [dict get $buffer_macros [expr {$slice + 6}]]
    place_memory $bank_a $x $core_bottom MY
    set x [expr {$x + [macro_width $bank_a] + $macro_channel}]
    place_memory $bank_b $x $core_bottom R0
    set x [expr {$x + [macro_width $bank_b]}]
}
set bank_right $x

# Path results in the south-east corner, facing the column of the finger
# table (below) and the IIR state (above it). The IIR state's lowest pin
# lies 48 nm above its edge, too close to the finger table's M4 obstruction
# for a wire to reach it, so the two stand twelve M4 tracks apart.
set results      [lindex [find_macros fakeram_256x128 {u_estimator*u_results*u_macro}] 0]
set finger_table [lindex [find_macros fakeram_256x64 {u_sweeper*u_finger_table*u_macro}] 0]
set iir_state    [lindex [find_macros fakeram7_128x64 {u_cell_filter*u_iir_state*u_macro}] 0]
foreach {name inst} [list results $results finger_table $finger_table iir_state $iir_state] {
    if {$inst eq ""} { error "floorplan: memory $name not found" }
}

set results_x [expr {$core_right - [macro_width $results]}]
set column_x  [expr {$results_x - $macro_channel - [macro_width $finger_table]}]
place_memory $results      $results_x $core_bottom R0
place_memory $finger_table $column_x  $core_bottom MY
place_memory $iir_state    $column_x  [expr {$core_bottom + [macro_height $finger_table] + $memory_stack_gap}] MY

set macro_top [expr {$core_bottom + [macro_height $results]}]

# A soft keep-out along the top of the memory row leaves room for the wires
# that leave the pin channels; only buffers and repairs may stand there.
if {$memory_row_keep_out > 0} {
    set keep_out [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $macro_top] \
        [ord::microns_to_dbu $bank_right] [ord::microns_to_dbu [expr {$macro_top + $memory_row_keep_out}]]]
    $keep_out setSoft
}
puts [format "floorplan: memories from %.3f to %.3f um, logic band from %.3f um, gap %.3f um" \
    $core_left $core_right $macro_top [expr {$column_x - $bank_right}]]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
source [file join $release_dir pins.tcl]

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
# The row halo clears the channels between facing memories entirely, so that
# no short row there is left without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

#------------------------------------------------------------------------------
# Scan flops and power grid
#------------------------------------------------------------------------------
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

#------------------------------------------------------------------------------
# Units along the data flow
#------------------------------------------------------------------------------
# The regions are drawn after the scan swap, so that they count the scan
# flops' area.
source [file join $release_dir unit_regions.tcl]

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
report_design_area
write_db  [file join $build_dir 2_floorplan.odb]
write_def [file join $build_dir 2_floorplan.def]
