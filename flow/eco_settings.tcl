#==============================================================================
# eco_settings.tcl : settings of the functional ECO stage
#==============================================================================

#------------------------------------------------------------------------------
# Release 1.1
#------------------------------------------------------------------------------
set eco_prefix          eco1

# The new enable flop joins the released IRQ_ENABLE flops: their clock leaf,
# their scan enable net and, like them, no clock gate.
set eco_clock_peer      {u_lite_regs.irq_enable[0]$_DFFE_PP_}

# The new flop goes into the nearest clk chain of this length, so that the
# longest chain keeps its 977 flops.
set eco_chain_length    976

#------------------------------------------------------------------------------
# Placement and repair
#------------------------------------------------------------------------------
# Repairs touch the new cells and nets alone.
set eco_setup_margin    3
set eco_hold_margin     5
set eco_slew_margin     10

# The cones cross from the ingress to the register file, about 280 um.
set eco_max_wire_length 60
