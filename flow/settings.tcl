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
# Core sized at 60% utilization from the first synthesis at 10 lanes:
# 12,101 um2 of cells, 1,061 um2 more once the 14,556 flops are scan flops
# (0.073 um2 each), and 19,322 um2 of memories by their LEF outlines need a
# core of 54,140 um2. Twice as wide as tall, that is 164.53 um, rounded up
# to 610 rows of 0.27 um (164.70 um) and 6,100 sites of 0.054 um
# (329.40 um). The outline is frozen with the RTL.
set core_width           329.40
set core_height          164.70
set core_margin          2.16
set target_utilization   0.60

# Two pin edges share each channel between the memories of a pair.
set macro_channel        6.048
set macro_halo_x         3.24
set macro_halo_y         1.08
set memory_row_keep_out  4.32
set memory_stack_gap     0.576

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

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------
# SLVT buffers keep the insertion under 350 ps at the slow corner, where the
# LVT tree reached 400 ps after routing. They are under 1% of the cells.
set clock_wire_layer         M5
set unit_gate_pattern        *.u_icg
set cts_root_buffer          BUFx16f_ASAP7_75t_SL
set cts_buffers              {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_cluster_size         24
set cts_cluster_diameter     40

# Every level above the register nets takes the tree's spacing rule. With
# half the levels ruled, the trunks of the gated branches ran 100 to 250 um
# on M6 at minimum spacing, and their wire capacitance came out 40 to 60%
# over the estimate.
set cts_ndr_levels           full

# Memory clocks
set memory_clock_pin         clk
set memory_clock_buffer      BUFx12f_ASAP7_75t_SL

# lite_clk delay, slowest buffer first
set lite_delay_buffers       {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set lite_delay_limit         24
set lite_delay_tolerance     8

# Repair after the tree, in ps
set cts_setup_margin         10
set cts_hold_margin          15

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
set route_setup_margin    5
set route_hold_margin     10
set route_slack_allowance 15
set route_slew_margin     10
set route_end_iteration   64
set antenna_margin        10

# Plain fillers only, in each flavour, since a gap takes the implant of its
# neighbours. Decap cells carry M1 shapes, which can break spacing to wires
# that were routed before them.
set fill_cells           {FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L
                          FILLERxp5_ASAP7_75t_R  FILLER_ASAP7_75t_R
                          FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

#------------------------------------------------------------------------------
# Routed repair
#------------------------------------------------------------------------------
set eco_setup_margin      3
set eco_hold_margin       5
