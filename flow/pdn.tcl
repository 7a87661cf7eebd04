#==============================================================================
# pdn.tcl : power grid, rails to the top's M8 and M9 pattern
#==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# M5 to M7 run over the memories as over the logic. M8 and M9 repeat the
# top's pattern and are the block's supply pins, so that the top's straps
# on either layer land on them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core_grid -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $grid_rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set grid_strap_[string tolower $layer]] width spacing pitch offset
    add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen's default array leaves V6 cuts closer than the deck allows.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
# The same on V8, where the default array breaks the GDS wire check.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

#------------------------------------------------------------------------------
# Memory grid
#------------------------------------------------------------------------------
# The memories' supply pins are M4 bars across the whole macro; the core
# grid's M5 straps cross them.
define_pdn_grid -name memory_grid -voltage_domains CORE -macro \
    -cells $macro_masters -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memory_grid -layers {M4 M5}

pdngen
