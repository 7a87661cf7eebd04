.. ==========================================================================
.. route_10_lanes.rst
.. First routed layouts, 10 lanes
.. ==========================================================================

===============================
First routed layouts, 10 lanes
===============================

Four runs on the way to the first routed layout at 10 lanes decided a
setting of the flow each.

Repair after legalization (run 3)
=================================

Moving the IIR state macro 0.576 um clear of the finger table, to remove
the only router marker, changed the placement, and setup at placement
fell from -39.4 ps to -247 ps. The worst path ran from a bank-select copy
through an inverter chain to an INVx1 and an AOI21x1 each driving 26 to
28 fF. Legalization had moved the repair cells up to 89 um from where
they were sized. A second setup repair after legalization took the
placement to +17 to +20.6 ps.

Hold buffers on the scan inputs (run 4)
=======================================

A trial route missed setup by 5.8 ps from ``scan_in[13]`` to the scan
input of ``u_sweeper.entry_q[223]``. Eight hold buffers had piled up on
that path over two repair rounds, leaving 74 ps of hold slack at FF,
because hold repair had ``scan_en`` free while the scan inputs are timed
with it held at 0. Hold repair now keeps ``scan_en`` at 0, and a setup
repair follows it: -5.8 ps became +26.3 ps.

SLVT share (run 5)
==================

Full sizing in both global-route setup repairs raised the SLVT share to
30.4% and then 33.7%, against the limit of 35%. The second repair now
touches failing paths only. The table below compares the settings.

===============================  =========  ==========
Setting                          SLVT       WNS routed
===============================  =========  ==========
full sizing in both repairs      30.4%      +26.3 ps
failing paths in the second      20.3%      +16.8 ps
failing paths in both            14%        -29.4 ps
===============================  =========  ==========

The middle setting was kept (run 6).

Clock balance
=============

The tree builder left ``lite_clk`` 190 ps earlier than ``clk``. A chain of
delay buffers at the ``lite_clk`` root, with a faster cell swapped in
where a step overshoots, brought the two mean arrivals within -4 to
+10 ps. Within ``clk`` the skew stayed near 48 ps against the plan's
40 ps. A post-route tree repair and a tighter skew bound for the tree
builder changed nothing; the cause and the fix are in clock_skew.rst.

Run 6 at each stage
===================

The table below follows run 6 through the flow.

===========================  =========  ========  ======  ======  ===========
Stage                        WNS (ps)   Hold      Cells   SLVT    Utilization
===========================  =========  ========  ======  ======  ===========
placement                    +20.4      ..        88,316  8.1%    61.3%
clock tree                   +2.4       +13.7     91,545  13.8%   62.2%
global route, before repair  -67.6      -29.6     ..      ..      ..
global route, after repair   +13.8      +12.0     94,477  20.3%   62.7%
routed, extracted            +16.8      +12.6     94,477  20.3%   62.7%
===========================  =========  ========  ======  ======  ===========

The routed layout has no router marker, no unrouted net and no overflow,
with 4,223 hold buffers. The flow took 3 min 57 s from an empty folder.
