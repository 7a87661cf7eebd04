#==============================================================================
# settings.tcl : flow settings by stage
#==============================================================================

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
set clock_gate_cell      ICGx1_ASAP7_75t_L
set clock_gate_min_bits  4

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Core sized at 60% utilization from the first synthesis of the full RTL at
# 8 lanes: 10,452 um2 of cells, 936 um2 more once the 12,845 flops are scan
# flops, and 19,322 um2 of memories need a core of 51,184 um2. Twice as wide
# as tall, that is 160.0 um, rounded up to 593 rows of 0.27 um (160.11 um)
# and 5,930 sites of 0.054 um (320.22 um). The outline is frozen with the RTL.
set core_width           320.22
set core_height          160.11
set core_margin          2.16
set target_utilization   0.60

# Two pin edges share each channel between the memories of a pair.
set macro_channel        6.048
set macro_halo_x         3.24
set macro_halo_y         1.08
set memory_row_keep_out  4.32

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
set pin_min_distance     0.192
set pin_corner_keep_out  4.32

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
set tap_distance         25

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
#                         width  spacing pitch  offset
set grid_strap_m5        {0.120  0.072   5.40   0.300}
set grid_strap_m6        {0.288  0.096   5.40   0.513}
set grid_strap_m7        {0.544  0.224   10.80  1.000}
set grid_strap_m8        {1.600  1.000   21.60  2.000}
set grid_strap_m9        {1.600  1.000   21.60  2.000}
set grid_rail_width      0.018
set grid_cut_pitch_m6_m7 {0.34 0.08}
set grid_cut_pitch_m8_m9 0.114

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
set scan_chains_clk      15
set scan_chains_lite     1

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set place_density        0.60
set place_seed           1
set route_adjustment     0.25
set place_repair_setup   1
