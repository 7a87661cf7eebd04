.. ==========================================================================
.. sign_off_full.rst
.. Whole sign-off runs
.. ==========================================================================

======================
Whole sign-off runs
======================

``make signoff`` rebuilds the level from an empty build folder to GDS
and views, runs the project's own checks and then the whole sign-off
command.

First run, commit 3cc8bdb
=========================

All checks but two passed. ``structure`` found ten unread inputs,
address bits 1:0 and the protection inputs of AXI4-Lite, which the
interface ignores; they are now listed under ``[[allow]]``. ``record``
failed because runs/signoff.csv did not exist yet.

Second run, commit 8cfa0b9
==========================

The run was made with ``--record`` and gave SIGNOFF FAIL on one check,
``slack``. Its report lines are below.

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed      lines 100 %, branches 100 %
    PASS  mutants      2 of 2 items passed      29 of 30 caught, 19 of 20 in control
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed      0.79 % VDD, 0.69 % VSS
    PASS  clocks       16 of 16 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000409 ns (at least 0), scan_in[8] to
                 g_lane[9].u_lane.prev_z_i_q[4]$_DFFE_PP_/SI
            fail hold/shift/FF: -0.000409 ns, the same path
    SIGNOFF FAIL cpich_meas (not signed off): 27 passed; failed: slack

The flow's own timing of the same routed layout puts that endpoint at
+8.7 ps, its worst hold slack. In the sign-off run the external delay of
``scan_in[8]`` counts from the clock pin of a register that the clock
reaches at 157.3 ps, and the data arrives 7 ps earlier than in the
flow's session while the capturing clock comes 2 ps later. The flow's
hold repair at global route uses a 10 ps margin, which the difference
uses up. The miss stands in signoff/pending for both modes.

The surviving mutants are 18 (the egress read-slot compare, which is
always false while a read is pending, so no output changes) and 99 (the
AXI4-Lite write-data enable, whose change the clk side never reads once
a lite reset no longer repeats a write).

The own checks on this layout gave the figures in the table below.

==========================  ======================================
Check                       Result
==========================  ======================================
SLVT share                  20.4% of 96,255 cells
flops behind clock gates    14,614 of 14,741 (99.1%)
scan shift                  16 chains, no wrong bit
power, full load            80.64 mW (``+test=workload``)
power, quarter load         27.46 mW, 34.0% of full load
power, idle                 11.76 mW, 14.6% of full load
clock skew within clk       36.1 ps, insertion 313.2 ps
lite_clk against clk        +8.8 ps
==========================  ======================================

Trial of a larger hold margin, run 9
====================================

A trial raised the hold margin of the repair at global route from 10 ps
to 20 ps, in a separate checkout of commit cd6de65, and ran the whole
sign-off again. The flow's own timing gave +7.4 ps setup and +9.4 ps
hold, with 98,165 cells. Sign-off found the same endpoint short by
0.07 ps in both modes:

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -6.6e-05 ns (at least 0), scan_in[8] to
                 g_lane[9].u_lane.prev_z_i_q[4]$_DFFE_PP_/SI

The margin does not reach the cause, because the flow's timing never
sees this path below 9 ps. The next step is to time the scan input
paths in the flow as sign-off does, with the external delay counted
from the same reference pin, and repair them there. The trial's
setting was not kept, and the miss stays listed.

Port paths timed after extraction, runs 10 and 11
=================================================

A probe on the routed layout of run 8 timed the ``scan_in[8]`` path in
the flow's tool twice. With the constraints read before the parasitics,
as the flow did, the external delay was 163.7 ps and the slack +8.7 ps;
with the parasitics read first, as sign-off does, the delay was 155.8 ps
and the slack +0.8 ps. The register clock pin that ``at_mean_arrival``
picks depends on the arrivals at the time the constraints are read.
Commit c50a814 reads the constraints again after extraction in the
routed stage, reads the parasitics first in the repair stage, and runs
the repair stage where slack comes within 3 ps of zero. The routed
stage then read +0.8 ps, and the repair stage took hold to +13.0 ps.

Run 10, on c50a814, met hold in both modes (worst +12.8 ps in func) and
failed only because the two pending rows had nothing left to fail. The
rows were removed (commit ad1773d), and run 11, a whole ``make signoff``
from an empty build folder, gave the verdict below.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed      0.79 % VDD, 0.69 % VSS
    PASS  goals        1 of 1 items passed      latency_slack_cycles 375
    SIGNOFF PASS cpich_meas: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

The project's own checks in the same run all passed: SLVT 20.4% of
96,533 cells, 99.1% of flops gated, every chain shifts, clock skew
36.1 ps, and cell power of 80.67 mW at full load, 27.48 mW at quarter
load (34.1%) and 11.81 mW idle (14.6%).

