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
covers the first full pass and the RTL freeze. Closure to SIGNOFF PASS,
the views and the release follow.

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
patched copy), which only the resets and capture_irq runs drive.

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

The placement picture (doc/placement_1_4.png) was drawn from run 47's
final DEF and netlist by ``make BUILD_DIR=build/cpich_meas_1_4
placement-picture PLACEMENT_TITLE='cpich_meas release 1.4, run 47'``,
with each lane in a colour of its own, and the routed picture
(doc/layout_1_4.png) by ``make BUILD_DIR=build/cpich_meas_1_4
picture``. The table below gives the placed cells of each unit, its
memories and the mean position of each lane's registers.

=====================  =======  ========  ====================
Unit                   Cells    Memories  Registers at (x, y)
=====================  =======  ========  ====================
g_lane[0]              6,062    0         (221.9, 117.1) um
g_lane[1]              5,794    0         (226.8, 84.1) um
g_lane[2]              5,937    0         (144.0, 127.0) um
g_lane[3]              5,553    0         (203.1, 141.9) um
g_lane[4]              5,441    0         (163.8, 141.8) um
g_lane[5]              5,486    0         (135.0, 110.7) um
u_sweeper              8,376    1         ..
u_estimator            7,608    1         ..
u_cell_filter          7,134    1         ..
u_ingress              2,282    0         ..
u_sample_buffer        2,146    12        ..
u_egress               1,082    0         ..
u_lite_regs            2,842    0         ..
resets                 8        0         ..
clock tree, shared     72       0         ..
total                  65,823   15
=====================  =======  ========  ====================

The lanes fill the middle of the band, lanes 2 and 5 to the west, lane 4
in the middle and lanes 0 and 3 to the east, and lane 1 runs down into
the gap between the sample buffer's sixth pair (macros 5 and 11) and the column of the
finger table and the IIR state. The estimator lies at the west end of
the band over the first pairs, with the ingress below it on the west
pins, and the cell filter at the east end beside the results memory and
the east pins. The sweeper's cells run in strands along the top of the
memory row, on the read path, and through the lanes, which are the row
trees.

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

7 RTL freeze
============

Release 1.4's RTL is frozen at commit ea69d4a (release 1.1's RTL with
eco/rtl.patch and release 1.4's patch, ``LANES`` at 6 and the two idle
levers), with the outline of the specification, section 14.4. Its
synthesis gave 57,812 cells (57,797 as sign-off counts them), 11,470 flops and 27,803 um2 with macros. A
later RTL change of release 1.4 needs a reason from a report, a review
or a failing test.

8 Open and not checked
======================

The following stays open or was not checked.

* The resets and capture_irq runs fail at six lanes on the bench's
  assumption of a results stretch of 13 cycles or more, on the RTL, on
  both netlists and from every start. The bench is locked, so they are
  listed, and with them the mutant and coverage checks, which cannot
  start. The stand-ins on ten runs leave the mark of a window access cut
  by a lite reset (2 lines, 1 branch) uncovered, and no draw runs the two
  runs.
* Mutant survivors s11 7, s12 19 and s12 29 are gaps of the locked
  bench, and seven survivors that change no port rest on reasoning (no
  proof); r14-s12 meets the all-modules bar with no margin.
* Full load is 53.65 mW against the goal of 54.0 mW, 0.35 mW of margin,
  and 4.5 mW over the account, all of it in the sweeper's row and read
  paths. Closure looks at the lanes' placement before any repair.
* Hold is +5.6 ps at FF at sign-off, at the flow's margin.
* The memory figures are estimates on the memories' typical-only model.
* The die area joins the locked limits at the freeze, so the sign-off
  command does not yet hold release 1.4 to its outline; the project's
  floorplan check does.
