#==============================================================================
# settings.tcl : release 1.4 settings over the released ones
#==============================================================================

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Core sized at 60% utilization from release 1.4's first synthesis at six
# lanes: 8,376 um2 of cells, 836 um2 more once the 11,446 flops are scan
# flops (0.073 um2 each), and 19,322 um2 of memories by their LEF outlines
# need a core of 47,556 um2. Twice as wide as tall, that is 154.20 um,
# rounded up to 572 rows of 0.27 um (154.44 um) and 5,720 sites of
# 0.054 um (308.88 um). The outline is frozen with the RTL.
set core_width           308.88
set core_height          154.44

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Release 1.1's pin shapes reach this far into the die.
set pin_depth            0.084

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------
# Scan chains are put in order by clock arrival after the tree, in windows
# of this width along each chain.
set scan_order_window 20.0

# The kit's delay cells pad hold, in place of chains of small buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                      HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

#------------------------------------------------------------------------------
# Repair margins
#------------------------------------------------------------------------------
# A shift path between flops of one clock net meets hold by about 9 ps at
# the fast corner. The released margins of 15 and 10 ps padded thousands of
# them; the routed repair still aims at 5 ps.
set cts_hold_margin       6
set route_hold_margin     6
