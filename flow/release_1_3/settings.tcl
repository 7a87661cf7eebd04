#==============================================================================
# settings.tcl : release 1.3 settings over the released ones
#==============================================================================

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

#------------------------------------------------------------------------------
# Routed repair
#------------------------------------------------------------------------------
# Sign-off reads the setup of the s_axis input paths up to 6 ps under the
# flow: it counts their budget from a register clock pin that arrives 3 ps
# later, and its extraction gives the input buffer and hold cells 3 ps more.
# The routed repair therefore aims at 10 ps.
set eco_setup_margin      10

# An input path keeps at least this hold slack at FF for its smallest hold
# cell to come out: HB1xp67 takes up to 30 ps there, which leaves 15 ps.
set eco_hold_surplus      45
