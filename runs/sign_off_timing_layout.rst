.. ==========================================================================
.. sign_off_timing_layout.rst
.. Timing and layout groups of sign-off on the first routed layout
.. ==========================================================================

===========================================
Sign-off timing and layout, first layouts
===========================================

``signoff run signoff/cpich_meas.toml --only timing,layout`` ran twice on
routed layouts at 10 lanes.

The first run, on an earlier layout, failed two checks. ``electrical``
found 45 pins over the 320 ps slew limit, all on the ``scan_en`` tree,
the worst at the scan enable of a lane's unit gate (374 ps), after the
unit gates had been moved to the centre of their loads. Design repair
now also buffers ``scan_en`` at the tree, route and repair stages, with
a 10% slew margin. ``sdc`` reported that the memories' early derate of
0.90 on the cell check made hold easier. Both SDCs now use 1.10 there.

The second run, on run 6, passed all 14 checks in 19.5 minutes. Its main
figures are in the table below.

========================  ===============================================
Figure                    Value
========================  ===============================================
setup slack, func, SS     +21.9 ps, ``s_axis_tdata[43]`` to its port register
hold slack                +12.3 ps
port skew, clk, SS        30.9 ps (at most 37.0 ps)
clock-pin slew, TT        29.0 ps (at most 60 ps)
IR drop                   1.06% VDD, 0.98% VSS (at most 2%)
power, workload           68.0 mW at TT
utilization               62.9%
router violations         0
========================  ===============================================

The function, logic and deck groups were not part of these runs.
