.. ==========================================================================
.. integration.rst
.. Notes for chip integration of cpich_meas
.. ==========================================================================

=======================
cpich_meas integration
=======================

1 Views
=======

The block is delivered as one hard macro. The hand-off views are built by
``make views`` from the routed database, as listed in the table below.

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 the merged layout of the block
LEF                 the abstract, with pins on their edges and obstructions
                    on M1 to M7
Liberty             timing models at the slow (SS, 0.63 V, 100 C) and fast
                    corners, each written in a session with one corner loaded
netlist             the scan-inserted netlist
SPEF                the extracted parasitics at each corner
SDC                 one file for each mode (``func``, ``shift``)
==================  ==========================================================

2 Clocks
========

``lite_clk`` must be ``clk`` divided by 2, with its rising edges on every
other rising edge of ``clk``. The block times every path between the two
clocks as a synchronous path, and needs no synchronizer between them.
The skew between the ``clk`` and ``lite_clk`` pins of the block must stay
within 15 ps at every corner. The block's constraints add this skew to
the uncertainty of the paths between the two clocks, which lie wholly
inside the block and are absent from its Liberty model, so the top's own
timing run cannot see them. The top must therefore check the skew of the
two clock pins itself, at each corner.

In scan shift both clocks run at 5 ns. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``lite_clk``, so no chain crosses a clock.

3 Resets
========

Both resets are synchronous to their own clock at the pin and are
registered once inside. ``rst_n`` must be held low for at least 8
``clk`` cycles and ``lite_rst_n`` for at least 4 ``lite_clk`` cycles.
Either reset may be applied alone. The specification, section 4, gives
what each does.

4 Power
=======

The block has one supply pair, VDD and VSS, on its M8 and M9 grid, laid
out in the top's pattern. The static IR drop inside the block is at most
2% of the supply for each rail, counted from the M9 points where the
top's bumps land. Because the drops of the levels add, the top's own
share of the chip's IR budget must leave room for the block's 2%.
