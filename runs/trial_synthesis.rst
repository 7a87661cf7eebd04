.. ==========================================================================
.. trial_synthesis.rst
.. Trial synthesis and the choice of LANES
.. ==========================================================================

==================================
Trial synthesis and lane count
==================================

The first synthesis of the whole RTL at 8 lanes gave 67,331 cells
(12,864 flops, 1,720 clock gates) and 29,266 um2 with the macros. Its
first placement grew to 75,031 cells, 11% more, before the clock tree.
A second synthesis of the same RTL with ``LANES`` set to 10 gave 79,648
cells (14,556 flops) and 31,020 um2.

The table below compares the two counts with the planned 88,000 placed
cells, scaling the 8-lane placement growth to 10 lanes.

=====  =================  ==================  ==========================
LANES  Synthesized cells  Placed (estimate)   Against 88,000
=====  =================  ==================  ==========================
8      67,331             75,031 (measured)   -15% before the tree
10     79,648             88,750              +1% before the tree
=====  =================  ==================  ==========================

``LANES`` was set to 10. Both runs used the same settings and the RTL of
commit 1dc687c (the 10-lane run with only the package changed). The
first routed layout at 10 lanes, with the clock tree, hold repair and
routing, holds 96,796 cells, of which 12,128 are buffers.
