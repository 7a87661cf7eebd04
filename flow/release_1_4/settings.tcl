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

# The egress and AXI4-Lite regions are as large as their cells need at
# this fill.
set edge_region_fill     0.40

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Release 1.1's pin shapes reach this far into the die.
set pin_depth            0.084

#------------------------------------------------------------------------------
# Clock trees and repair margins
#------------------------------------------------------------------------------
# Release 1.2's scan order window, hold delay cells and margins, as
# release 1.3 takes them
source [file join $flow_dir release_1_2 settings.tcl]

#------------------------------------------------------------------------------
# Routed repair
#------------------------------------------------------------------------------
# The clock balance of the routed repair aims 3 ps inside the 40 ps skew
# target, since the incremental route can move the arrivals a little.
set eco_clock_skew       37.0
set eco_clock_rounds     4
