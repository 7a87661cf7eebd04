.. ==========================================================================
.. release_1_4.rst
.. The runs of release 1.4, a six-lane derivative
.. ==========================================================================

=======================
Release 1.4 layout runs
=======================

Release 1.4 implements release 1.1's function with six lanes on an
outline of its own, from release 1.3's flow in release 1.4's own
settings, floorplan and stage copies, at 740.7 ps (specification,
section 14). The account came first (*Release 1.4 account, six lanes at
740.7 ps*), and the full-load goal of 54.0 mW and the idle design target
of 6.4 mW were set from it before the first routed run. This record
covers the first full pass, the RTL freeze and the floorplan by data
flow (section 8). Closure to SIGNOFF PASS, the views and the release
follow.

Slack is the flow's own unless named, setup at SS and hold at FF, in
ps. Cells are placed standard cells without taps and fill, as the stage
summary counts them.

1 Runs
======

Run 47: first full pass
-----------------------

Commit ea69d4a (release 1.4's RTL with both idle levers, the RTL of the
freeze), ``make BUILD_DIR=build/cpich_meas_1_4`` through the route stage
at 8 threads, then ``make r14-layout`` for the GDS and views. The port
activity that placement and every repair price is release 1.4's own:
the workload run on the six-lane RTL at 740.7 ps, dumped at the block's
ports over its window (build/cpich_meas_1_4/power_test, finding L4).
The stage times were 8 s (synthesis), 2 s, 93 s, 29 s and 52 s.

The table below gives the stage summaries.

============  =======  =====  ======  =========  ======  ===========
Stage         Setup    Hold   Cells   Buffers    SLVT    Utilization
============  =======  =====  ======  =========  ======  ===========
placement     +22.5    +0.1   62,946  3,411      ..      ..
clock tree    +20.0    +7.3   64,293  4,610      16.1%   ..
route         +24.9    +6.5   65,823  5,532      16.2%   62.8%
============  =======  =====  ======  =========  ======  ===========

The placed timing at SS, with scan flops, clock gates, OCV and
uncertainty in, is +22.5 ps against the bound of -37 ps. The global
route had no overflow, detailed routing left no marker and no unrouted
net, and the routed layout met its slack, so the repair stage copied
the routed files. The clock report of the routed, extracted layout gave
a skew within ``clk`` of 29.8 ps, insertion of 274.6 ps (``clk``) and
277.3 ps (``lite_clk``), and ``lite_clk`` against ``clk`` of 13.4 ps.

Run 48: whole sign-off of run 47
--------------------------------

``signoff run signoff/cpich_meas_1_4.toml --out build/signoff-1_4-full``
on run 47's build, 1,375 s, exit 1::

    SIGNOFF FAIL cpich_meas_1_4 (not signed off): 24 passed; failed: coverage,
    gatesim, record; open: bench, mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every failing or open check comes from the two bench runs that fail at
six lanes (account, section 1) or from the missing record row:

=========  ========================================================  =================================
Check      What it printed                                           Now
=========  ========================================================  =================================
bench      14 of 16, resets and capture_irq fail                     open, listed
mutants    stops before the draw: with no mutant on, the resets      open, listed; draws on the other
           run does not pass                                         ten runs stand in (section 3)
coverage   stops: the resets run does not pass                       listed; coverage on the other
                                                                     ten runs stands in (section 3)
gatesim    20 of 24, the two runs fail on both netlists from every   listed
           start
record     runs/signoff.csv has no row for cpich_meas_1_4            open until a run with --record
=========  ========================================================  =================================

The two runs assume a results stretch of 13 cycles or more, where six
lanes give 12, and a traced run showed the RTL keeping the rule that
they check. The bench is locked, so they stay listed in signoff/pending
(the sign-off command takes one list of open items, so the rows stand
there and not in tb/pending). ``make BUILD_DIR=build/cpich_meas_1_4
power-signoff`` gave the sign-off power check at the three loads::

    power_ratios: workload at 53.65 mW, at most 54.00 mW: PASS
    power_ratios: idle at 5.96 mW, at most 6.40 mW: PASS
    power_ratios: quarter / workload = 34.41%, at most 40%: PASS
    power_ratios: idle / workload = 11.11%, at most 15%: PASS

``make r14-checks`` ran every own check on run 47's layout. All passed
but ``bench-random-start``, in which resets and capture_irq fail from
both starts, as in every other run of them; the other ten runs pass
from the random and the all-ones start with no assertion message.

Run 49: releases 1.0 to 1.3 and 1.4 from a clean checkout
---------------------------------------------------------

A clean clone of commit 54916d9 with an empty build folder ran ``make
gds views``, ``make eco1-layout``, ``make r12-layout`` and ``make
r13-layout`` at 8 threads (1,626 s), then ``make r14-layout``.
``scripts/compare_builds.py`` against run 45's build gave 157 of 158
stage files equal, GDS and views included, and 0 differing. The missing
one was release 1.1's ``scope_points.txt``, which the ECO scope check
writes and no layout target makes. ``make eco1-scope`` in the clone then
wrote it, and the comparison gave 158 of 158 equal. Release 1.4's build in the
clone equals run 47's, 42 of 42 files.

Run 50: whole sign-off with the record
--------------------------------------

Commit 3efa162, with the gate-level and coverage rows in
signoff/pending, ``signoff run signoff/cpich_meas_1_4.toml --record
--out build/signoff-1_4-full`` on run 47's build, 1,621 s beside a CI
run, exit 0::

    SIGNOFF OPEN cpich_meas_1_4 (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every figure equals run 48's, and release 1.4's row of 18 figures went
into runs/signoff.csv. Everything that is not passed is listed, and
every listed item comes from the two bench runs.

2 Figures
=========

The table below gives release 1.4's figures from run 48, the sign-off
command's unless named, beside the account's prediction and the
project's own figures.

======================================  =====================  ====================  =========================
Figure                                  Run 48 (sign-off)      Account               Own figure
======================================  =====================  ====================  =========================
setup slack, every mode, SS             +31.7 ps               ..                    +24.9 ps
hold slack, every mode, FF              +5.6 ps                ..                    +6.5 ps
setup at memory pins, from and to       ..                     ..                    +54.4 ps, +49.0 ps
hold at memory pins, from and to        ..                     ..                    +160.8 ps, +17.4 ps
full-load cell power                    53.65 mW (goal 54.0)   49.2 mW               54.57 mW
quarter-load cell power, ratio          18.46 mW, 34.41%       17.0 mW, 34.6%        18.70 mW, 34.3%
idle cell power, ratio                  5.96 mW, 11.11%        5.9 mW, 12.0%         6.01 mW, 11.0%
macro power at full load                22.66 mW               ..                    ..
static IR drop                          1.31%                  ..                    ..
placed standard cells                   65,823                 about 65,000          65,823
synthesis cells, flops                  57,797, 11,470         .., 11,470            ..
SLVT cells                              ..                     ..                    16.2%
flops behind clock gates                ..                     98.6%                 11,310 of 11,470, 98.6%
skew, insertion of clk (SS)             27.7 ps, ..            ..                    29.8 ps, 274.6 ps
insertion of lite_clk, against clk      ..                     ..                    277.3 ps, 13.4 ps
scan chains                             ..                     ..                    16: 758 or 759 on clk,
                                                                                     93 on lite_clk
latency, slack against the bound        15,773 cycles, 387     15,785 cycles         ..
die, core                               49,724 um2, 47,703     ..                    313.20 x 158.76 um
DRC markers, LVS                        0, pass                ..                    ..
======================================  =====================  ====================  =========================

The memory figures come from ``make memory-paths`` on the flow's
extraction and are estimates, because the memories have a typical view
only. The only exceptions of either mode are the two case analyses of
``scan_en`` that define the modes, each with its comment. Neither SDC
holds a false or multicycle path, so no exception needs a proof.

Idle came where the account put it, and the two idle figures now agree
to 0.05 mW, since the read-data lever took the start state out of the
sweeper's row path (release 1.2's differed by 0.29 mW). Full load came
4.5 mW over the prediction. The table below sets the account's own
figures by unit against run 47's, from ``scripts/power_breakdown.py``
on the project's own power runs, in mW.

==================  ==============  ============  ==============  ============
Unit                Full, account   Full, run 47  Idle, account   Idle, run 47
==================  ==============  ============  ==============  ============
``g_lane[*]``       33.37           33.34         0.13            0.18
``u_sweeper``       10.02           14.79         0.97            0.66
``u_estimator``     2.26            2.33          0.05            0.08
``u_cell_filter``   1.53            1.43          0.08            0.08
clock tree, shared  0.93            0.93          0.92            0.93
``u_ingress``       0.59            0.46          2.96            2.26
``u_sample_buffer`` 0.83            0.77          1.19            1.37
``u_lite_regs``     0.34            0.34          0.29            0.30
``u_egress``        0.19            0.17          0.17            0.15
total               50.05           54.57         6.76            6.01
==================  ==============  ============  ==============  ============

The whole miss is the sweeper, whose logic draws 9.77 mW against 7.91 mW
at ten lanes, where the account scaled it by 0.70. The six lanes do not
sit in a compact band as in release 1.2. Lane 1 lies in the open gap
between the sample buffer's pairs and the memory column, down to the
south edge, and the row registers moved east with the lanes (``row_cur``
at x = 194.9 um against 127 um in release 1.2), so every row bit and
the 768 read-data bits from the sample buffer's memories run farther.
The ingress lever saved 0.70 mW in idle and the read-data lever
0.31 mW at the project's start. Both levers take full load down, and
neither adds power to it.
The floorplan of runs 51 to 54 (section 8) brings the sweeper to
9.93 mW and full load to 49.91 mW.

3 Mutant draws and coverage
===========================

Release 1.4's own mutant and coverage checks stop before they start,
since each needs every bench run to pass. The configuration
signoff/cpich_meas_1_4_draws.toml takes the same RTL with the other ten
runs and stands in. Its draws are in the record *Mutant draws of
release 1.4*: the draw that a whole sign-off run makes (r14-s1, 28 of 30
and 17 of 20) and the unseen seeds 11 (27 of 30, 19 of 20) and 12 (26 of
30, at the bar, and 19 of 20), every one at or over both bars. Each of
the 14 survivors has an answer there. Two of them (s1 98, s11 111) fail
only the resets or capture_irq run, which the stand-in leaves out, and
three are gaps of the whole bench (s11 7 and s12 19, values that no run
reaches, and s12 29, seen at another start), listed for the next bench
release. Its coverage check (``--only coverage``, 324 s) gave
1,123 of 1,125 lines (99.8%) and 472 of 473 branches (99.8%), so the
target of 100% is not met on ten runs. The two lines not reached mark a window
access that a lite reset cuts while the engine holds the memory
(``window_abandoned`` in ``lite_regs``, the branch at line 404 of the
patched copy), which only the resets and capture_irq runs drive. With
the bench patch, release 1.4's own coverage and mutant checks replace
the stand-in (section 8).

4 Worst paths at sign-off
=========================

Run 48's timing groups give the worst paths below, setup at SS and hold
at FF, in each mode.

=====  =====  ===========  ===============================================================  ========
Mode   Check  Slack        Path                                                             Group
=====  =====  ===========  ===============================================================  ========
func   setup  +31.7 ps     ``g_lane[1].u_lane.chip_q[12][1]`` to ``quad_q[1][3][9]``         clk
func   setup  +133.8 ps    ``u_egress.m_axis_tdata[45]`` to ``scan_out[2]``                  output
func   hold   +5.6 ps      ``s_axil_araddr[7]`` to ``u_lite_regs.request_address[7]``        input
func   hold   +9.3 ps      ``g_lane[5].u_lane.chip_q[14][17]`` to ``chip_q[14][16]/SI``      clk
func   hold   +56.0 ps     ``u_egress.m_axis_tdata[56]`` to ``m_axis_tdata[56]``             output
shift  setup  +2,130.0 ps  ``m_axis_tready`` to ``u_egress.slot_high[0]``                    input
shift  hold   +5.6 ps      ``s_axil_araddr[7]`` to ``u_lite_regs.request_address[7]``        input
=====  =====  ===========  ===============================================================  ========

The worst setup path is a lane's chip accumulate: a chip register
through the offset multiplexer, two full adders, the carry chain and
the quad register's enable, single-cycle by architecture, 929.6 ps of
arrival against a 740.7 ps period and 274 ps of clock insertion. It is
the path class that release 1.1 closed on, and at six lanes it keeps
31.7 ps. Next step: none needed for closure; the lane's adder chain is
the first to watch if repairs are cut for power.

The worst hold path is an AXI4-Lite address input to its request
register at FF. The port's minimum input delay is 0, and the capture
clock arrives through about 150 ps of tree, against a path of one
buffer, so the hold repair leaves it at the flow's margin of 6 ps. The
worst register hold is a scan link inside one lane's clock gate
branch, where the tree's pessimism removal returns 23.1 ps. Both stand
at the flow's margin, as in release 1.3. Next step: a top's flat timing
can read hold a few ps worse than the block alone, so closure keeps the
6 ps margin and checks the AXI4-Lite inputs against the top's own tree.

In shift mode every path has over 2 ns to spare at 5 ns, and its worst
hold is the same AXI4-Lite input as in functional mode.

5 Placement by unit
===================

The placement picture (doc/placement_1_4.png) is drawn from run 54's
final DEF and netlist by ``make BUILD_DIR=build/cpich_meas_1_4
placement-picture PLACEMENT_TITLE='cpich_meas release 1.4, run 54'``,
with each lane in a colour of its own, and the routed picture
(doc/layout_1_4.png) by ``make BUILD_DIR=build/cpich_meas_1_4
picture``. Run 47's pictures were drawn the same way. The table below
gives the placed cells of each unit, its memories and the mean position
of each lane's registers, in run 47 and in run 54.

=====================  =======  =======  ========  ==============  ==============
Unit                   Run 47   Run 54   Memories  Registers,      Registers,
                                                   run 47 (um)     run 54 (um)
=====================  =======  =======  ========  ==============  ==============
g_lane[0]              6,062    5,967    0         (221.9, 117.1)  (192.5, 100.7)
g_lane[1]              5,794    5,722    0         (226.8, 84.1)   (127.4, 142.5)
g_lane[2]              5,937    6,172    0         (144.0, 127.0)  (80.3, 111.1)
g_lane[3]              5,553    5,636    0         (203.1, 141.9)  (99.3, 136.9)
g_lane[4]              5,441    5,457    0         (163.8, 141.8)  (197.2, 122.4)
g_lane[5]              5,486    5,459    0         (135.0, 110.7)  (174.8, 138.6)
u_sweeper              8,376    7,060    1         ..              ..
u_estimator            7,608    7,694    1         ..              ..
u_cell_filter          7,134    7,249    1         ..              ..
u_ingress              2,282    2,108    0         ..              ..
u_sample_buffer        2,146    2,499    12        ..              ..
u_egress               1,082    1,105    0         ..              ..
u_lite_regs            2,842    2,969    0         ..              ..
resets                 8        7        0         ..              ..
clock tree, shared     72       63       0         ..              ..
total                  65,823   65,167   15
=====================  =======  =======  ========  ==============  ==============

In run 47 the lanes filled the middle of the band, and lane 1 ran down
into the gap between the sample buffer's sixth pair (macros 5 and 11)
and the column of the finger table and the IIR state. The estimator lay
at the west end of the band over the first pairs, with the ingress
below it on the west pins, and the cell filter at the east end beside
the results memory and the east pins. In run 54 the six lanes lie in
one band over the pairs from x = 41.6 to 239.1 um, lanes 2 and 3 to the
west, 1 and 5 in the middle and 0 and 4 to the east, around the
sweeper's row registers at a mean of (116.3, 108.1) um. The ingress
stands on the west pins over the first pair, the estimator fills the
gap, the cell filter the band over the column, the egress a strip on
the east pins and the AXI4-Lite registers a strip under their pins.

6 Continuous integration
========================

CI takes release 1.4's flow after release 1.3's in the same lane
(``ci-r14``: its patched copy, the flow through detailed routing, the
chain, pin-order, route and clock checks, the equivalence with its RTL
copy and the early sign-off, then ``pin-order-fault``), and adds to the
function lane the design and bench groups of release 1.4's
configuration (``signoff-1_4-function``, bench open on its two listed
runs) and release 1.4's port comparison with its fault. Only ``make
signoff`` runs release 1.4's GDS, views and their read-back, its own
power, scan and SLVT checks, its whole sign-off with the IR, DRC, LVS,
mutant and gate-level checks, and the sign-off power check of the three
loads.

``.ci/run`` on commit 3efa162, in a clean clone with an empty HOME and
an empty build folder, beside run 50's whole sign-off (the machine's load
near 28 on 15 cores), passed 25 of 25 parts in 1,443 s, under 30 minutes
with 6 minutes to spare. The table below gives the parts of each lane.

=======================  =====  ============================  =====
Part                     Time   Part                          Time
=======================  =====  ============================  =====
ci-flow                  448 s  signoff-function              624 s
early                    249 s  signoff-eco1-function         48 s
ci-eco                   352 s  signoff-1_3-function          92 s
ci-r13                   912 s  signoff-1_4-function          40 s
ci-r14                   514 s  port-compare, its fault       52 s, 57 s
pin-order-fault          1 s    port-compare-1_4, its fault   64 s, 64 s
power-gate               333 s  model-test, cases-check       10 s, 4 s
power-gate-fault         327 s  mutant-proof-check            13 s
random-start             315 s  whatif-fault                  1 s
all                      1,443 s
=======================  =====  ============================  =====

A second ``.ci/run``, on commit 1f1fa38 (the last change to the make
file, adding the draw design file's check to ``cases-check``) alone in
a clean clone, passed 25 of 25 parts in 1,023 s (``ci-r13`` 612 s,
``ci-r14`` 401 s). A third, on commit dab433a after release 1.4 took
release 1.2's scan order and repair settings in place of its copies,
passed 25 of 25 alone in 911 s (``ci-r14`` 350 s).

The later releases' lane (``ci-r13``, ``ci-r14``, ``pin-order-fault``)
is the longest at 1,427 s, so a further flow needs a lane of its own or
a smaller one.

CI now gives release 1.4 a lane of its own (``ci-r14``,
``pin-order-fault``, then ``signoff-1_4-function``, which adds the
coverage and mutant groups on the patched bench), and release 1.3's flow
keeps the later releases' lane alone. ``.ci/run`` on commit 63237da, in
a clean clone with an empty HOME and an empty build folder, beside run
55's whole sign-off of release 1.0 (load 17 to 21 on 15 cores), passed 25
of 25 parts in 1,268 s, under 30 minutes with 8.9 minutes to spare. The
table below gives each lane's parts in order.

==================  ============================================  =======
Lane                Parts and times                               Total
==================  ============================================  =======
release 1.0, ECO    ci-flow 331 s, early 241 s, ci-eco 502 s      1,074 s
release 1.3         ci-r13 925 s                                  925 s
release 1.4         ci-r14 572 s, pin-order-fault 2 s,            1,255 s
                    signoff-1_4-function 681 s
function            signoff-function 572 s, model-test 12 s,      1,114 s
                    cases-check 6 s, signoff-eco1-function 67 s,
                    signoff-1_3-function 121 s,
                    mutant-proof-check 18 s, whatif-fault 2 s,
                    port-compare 82 s and its fault 70 s,
                    port-compare-1_4 88 s and its fault 76 s
bench               power-gate 320 s, power-gate-fault 310 s,     1,071 s
                    random-start 441 s
==================  ============================================  =======

The synthesis of release 1.0 and the patched copies took 13 s before
the lanes. ``make bench-lanes`` (721 s, and failing at four lanes as
listed) and its fault are not CI parts, since the bench lane would then
pass 30 minutes beside a sign-off run.

7 RTL freeze
============

Release 1.4's RTL is frozen at commit ea69d4a (release 1.1's RTL with
eco/rtl.patch and release 1.4's patch, ``LANES`` at 6 and the two idle
levers), with the outline of the specification, section 14.4. Its
synthesis gave 57,812 cells (57,797 as sign-off counts them), 11,470 flops and 27,803 um2 with macros. A
later RTL change of release 1.4 needs a reason from a report, a review
or a failing test.

8 Floorplan by data flow
========================

Run 47 left the units where global placement put them, and the sweeper
drew 4.8 mW more than the account. Runs 51 to 53 keep each unit in a
region along the data flow during global placement (specification,
section 14.5), and each was judged on its placement before it was
routed, by the full-load power of each unit, the placed timing at SS and
the congestion report of the placement. The placed power comes from
``make r14-place-power``: the workload test runs in the simulator on the
netlist written from the placed layout, and the power analysis
(flow/release_1_4/power_place.tcl) takes placement parasitics and ideal
clocks, so the clock tree's own power is left out. Run 47's placement,
measured the same way, is the baseline. Each run's commit holds its
scripts, and its stage files are kept in a folder of their own in the
build.

Run 51: regions sized by their cells (commit 2063eee)
-----------------------------------------------------

The ingress and the egress took strips on their pins as wide as their
cells need at a fill of 40%, the lanes, the sweeper and the sample
buffer's logic the band over the pairs, and the estimator and the cell
filter the gap and the band over the column. A first try whose regions
covered the whole band stopped at once, since the cells of no region
had only the macro halos left::

    [ERROR GPL-0301] Utilization 137.299 % exceeds 100% in region top-level.

A strip along the north edge, as deep as those cells need, gave them
room. The regions are dropped after the timing-driven global placement,
since a repair buffer joins no group and would be legalised out of every
region. The sweeper fell from 11.33 to 7.77 mW placed and the overflow
from 1,747 to 502 tracks. Routed, the setup slack was +0.6 ps, and the
repair stage brought it to +6.1 ps. The worst paths were all sample
inputs into the ingress::

    370.0  648.7 v input external delay
     26.5  676.2 v input25973/Y (HB1xp67_ASAP7_75t_L)
    106.0  782.2 v hold33486/Y (HB4xp67_ASAP7_75t_R)
     80.5  862.7 v hold38052/Y (HB3xp67_ASAP7_75t_R)
     35.2  897.9 v hold38443/Y (HB1xp67_ASAP7_75t_R)
     35.1  933.0 v hold38920/Y (HB1xp67_ASAP7_75t_R)
                   9.3   slack (MET)

Every ingress register stood on the west edge (mean x = 8.1 um), where
the tree's branch is latest at FF: 183.5 ps at ``u_ingress.data_q[2]``
against the input ports' reference of 160.0 ps. The hold repair padded
the sample inputs, which took 72 of the 400 worst setup ends, the
routed layout held 1,785 hold cells
against run 47's 1,394, and ``s_axis_tdata[2]`` kept 69.4 ps of hold
slack at FF that cost its setup at SS. The fix gives the ingress the
whole band over the first pair.

Run 52: ingress over the first pair (commit 05e5b6f)
----------------------------------------------------

The ingress registers moved to a mean x of 28.7 um, and no sample input
stayed among the worst paths. Routed, the setup slack was +13.6 ps on
one path only, ``scan_in[0]`` to the head of chain 0,
``u_lite_regs.table_stage[13]``, behind four hold cells (250 ps at SS,
59.9 ps of hold slack at FF). Every other path had +25.3 ps or more. That
register stood at (2.27, 153.90) um, in the north-west corner of the
strip, and 173 of the 708 AXI4-Lite registers stood west of x = 150 um,
far from their pins east of ``clk``. At idle the AXI4-Lite registers
drew 0.54 mW against run 47's 0.30 mW, most of it in their clock
branches. The fix gives the AXI4-Lite registers a region of their own
under their pins, east of ``clk``, and the lanes' band reaches the north
edge west of it.

Run 53: AXI4-Lite registers under their pins (commit 17ea88d)
-------------------------------------------------------------

Run 53 met every target and is the committed floorplan. The table below
gives the placed power of each unit at full load in mW, from ``make
r14-place-power``.

====================  ======  ======  ======  ======
Unit                  Run 47  Run 51  Run 52  Run 53
====================  ======  ======  ======  ======
``g_lane[*]``         29.30   29.59   29.16   29.24
``u_sweeper``         11.33   7.77    7.51    7.60
``u_estimator``       1.60    1.62    1.63    1.63
``u_cell_filter``     0.84    0.83    0.83    0.83
``u_ingress``         0.39    0.35    0.37    0.36
``u_sample_buffer``   0.37    0.41    0.40    0.37
``u_lite_regs``       0.17    0.22    0.27    0.17
``u_egress``          0.08    0.08    0.08    0.08
total                 44.08   40.86   40.25   40.29
====================  ======  ======  ======  ======

The table below gives the placed figures of each run: timing at SS,
the global router's overflow and the entries of the congestion report
(reports/3_place_congestion.rpt), each from the placement stage.

=========================  =========  =========  =========  =========
Figure                     Run 47     Run 51     Run 52     Run 53
=========================  =========  =========  =========  =========
setup WNS, TNS             +22.5, 0   +3.9, 0    +18.5, 0   +17.9, 0
after repair_design        -1,293.9   -427.6     -348.4     -336.9
overflow, tracks           1,747      502        747        495
congestion entries         1,430      427        601        428
die above 100%             2.9%       2.2%       2.8%       2.5%
wire length                1.036 m    1.101 m    1.082 m    1.023 m
cells, buffers             62,946,    62,499,    62,557,    61,458,
                           3,411      3,209      3,211      2,836
SLVT cells                 11.4%      6.0%       9.1%       6.3%
=========================  =========  =========  =========  =========

The placed slack of run 53 is 4.6 ps under run 47's. Both are the end of
the placement's setup repair, which stops once every path meets: run 47
started it from -1,293.9 ps on the sweeper's rows and ended with more
SLVT cells and more slack, run 53 from -336.9 ps. Its worst placed path
is a lane's chip accumulate (``g_lane[0].u_lane.quad_q[0][2][10]``), the
path class that release 1.1 closed on. Both congestion maps keep the
hot line along the top of the memory row, where the read and write data
leave the pin channels. Run 47's worst spot was at the east end of the
pairs, where lane 1 ran down the gap, and run 53's is over the fourth
pair, in the lanes' band.

The table below sets run 53's routed figures beside run 47's. The power
figures are the project's own, from ``make r14-checks`` in run 54.

===================================  ================  ================
Figure                               Run 47            Run 53
===================================  ================  ================
setup, hold                          +24.9, +6.5 ps    +28.3, +9.3 ps
overflow, router markers, unrouted   0, 0, 0           0, 0, 0
full-load cell power                 54.57 mW          49.91 mW
quarter-load cell power, ratio       18.70 mW, 34.3%   17.45 mW, 35.0%
idle cell power, ratio               6.01 mW, 11.0%    5.90 mW, 11.8%
SLVT cells, flops behind gates       16.2%, 98.6%      10.9%, 98.6%
placed standard cells                65,823            65,167
standard-cell area                   10,624 um2        10,510 um2
===================================  ================  ================

The table below gives the routed power of each unit from the project's
power runs, in mW.

====================  ============  ============  ============  ============
Unit                  Full, run 47  Full, run 53  Idle, run 47  Idle, run 53
====================  ============  ============  ============  ============
``g_lane[*]``         33.34         33.38         0.18          0.13
``u_sweeper``         14.79         9.93          0.66          0.47
``u_estimator``       2.33          2.33          0.08          0.08
``u_cell_filter``     1.43          1.49          0.08          0.12
clock tree, shared    0.93          0.82          0.93          0.82
``u_ingress``         0.46          0.43          2.26          2.11
``u_sample_buffer``   0.77          0.81          1.37          1.51
``u_lite_regs``       0.34          0.48          0.30          0.44
``u_egress``          0.17          0.24          0.15          0.21
total                 54.57         49.91         6.01          5.90
====================  ============  ============  ============  ============

The sweeper's 4.86 mW saving is the whole gain, and the sweeper now
draws less than the account's 10.02 mW. Its row registers stand at a
mean of (116.3, 108.1) um, at the middle of the pairs, against
(196.7, 95.2) um in run 47, and the six lanes lie around them over the
pairs. The AXI4-Lite registers and the egress draw a little more in
their long strips, mostly in their clock branches.

Run 54: the committed floorplan from an empty build
---------------------------------------------------

``make r14-layout`` in an empty build folder at commit 17ea88d and 8
threads (309 s), then ``make r14-checks`` at commit 493bc23, whose tidied
scripts redid every stage. Both final DEFs equal run 53's byte for
byte. The first ``make r14-checks`` ran out of disk in the
power runs, which cut the workload dump short, so the power check was
run again on a new dump with ``make BUILD_DIR=build/cpich_meas_1_4
checks``. The table below gives each check's verdict.

======================  ==================================================
Check                   Verdict
======================  ==================================================
check                   pass: outline, memories, keep-outs, taps, scan
                        chains and the pin order of every edge
check-route             pass: 0 markers, 0 unrouted nets, setup +28.3 ps,
                        hold +9.3 ps
check-clocks            pass: skew within ``clk`` 36.8 ps, insertion
                        283.4 ps (``clk``) and 273.0 ps (``lite_clk``),
                        ``lite_clk`` against ``clk`` 7.2 ps
equivalence             pass: equivalent to release 1.4's RTL
checks                  pass: SLVT 10.9%, 11,310 of 11,470 flops (98.6%)
                        behind clock gates, scan shift through all 16
                        chains, and the power ratios below
views-check             pass: 0 misses
memory-paths            setup +70.9 ps from and +42.6 ps to the memories,
                        hold +169.3 ps and +25.1 ps
bench-random-start      fail on resets and capture_irq alone, from the
                        random and the all-ones start; the other ten runs
                        pass from both
xcheck                  pass
======================  ==================================================

The own power check gave::

    workload        49.91      58.57  run test=workload on the netlist of build/cpich_meas_1_4/6_final.def
    quarter         17.45      57.05  run test=quarter on the netlist of build/cpich_meas_1_4/6_final.def
    idle             5.90      56.79  run test=idle on the netlist of build/cpich_meas_1_4/6_final.def
    power_ratios: quarter / workload = 35.0%, at most 40%: PASS
    power_ratios: idle / workload = 11.8%, at most 15%: PASS

``signoff run signoff/cpich_meas_1_4.toml --only slack,electrical --out
build/so14-run54`` on run 54's layout (290 s) passed both groups, with
setup +36.3 ps at SS on ``g_lane[4].u_lane.prev_z_q_q[13]`` and hold
+9.1 ps at FF on a scan link in the egress (run 48: +31.7 ps and
+5.6 ps). Against run 47, the memory paths gained 16.5 ps of setup from
the memories and lost 6.4 ps of setup into them (``u_estimator`` into
the results memory), and every electrical limit holds with no pin
over.

The sign-off power check of the three loads, the runs of ``make
BUILD_DIR=build/cpich_meas_1_4 power-signoff`` one after another at
``-j 3``, gave::

    power_ratios: workload at 48.97 mW, at most 54.00 mW: PASS
    power_ratios: idle at 5.86 mW, at most 6.40 mW: PASS
    power_ratios: quarter / workload = 35.12%, at most 40%: PASS
    power_ratios: idle / workload = 11.97%, at most 15%: PASS

The macros drew 23.14 mW at full load (run 48: 22.66 mW).

9 Bench patch
=============

The locked bench's resets and capture_irq runs failed at six lanes
because they see a write or an ARM behind a cut results read wait only
as an access one ``lite_clk`` cycle longer, which needs a results
stretch of 13 cycles or more (account, section 1). Release 1.4's bench
patch (specification, section 14.9) starts the job that holds the
memory at the ``lite_clk`` phase at which a stretch of 2 x ``LANES``
cycles shows the wait, and adds the steps case to the offsets run and a
one-cycle stall to the cells run for three survivors of the stand-in's
draws. The runs below were made on commit 59ce4c1, each sign-off run
with its own folder and -j 3, beside layout and power runs of another
build on the same machine. ``make bench-lanes`` and its fault ran on
commit db7add6, whose resets and capture_irq runs are those of 59ce4c1
(the later commit adds a second steps job to the offsets run alone).

===================================================  =======  ===========================================
Command                                              Time     Verdict
===================================================  =======  ===========================================
``signoff run ... --only lock,design,bench``         60 s     PARTIAL, lock, design and bench pass,
                                                              bench 16 of 16 items
``signoff run ... --only coverage``                  62 s     1,125 of 1,125 lines, 473 of 473 branches
``signoff run ... --only gatesim``                   1,784 s  24 of 24 items, every run on both
                                                              netlists from three random starts and all
                                                              ones
``signoff run ... --only mutants``, five draws       382 to   every draw at or over both bars (record
                                                     479 s    *Mutant draws of release 1.4*)
``make bench-lanes``                                 721 s    FAIL at 4 lanes, pass at 6, 8 and 10
``make bench-lanes-fault``                           516 s    caught, 6 of 6 runs fail at 4, 6 and 10
                                                              lanes
``make port-compare-1_4``                            65 s     PASS, 12 of 12 EQUAL, 24 of 24 runs pass
``make port-compare-1_4-fault``                      67 s     moved event caught, 12 DIFF
``make cases-check``, ``signoff lock``               4 s      pass, LOCK PASS
===================================================  =======  ===========================================

The sign-off checks printed these lines, the mutants line being draw
s1's::

    PASS  bench        16 of 16 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  gatesim      24 of 24 items passed, 1782 s
    PASS  mutants      2 of 2 items passed, 380 s

The workload, quarter and idle runs were dumped at their ports in the
simulator on release 1.4's RTL with the locked bench and with the patch
(``make port-dumps`` with PORT_COMPARE_RUNS holding the three runs,
BENCH_ROOT a saved copy of build/cpich_meas_1_4/src before the patch and
the patched copy after it), and ``scripts/port_compare.py`` compared the
two sets::

    EQUAL    workload  35 ports, 628427 events equal
    EQUAL    quarter   35 ports, 590926 events equal
    EQUAL    idle      35 ports, 299982 events equal
    port_compare: PASS, 3 runs: 3 EQUAL, 0 LISTED, 0 DIFF, 0 MISSING, 0 FAIL, 6 of 6 bench runs with BENCH PASS

Their FIGURE lines are equal too (7, 7 and 5 lines, compared with
``diff``), and the sign-off bench prints the same figures as run 48
(``bench_latency_cycles=15773``).

At each lane count the resets run reports how many of its 19 cut reads
held a write back. The table below gives them with the two runs'
verdicts from ``make bench-lanes``.

=====  ==================  ===========  ===========
Lanes  Writes that waited  resets       capture_irq
=====  ==================  ===========  ===========
4      0 of 19             fail         fail
6      1 of 19             pass         pass
8      3 of 19             pass         pass
10     5 of 19             pass         pass
=====  ==================  ===========  ===========

At four lanes the stretch is 8 cycles, shorter than the 13 cycles after
which an access behind the cut read reaches the ``clk`` side, so no
access can wait and no stimulus of a legal lite reset makes one wait.
The runs keep their assertion and fail there with "no write after a cut
results read waited for that read". They fail in the same way with the
planted early access, so at four lanes the fault target shows nothing
about the fault, and only the 4 runs at 6 and 10 lanes show it caught.
Both targets ran again on the merged
commit 7aa3ef5, beside run 55: ``make bench-lanes`` in 864 s with the
same verdicts (FAIL at 4 lanes, both runs passing at 6, 8 and 10), and
``make bench-lanes-fault`` in 575 s, "early access caught, 6 of 6 runs
fail". The table below sets the figures of
release 1.4's configuration before and after the patch.

====================  =================================  =================================
Check                 Locked bench (runs 48 and 50)      Bench patch
====================  =================================  =================================
bench                 10 of 12 runs                      12 of 12 runs
coverage              stops; 1,123 of 1,125 lines and    1,125 of 1,125 lines, 473 of 473
                      472 of 473 branches on ten runs    branches
gate-level runs       20 of 24 items                     24 of 24 items
mutants               stops; 28/30 and 17/20 on ten      28/30 and 18/20 (signed-off draw)
                      runs (signed-off draw)
port comparison       10 EQUAL, 2 LISTED                 12 EQUAL
====================  =================================  =================================

10 Sign-off of the data-flow layout
===================================

Run 54's layout was signed off in parts before the whole run, each part
in its own folder. ``signoff run signoff/cpich_meas_1_4.toml --only
ir,drc,lvs -j 3 --out build/so14-ir`` on commit 5b6fb09's rebuild, whose
final DEF equals run 54's, passed all three groups::

    PASS  lvs          7 of 7 items passed, 235 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1848 s

The static drop was 1.36% on VDD and 0.97% on VSS (run 48: 1.31%).
``make BUILD_DIR=build/cpich_meas_1_4 bench-four-state`` on the patched
bench passed all twelve runs in the four-state simulator, and ``make
r14-port-slack`` gave the worst slack at each interface's ports for the
integration notes (section 9.2 there).

The worst paths of the layout at sign-off are given in the table below,
setup at SS and hold at FF in each mode, from run 54's slack group.

=====  =====  ===========  ===============================================================  ========
Mode   Check  Slack        Path                                                             Group
=====  =====  ===========  ===============================================================  ========
func   setup  +36.3 ps     ``g_lane[4].u_lane.y_state_q[1]`` to ``prev_z_q_q[13]``           clk
func   hold   +9.1 ps      ``u_egress.m_axis_tdata[11]`` to ``slot_data[17]/SI``            clk
func   hold   +10.7 ps     ``s_axil_awaddr[9]`` to ``u_lite_regs.request_address[9]``       lite_clk
shift  setup  +2,164.3 ps  ``m_axis_tready`` to ``u_egress.slot_high[0]``                    clk
shift  hold   +9.1 ps      ``u_egress.m_axis_tdata[11]`` to ``slot_data[17]/SI``            clk
=====  =====  ===========  ===============================================================  ========

The worst setup path is a lane's scrambling-code generator: a state bit
of the y sequence through ten levels of XOR and AND-OR logic into the
next code word's register, 624 ps of logic from a register behind two
clock gates. It is single-cycle by architecture. The chip accumulate of
run 48 (+31.7 ps) now keeps +36.8 ps, since the lanes sit in one band
over the pairs. Next step: none for closure; the code generator is the
first path to watch if repairs are cut for power.

The worst hold path is a scan link in the egress, from a result register
to the scan input of its neighbour in the chain, held at FF by one
buffer and 14.9 ps of pessimism removal. The AXI4-Lite inputs follow at
+10.7 ps (run 48: +5.6 ps), and the integration notes state the clock
arrival that they assume. In shift mode every setup path has over 2 ns
at 5 ns, and the worst hold is the same scan link.

Run 55: release of all five configurations
------------------------------------------

``make signoff SIGNOFF_ARGS_1_4=--record`` on commit 98a8cd7, in a clean
clone with an empty build folder at 8 threads, took 16,268 s and ended
with exit 0, CI running beside it for its first half hour. The table
below gives each configuration's verdict.

=================  ================================================  ==========
Configuration      Sign-off verdict                                  Own checks
=================  ================================================  ==========
cpich_meas         SIGNOFF PASS, 31 passed                           pass
cpich_meas_eco1    SIGNOFF PASS, 32 passed                           pass
cpich_meas_1_2     SIGNOFF OPEN, 30 passed, goals open (listed)      pass
cpich_meas_1_3     SIGNOFF PASS, 31 passed                           pass
cpich_meas_1_4     SIGNOFF PASS, 29 passed                           pass
=================  ================================================  ==========

Release 1.4's sign-off printed::

    PASS  slack        36 of 36 items passed, 350 s
    PASS  power        4 of 4 items passed, 944 s
    PASS  mutants      2 of 2 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  gatesim      24 of 24 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1157 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpich_meas_1_4: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of section 10 and of run 54's own checks:
setup +36.3 ps, hold +9.1 ps, cell power 48.97 mW at full load, IR drop
1.36% and 0.97%, mutants 28 of 30 and 18 of 20 (the draw of the record
*Mutant draws of release 1.4*), coverage and bench as in section 9, and
a latency slack of 386 cycles of 16,160. The sign-off power check of
the three loads gave 48.97 mW, 35.12% and 11.97% (idle 5.86 mW against
the 6.4 mW target), and the own power check 49.91 mW, 35.0% and 11.8%.
``scripts/compare_builds.py`` against run 45's build found releases 1.0
to 1.3 equal byte for byte (158 of 158 stage files), and release 1.4's
stage files equal run 54's (42 of 42).

Run 56: release run on run 55's build
-------------------------------------

``signoff run signoff/cpich_meas_1_4.toml --release --out
build/signoff-1_4-release`` on run 55's build (1,439 s) passed every
group but the planted faults, whose project copies could not be made
because the disk was full::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    ERROR faults       0 of 3 items passed, 4 s
            error late_clock_leaf: the project could not be copied: [Errno 28] No space left on device
    SIGNOFF FAIL cpich_meas_1_4 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The cause is the machine's disk, not the design: run 55's build took 57
GB, and the helpers' and earlier builds the rest. Their folders were
removed (33 GB free), and the same command ran again as run 57.

Run 57: release run again
-------------------------

The same command on the same build, with 33 GB free, passed (1,333 s)::

    PASS  faults       3 of 3 items passed, 24 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpich_meas_1_4: 31 passed; not applicable: frozen, antenna, levels

Release 1.4 is commit 98a8cd7.

11 Open and not checked
========================

The following stays open or was not checked.

* The resets and capture_irq runs of the bench patch fail at four
  lanes, where the results stretch of 8 cycles can hold no access behind
  a cut read, so ``make bench-lanes`` fails there. At six lanes the wait
  shows at one ``lite_clk`` phase of the job's start only, so
  capture_irq's two ARM writes behind a cut read both take that phase,
  and an ARM performed between ``lite_clk`` edges is reached only at 8
  and 10 lanes. The other ten runs were not run with the patch at 4 or
  8 lanes. With the locked bench at four lanes, idle, offsets and cells
  overran their watchdogs in a scratch run.
* The answers by reasoning to the mutant survivors (record *Mutant
  draws of release 1.4*, section 4) were not checked with a port monitor
  or a proof in this configuration.
* Section 2 gives run 48's figures of run 47's layout, and section 10
  and the README those of the data-flow layout.
* Run 53's placed setup slack, +17.9 ps, is 4.6 ps under run 47's,
  though its routed slack is 3.4 ps over it (section 8).
* Hold is +9.1 ps at FF at sign-off on run 54's layout, 3 ps over the
  flow's margin, on a scan link.
* The ingress's region over the first pair is 11% full, so most of the
  band's west end holds few cells. The AXI4-Lite registers and the
  egress, in strips along the north and east edges, draw 0.21 mW more at
  full load and 0.20 mW more at idle than in run 47, mostly in their
  clock branches.
* The placed power is priced on placement parasitics with ideal clocks,
  so it ranks placements, and only the routed power counts against the
  limits.
* The memory figures are estimates on the memories' typical-only model.
* The die area joins the locked limits at the freeze, so the sign-off
  command does not yet hold release 1.4 to its outline; the project's
  floorplan check does.
