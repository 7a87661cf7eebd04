.. ==========================================================================
.. release_1_4_account.rst
.. Release 1.4's bench, size and power at six lanes
.. ==========================================================================

==========================================
Release 1.4 account, six lanes at 740.7 ps
==========================================

Release 1.4 is release 1.1's function with ``LANES`` set to 6, at release
1.1's clocks (``clk`` 740.7 ps, ``lite_clk`` exactly twice that), ports,
register map and modes, on an outline of its own. A job then takes 86
sweeps of 176 cycles (43 an antenna, 258 slots an antenna, the last two
empty), and the latency bound from the last capture sample to the last
result record is 176 x 86 + 1,024 = 16,160 cycles. The figures below come
from release 1.1's RTL with only ``LANES`` changed, before any other
change, and from the breakdowns of run 45 (release 1.2's layout at
740.7 ps, the last layout built by release 1.2's power-recovery flow).

1 Bench and model at six lanes
==============================

``eco/rtl_1_4.patch`` first held only the change of ``LANES``. Every run
of the locked bench went on that copy with ``make
BUILD_DIR=build/cpich_meas_1_4 bench`` (the bench in Verilator, clk at
740.7 ps). The table below gives the verdicts.

==============  ======  ======  =====================================================
Run             Time    Exit    Verdict
                (s)
==============  ======  ======  =====================================================
workload        0.34    0       BENCH PASS
quarter         0.46    0       BENCH PASS
idle            0.26    0       BENCH PASS
offsets         0.67    0       BENCH PASS
cells           0.45    0       BENCH PASS
malformed       0.23    0       BENCH PASS
collide         0.33    0       BENCH PASS
backpressure    0.45    0       BENCH PASS
resets          0.18    1       BENCH FAIL no write after a cut results read waited
                                for that read
registers       0.10    0       BENCH PASS
capture_irq     1.08    1       BENCH FAIL no write waited behind a cut results read
                                with ARM performed behind a cut results read, phase 1
xcheck          0.01    0       BENCH PASS
==============  ======  ======  =====================================================

The bench reads ``LANES`` and the sweep count from the package and checks
PARAMS against them, and it printed 86 sweeps and the bound of 16,160
cycles. Each record left in finger order, as the model gives it.

Two runs fail, and the cause lies in the bench. During each sweep the
estimator holds the results memory for 2 x ``LANES`` cycles, from row 66
of the sweep: rows 66 to 85 at ten lanes, rows 66 to 77 at six, measured
in a traced copy of the bench. A results read that a lite reset cuts
inside that stretch is granted in the cycle after it and closes one cycle
later, and an access taken at once after the reset waits behind it. That
access can reach the clk side about 12 cycles after the cut read's
request at the earliest, so at six lanes it waits at most 2 clk cycles,
and 1 at the lite_clk phase of the resets run and of phase 1 of the
capture_irq run. The runs measure the wait as the access's length in
lite_clk cycles, in which one clk cycle does not show, so they assume a
stretch of at least 13 cycles. A scratch run that placed cut reads at
rows 58 to 84 of a sweep, at both job phases, with a SHIFT0 write or an ID
read behind each, showed the six-lane RTL keeping the rule. In each run, 12 cut reads met
the stretch, and each of them was granted at row 78 and closed at row 79.
No access behind one was taken before it closed, every write answered
OKAY and read back its value, and every ID read returned the ID. Both runs are listed in ``signoff/pending`` under release 1.4's bench
check, the project's one list of open items, since the sign-off command
refuses a second list beside it.

The model's tests (``python3 -m pytest -q model`` in the six-lane copy)
passed, 95 of 95, among them the sweep slots at 4, 6, 8 and 10 lanes.

2 Size at six lanes
===================

Synthesis of the six-lane copy at 740.7 ps (``make
BUILD_DIR=build/cpich_meas_1_4 synth``) gave the figures below, beside
release 1.1's RTL in release 1.2's build of run 45. Area is the cells and
the 15 memories by their LEF outlines.

==================  ===========  ==========  =======
Figure              Release 1.1  Six lanes   Change
==================  ===========  ==========  =======
cells               79,698       56,573      -29.0%
flops               14,742       11,446      -22.4%
clock gates         2,004        1,510       -24.7%
area with macros    31,099 um2   27,698 um2  -10.9%
cell area           11,778 um2   8,376 um2   -28.9%
gated flops         99.2%        99.0%       ..
==================  ===========  ==========  =======

Four lanes take 850 um2 each. The share of flops behind clock gates stays
at 99.0% (112 flops outside gates, 124 in release 1.1), so the 90% target
is kept by far (finding L3). The flops by unit are given in the next
table. The lanes fall by 6/10, the estimator by 632 flops (its per-lane
coherent accumulators) and the sweeper by 260 (its slot registers), and
every other unit keeps its count.

==================  ===========  =========
Unit                Release 1.1  Six lanes
==================  ===========  =========
``g_lane[*]``       6,010        3,606
``u_estimator``     2,641        2,009
``u_cell_filter``   2,418        2,418
``u_sweeper``       2,114        1,854
``u_lite_regs``     708          708
``u_ingress``       477          477
``u_egress``        348          348
``u_sample_buffer`` 24           24
resets              2            2
==================  ===========  =========

Release 1.2's layout grew from 79,698 cells at synthesis to 91,588 placed
(x1.149), so about 65,000 placed cells are expected at six lanes, under
half the ceiling of 144,000. The outline is sized from these figures in
the specification, section 14.

3 Power at six lanes, by unit
=============================

Each unit's power at full load, quarter load and idle was taken from
run 45's breakdowns of release 1.2 (``scripts/power_breakdown.py`` on the
sign-off power check's instance tables and on the project's own), split
into clock, registers and combinational logic, and scaled by its work
per cycle at six lanes (finding L1). The rules are given in the table
below. A job lasts 15,795 cycles at six lanes against 9,811 at ten, so
work fixed per job scales by 0.621. Quarter load runs 22 busy sweeps of
86 at six lanes against 14 of 52 at ten, which scales busy work by 0.95
on top of the lane count.

==================  =================================  =====================================
Unit                Full and quarter load              Idle
==================  =================================  =====================================
``g_lane[*]``       all parts x0.6 (quarter x0.57)     x0.6
``u_estimator``     clock x0.761 (its flops), the      clock x0.761, the rest x0.6
                    rest x0.6 (quarter x0.57)
``u_sweeper``       clock x0.877 (its flops),          clock x0.877, the rest unchanged
                    registers x0.95, logic x0.70
                    (broadcast trees, 6 of 10 loads
                    on shorter wires)
``u_cell_filter``   clock unchanged (open through      unchanged
                    the job, as its quarter figure
                    shows), the rest x0.621
``u_ingress``       all parts x0.621 (one capture a    unchanged (the capture runs at
                    job)                               every cycle)
``u_egress``        clock unchanged, the rest x0.621   unchanged
``u_sample_buffer`` unchanged (one row read a cycle)   unchanged
clock tree, shared  x0.90 (a 6% narrower die and a     x0.90
                    quarter fewer clock gates)
``u_lite_regs``     unchanged                          unchanged
==================  =================================  =====================================

The table below gives the result. Sign-off figures come first and the
project's own follow in parentheses, all in mW.

==================  ===============  ===============  =============  =============  ===========  ===========
Unit                Full, 10 lanes   Full, 6 lanes    Quarter, 10    Quarter, 6     Idle, 10     Idle, 6
==================  ===============  ===============  =============  =============  ===========  ===========
``g_lane[*]``       54.62 (55.62)    32.77 (33.37)    14.04 (14.29)  8.00 (8.15)    0.21 (0.21)  0.13 (0.13)
``u_sweeper``       12.39 (12.76)    9.76 (10.02)     4.03 (4.13)    3.23 (3.30)    1.41 (1.05)  1.33 (0.97)
``u_estimator``     3.26 (3.27)      2.25 (2.26)      2.11 (2.10)    1.52 (1.52)    0.07 (0.07)  0.05 (0.05)
``u_cell_filter``   1.60 (1.60)      1.53 (1.53)      1.55 (1.54)    1.50 (1.50)    0.08 (0.08)  0.08 (0.08)
clock tree, shared  1.03 (1.03)      0.93 (0.93)      1.02 (1.02)    0.92 (0.92)    1.02 (1.02)  0.92 (0.92)
``u_ingress``       0.93 (0.94)      0.58 (0.59)      0.92 (0.93)    0.57 (0.58)    2.92 (2.96)  2.92 (2.96)
``u_sample_buffer`` 0.82 (0.83)      0.82 (0.83)      0.71 (0.72)    0.71 (0.72)    1.16 (1.19)  1.16 (1.19)
``u_lite_regs``     0.34 (0.34)      0.34 (0.34)      0.38 (0.38)    0.38 (0.38)    0.29 (0.29)  0.29 (0.29)
``u_egress``        0.21 (0.21)      0.19 (0.19)      0.20 (0.20)    0.18 (0.18)    0.17 (0.17)  0.17 (0.17)
total               75.20 (76.59)    49.17 (50.05)    24.95 (25.33)  17.02 (17.25)  7.33 (7.04)  7.04 (6.76)
ratio to full load  ..               ..               33.2% (33.1%)  34.6% (34.5%)  9.7% (9.2%)  14.3% (13.5%)
==================  ===============  ===============  =============  =============  ===========  ===========

At six lanes the idle figure barely moves, because the ingress, the
sample buffer, the trunk and the sweeper's clock do the same work at every
cycle of a capture whatever the lane count, while full load falls by a
third. The idle ratio therefore comes to 14.3% at sign-off, 0.7 points
under the bound, and the quarter ratio to 34.6%. The sign-off idle figure
is 0.29 mW over the project's own, almost all of it in the sweeper: the
sample buffer's 24 read-bank selects have no reset and are not loaded
before the idle window, and a select that starts on the bank being
written passes that bank's outputs, which change at every write, into the
sweeper's rotation logic. Sign-off's start put more of them on that bank
than the project's own (record *Power ratios from two sources*). All 24 on
that bank cost about 0.65 mW, so the start state alone moves the idle
ratio by up to 1.3 points.

4 Idle levers
=============

The levers below were priced from the same tables, at six lanes, in mW of
idle cell power and in points of the idle ratio at the predicted full
load (49.2 mW sign-off, 50.1 mW own). The first two were chosen, since
together they bring idle to a target with margin without changing the
clock tree's structure, on which release 1.3's flow and its skew and
insertion targets were closed.

=====================================  ==============  ============  ==========================================
Lever                                  Idle saving     Ratio points  Cost and verdict
                                       (mW)
=====================================  ==============  ============  ==========================================
Read data held at zero while no read   0.56 sign-off,  1.1, 0.5      48 select flops at every cycle in place
is in flight (two registered bank      0.23 own                      of 24 gated ones (+0.06 mW). Removes the
selects per slice, both low without                                  start state's spread. Chosen.
a read)
Packing slots in the ingress: each     about 0.6       about 1.2     Three slot clock gates. The words written
of a word's first three beats in a     (0.4 to 0.8)                  are unchanged. Chosen.
slot of its own, not shifted at
every beat
Gated trunk for the lanes, the         0.5 to 0.7      1.0 to 1.4    A clock gate above about 1,300 others and
estimator and the cell filter                                        a new enable path into the trunk, with
outside a job                                                        skew between gated and free branches. Not
                                                                     chosen.
Ingress clock closed between beats     0               0             The idle capture brings a beat at every
                                                                     cycle, so the unit's gate is always open.
SL to L where slack allows             under 0.06      under 0.1     SL leakage at TT is 0.16 mW in release
                                                                     1.2. Not chosen.
=====================================  ==============  ============  ==========================================

The read-data lever is priced from the sweeper's idle logic: 0.65 mW at
sign-off's start and 0.31 mW at the project's, against about 0.03 mW with
no select on the written bank. In the ingress, the 192 packing flops draw
0.536 mW in sign-off's idle table, all of them shifting at every beat, and
their 192 nets fan out to the write-data multiplexers of all six
positions. With a slot each, every flop and net changes at one beat in
four, so about three quarters of the flops' 0.536 mW and of the
multiplexers' input activity go. At full load the capture is a third of
the window, so both levers take about 0.1 mW off full load as well, and
no lever raises it.

5 Goals
=======

The goals below were set from this account, before the first routed
layout of release 1.4. They assume 11,470 flops (11,446 and 24 more for
the bank selects), about 65,000 placed cells, 98.6% gated flops, and
release 1.3's flow at 740.7 ps with release 1.4's own port activity.

=======================================  ==================  ===================================
Figure                                   Value               Basis
=======================================  ==================  ===================================
full-load cell power, sign-off           at most 54.0 mW     49.2 mW predicted, a tenth added
                                                             for the estimate; under the
                                                             ceiling of 60.0 mW
idle cell power, design target           at most 6.4 mW      13.0% of the predicted full load
(sign-off and own)
predicted idle with both levers          5.9 mW sign-off,    12.0% and 11.9%
                                         5.9 mW own
quarter-load ratio                       at most 40%         34.6% predicted
=======================================  ==================  ===================================

The idle target leaves 2.0 points under the 15% bound. The start state's
spread of up to 1.3 points goes with the read-data lever, the two power
figures' difference (0.29 mW, 0.6 points in release 1.2) falls with it,
and the rest covers the estimate's error in the packing lever and the
trunk. The full-load goal is a ceiling and not a target: no cell is added
and no repair is kept to raise full load, since a higher full-load figure
would lower the idle ratio.
