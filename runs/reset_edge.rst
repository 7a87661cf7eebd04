.. ==========================================================================
.. reset_edge.rst
.. Releases 1.3 and 1.4 with the stream reset edge mended
.. ==========================================================================

=======================================================
Releases 1.3 and 1.4: stream reset edge and clock check
=======================================================

Two faults were mended in releases 1.3 and 1.4. In the RTL,
``s_axis_tready`` and ``m_axis_tvalid`` were cleared only by the
registered core reset, one ``clk`` edge after the entry register, so a
beat and a record could still be transferred at the first edge at which
the core reset is applied. In the flow, the clock check read the route
stage's clock report, although the repair stage can change the tree of
the layout that is signed off. Both change what is laid out or how it is
judged, so both releases were laid out again from their mended RTL and
signed off again. Releases 1.0 to 1.2 keep their frozen databases and
the old reset edge.

Slack is the flow's own unless named, setup at SS and hold at FF, in
ps.

1 RTL mend and its tests
========================

The ``s_axis_tready`` flop of ``u_ingress`` and the ``m_axis_tvalid``
flop of ``u_egress`` are now also cleared at the edge that first samples
``rst_n`` low, from the pin's own sample (commit dd96e73, in each
release's own RTL patch). Both outputs stay driven from registers, and
no path runs from one port to another.

Each release's bench patch checks in every run, from the ports alone,
that no beat or record is transferred at an edge at which the core reset
is applied (after the edge that first samples ``rst_n`` low, up to and
including the one that first samples it high). The xcheck run ends with
two resets while a capture streams in and a job's records leave, both at
full rate and offered through the reset, one at each ``lite_clk`` phase,
and a full job after each release. The test first stood as a thirteenth
run; the sign-off command allows twelve, so it joined the xcheck run
(commit 7917004). ``make reset-traffic-fault`` runs the xcheck run on
each release and on a copy with the mend taken out
(tests/cases/reset_traffic/unmended.patch). The table below gives the
runs on each release.

=======================  ==============================  ==============================
Run                      Release 1.3 (666.6 ps)          Release 1.4 (740.7 ps)
=======================  ==============================  ==============================
xcheck, mended RTL       BENCH PASS, one reset at each   BENCH PASS, one reset at each
                         phase                           phase
xcheck, mend taken out   BENCH FAIL at the first edge    BENCH FAIL at the first edge
                         under the core reset            under the core reset
locked runs, mend taken  not run                         resets fails on the record
out (scratch)                                            taken at that edge
every run, mended RTL    12 of 12 pass, and from random  12 of 12 pass, and from random
                         starts                          starts
=======================  ==============================  ==============================

The failing line of both releases without the mend is::

    BENCH FAIL s_axis beat and m_axis record taken under the core reset, edge 1 after rst_n was first sampled low

2 Port comparisons
==================

Release 1.3's comparison (``make port-compare``) runs release 1.1's
bench on release 1.1's RTL and on release 1.3's, because release 1.3's
bench patch adds processes that move the random stimulus of the
malformed, collide and registers runs. It accepts exactly one
difference: in the ``clk`` cycle that starts at the edge that first
samples ``rst_n`` low, ``s_axis_tready`` and ``m_axis_tvalid`` low in
release 1.3 where release 1.1 has them high, or unknown at the first
edge of a run. Each accepted event is listed. Release 1.4's comparison
gives its six-lane copy of release 1.1 the mend too, since the bench
patch's port check fails release 1.1's resets run, and holds the two to
equal dumps. The results on the final RTL are given in the table below.

===============================  =================================================
Target                           Result
===============================  =================================================
``port-compare``                 PASS, 12 of 12 EQUAL-RESET-EDGE, 168 events
                                 accepted, 121 of them in the resets run
``port-compare-1_4``             PASS, 12 of 12 EQUAL
``port-compare-cases``           14 hand-written dump pairs give the committed
                                 verdicts (8 DIFF outside the allowance)
moved-event faults, both         caught, 12 DIFF
early-fall faults, both          caught, DIFF in resets, registers, capture_irq
                                 and xcheck
===============================  =================================================

The workload, quarter and idle runs of release 1.4's bench patch give
port dumps equal to the locked bench's on release 1.4's RTL (3 of 3
EQUAL), so the power figures' activity is the locked bench's.

3 Clock check on the final layout
=================================

``check-clocks`` now reads reports/6_final_clock.txt in every
configuration, which the repair stage writes and which is the routed
report copied where that stage is skipped, and the late-clock-leaf fault
of each configuration is planted in it (commit fdaeb66). The repair
stage also runs where the routed clock report misses a target (commit
3b0aa29). The table below gives the figures at SS of each configuration
on its final tree, with the fault planted by hand in the report that is
read.

===========  ==========  =========  =============  ================  =================
Release      Skew (clk)  Insertion  lite_clk       lite_clk against  Planted fault
                         (clk)      insertion      clk
===========  ==========  =========  =============  ================  =================
1.0          34.7 ps     321.3 ps   310.7 ps       8.7 ps            FAIL skew 64.7 ps
1.1          34.7 ps     321.3 ps   310.7 ps       8.6 ps            FAIL skew 64.7 ps
1.2          33.1 ps     293.0 ps   285.1 ps       9.0 ps            FAIL skew 63.1 ps
1.3          26.8 ps     301.3 ps   302.1 ps       13.2 ps           see section 6
1.4          36.9 ps     301.3 ps   293.9 ps       14.2 ps           see section 6
===========  ==========  =========  =============  ================  =================

Releases 1.0 to 1.2 were rebuilt from this checkout (run 65: ``make gds
views``, ``make eco1-layout`` and ``make r12-layout`` at 6 threads, then
``check-clocks`` on each); their final trees give the figures that the
README gave from the routed stage, since release 1.2's repair stage
changes data cells alone. Their whole sign-off was not run.

4 Layout runs
=============

Run 58: first layouts of the mended RTL
---------------------------------------

Commit fdaeb66, ``make r13-layout`` at 6 threads and ``make r14-layout``
at 4, side by side. Release 1.3 routed at -12.2 ps on the s_axis input
paths. The repair stage reached +2.9 ps, and sign-off's slack group read
-2.3 ps on 5 endpoints::

    fail setup/func/SS: -0.002264 ns (at least 0), s_axis_tdata[58] to u_ingress.data_q[58]$_DFFE_PP_/D; 5 of 35425 endpoints miss

Each of those paths carried three or four hold cells from the tree
stage and kept 42 to 58 ps of hold slack at FF, and setup repair sizes
hold cells but never takes one out. Sign-off counted the port budget
from a register clock pin 2.7 ps later than the flow and extracted the
input buffer and hold cells 3 ps slower. Release 1.4 routed at +20.1 ps
and +6.6 ps and passed sign-off's slack and clock groups, but the
project's clock check failed on the final tree::

    FAIL  skew within clk 44.8 ps (under 40)

Fifteen estimator flops behind three SLVT clock gates reached their
clock at 256.5 to 260.9 ps, against a latest sink at 301.3 ps.

Run 59: release 1.3's repair takes out surplus hold cells
---------------------------------------------------------

Commit 8025552. Release 1.3's repair stage takes the smallest hold cell
behind the port's own buffer off each input path under the setup margin
that keeps 45 ps of hold slack at FF, and aims at 10 ps. A margin of
10 ps alone, tried first, left one path at +3.4 ps. With the hold cells
out, 28 cells came out, every input port kept its own buffer, and the
final figures were +10.0 ps and +9.4 ps.

Run 60: release 1.4's repair balances the tree
----------------------------------------------

Commit 3b0aa29. Release 1.4's repair stage gives each clock cell that
drives a sink earlier than the latest less 37 ps the next slower
threshold voltage of its size, which keeps footprint and wires. One
round slowed six clock gates (three SLVT to LVT, two LVT to RVT, one
ICGx8DC to LVT)::

    eco: clock balance round 0, skew within clk 44.8 ps
    eco: clock balance round 1, skew within clk 36.9 ps

The final figures were +20.1 ps and +10.1 ps.

The table below gives the final stage summaries against the released
layouts.

============================  ==================  ==================  ==================  ==================
Figure                        Release 1.3 run 45  Release 1.3 run 59  Release 1.4 run 55  Release 1.4 run 60
============================  ==================  ==================  ==================  ==================
routed setup, hold            +18.1, +6.3         -12.2, +7.4         +28.3, +9.3         +20.1, +6.6
final setup, hold             +18.1, +6.3         +10.0, +9.4         +28.3, +9.3         +20.1, +10.1
placed standard cells         91,576              93,073              65,167              65,049
SLVT share                    13.9%               13.4%               10.9%               11.3%
skew within clk               32.7 ps             26.8 ps             36.8 ps             36.9 ps
============================  ==================  ==================  ==================  ==================

Against run 47, release 1.4's layout before the floorplan by data flow
(record *Release 1.4 layout runs*), run 60's setup slack is lower at
each stage: +16.6 ps placed against +22.5 ps, +20.1 ps routed against
+24.9 ps, and +28.5 ps at sign-off (run 62) against run 48's +31.7 ps.
Setup into the results memory is +38.4 ps against +49.0 ps (memory-path
check, estimates). The floorplan stage's log gives the ingress region
over the first pair 311.8 um2 of cells in 2,781.5 um2 (11.2%).

The table below gives the own power of the units in the strips along
the north and east edges in mW, from ``scripts/power_breakdown.py`` on
the instance power tables of run 60's own power runs (``make
r14-checks``), run after them on the same files; run 47's figures are
those of its record. Their clock branches draw 0.49 of run 60's 0.69 mW
at full load and 0.48 of its 0.63 mW at idle. The same tables give the
sweeper 10.02 mW at full load (run 47: 14.79 mW) and the cells 49.66 mW
and 5.88 mW in all, the own check's figures.

====================  ============  ============  ============  ============
Unit                  Full, run 47  Full, run 60  Idle, run 47  Idle, run 60
====================  ============  ============  ============  ============
``u_lite_regs``       0.34          0.46          0.30          0.42
``u_egress``          0.17          0.23          0.15          0.21
both                  0.51          0.69          0.45          0.63
====================  ============  ============  ============  ============

5 Sign-off
==========

Run 61 is ``signoff run signoff/cpich_meas_1_3.toml --record`` on run
59's build at commit 7917004 (about 1,560 s): SIGNOFF PASS, 30 passed, with
antenna, levels, faults and record not applicable (18 figures written to
runs/signoff.csv). The build was then brought to commit 3b0aa29's
stamps, which redid the repair stage, and its final DEF, netlist, SPEF
and GDS equal run 61's byte for byte. Figures: setup +3.4 ps (sign-off's
worst, s_axis_tdata[41] into ``u_ingress.data_q``), hold +8.9 ps, cell
power 83.86 mW, IR drop 1.30% and 1.13%, mutants 29 of 30 and 20 of 20,
coverage 1,130 of 1,130 lines and 478 of 478 branches, gate-level runs
24 of 24.

Run 62 is ``signoff run signoff/cpich_meas_1_4.toml --record`` on run
60's build at commit a3c31d1 (about 1,580 s, started after run 61):
SIGNOFF PASS, 29 passed, with frozen, antenna, levels, faults and record
not applicable. Figures: setup +28.5 ps (``u_lite_reset`` into
``u_lite_regs.command_address``), hold +10.0 ps (a scan link in the
estimator), cell power 48.77 mW, IR drop 1.27% and 0.97%, mutants 28 of
30 and 18 of 20, coverage 1,127 of 1,127 lines and 474 of 474 branches,
gate-level runs 24 of 24. Runs 61 and 62 wrote their rows of
runs/signoff.csv (commit 8d34336). A first start of both whole runs on
the thirteen-run bench failed the design group (``bench/runs: 13 runs
(at most 12)``) and was stopped.

The lines of the two runs' logs for the timing, clock, power and IR
groups and the verdicts are::

    cpich_meas_1_3
    PASS  slack        36 of 36 items passed, 650 s
    PASS  power        4 of 4 items passed, 1230 s
    PASS  clocks       16 of 16 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1458 s
    SIGNOFF PASS cpich_meas_1_3: 30 passed; not applicable: antenna, levels, faults, record
    cpich_meas_1_4
    PASS  slack        36 of 36 items passed, 374 s
    PASS  clocks       16 of 16 items passed, 1047 s
    PASS  power        4 of 4 items passed, 1497 s
    PASS  ir           2 of 2 items passed, 1706 s
    SIGNOFF PASS cpich_meas_1_4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The power at three loads under the sign-off power check (``make
power-signoff``) and the project's own power check (``make r13-checks``,
``make r14-checks``) are given in the table below.

=========  =====================  =====================
Load       Release 1.3, sign-off  Release 1.4, sign-off
           and own (mW)           and own (mW)
=========  =====================  =====================
full       83.86, 85.31           48.77, 49.66
quarter    28.05, 28.44 (33.45%)  17.42, 17.65 (35.73%)
idle       8.41, 8.19 (10.02%)    5.84, 5.88 (11.98%)
=========  =====================  =====================

Every own check of both releases passed on the final builds: floorplan
and pins, route, clocks, equivalence, SLVT share, gated flops, chains
and their shift simulation, power ratios, views read back (within
0.63 ps and 0.68 ps), memory paths, the bench, the bench from random
starts and the four-state xcheck run. Release 1.3's own checks ran on
run 59's build before its repair stage was redone for commit 3b0aa29's
stamps; the redone files equal it byte for byte.

6 Release runs
==============

Runs 63 and 64 are ``signoff run --release -j 3`` of each
configuration on those builds at commit 8ddae8d, side by side (about
5,400 s and 4,400 s). The table below gives their verdicts.

================  ================================================================
Configuration     Release run
================  ================================================================
cpich_meas_1_3    SIGNOFF PASS, 32 passed: faults 3 of 3, record 20 of 20, rebuilt 5
                  of 5, frozen 3 of 3, lock 3 of 3
cpich_meas_1_4    SIGNOFF PASS, 31 passed: faults 3 of 3, record 20 of 20, rebuilt 5
                  of 5, lock 3 of 3
================  ================================================================

Each configuration's late-clock-leaf fault, now planted in
reports/6_final_clock.txt, was caught::

    late_clock_leaf pass the command exited with 2 and printed 'FAIL  skew within clk'

The last lines of the two logs are::

    PASS  faults       3 of 3 items passed, 38 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpich_meas_1_3: 32 passed; not applicable: antenna, levels
    PASS  faults       3 of 3 items passed, 25 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpich_meas_1_4: 31 passed; not applicable: frozen, antenna, levels

7 Continuous integration
========================

``.ci/run`` on commit 8ddae8d in a clean clone with an empty HOME passed
28 of 28 parts in 2,329 s, beside the two release runs that ran the
machine out of memory (section 8) and then beside run 64. Run again on
the same commit in a new clean clone, alone, it passed 28 of 28 parts in
1,059 s; the longest parts were ci-r13 (786 s), ci-r14 (556 s),
signoff-function (529 s) and signoff-1_4-function (492 s). Later commits
change documents and scripts/run_figures.py, which no CI part runs.


8 Open
======

* Release 1.3's setup slack at sign-off is +3.4 ps on its s_axis inputs,
  where run 45's layout had +25.5 ps, and the flow's final report reads
  +10.0 ps. The repair's 10 ps margin covers the 6.6 ps by which
  sign-off reads these paths worse, with 3 ps left. Input paths above
  the setup margin keep their surplus hold cells.
* Release 1.4's skew within ``clk`` is 36.9 ps after one round of the
  clock balance, 3.1 ps under the target; the balance only slows early
  sinks.
* Releases 1.0, 1.1 and 1.2 keep the old reset edge. Their layouts were
  rebuilt and their clock checks and planted clock faults run, but not
  their whole sign-off, and ``make signoff`` over all five
  configurations was not run on the final commit.
* The AXI4-Lite readys still fall one ``lite_clk`` edge after the edge
  that first samples ``rst_n`` low, as the specification gives, so an
  access whose ready rose before can be accepted at that edge, as one
  that the reset overtakes. This was read from the RTL and not
  simulated, and the port check watches the two streams alone.
* The port check's failing case was shown on the RTL only; on both
  netlists it passed every run of the gate-level group.
* ``make reset-traffic-fault`` is not a CI part, and no mutant draw
  beyond the signed-off one was measured on the new bench patches.
* The integration notes' table of port timing by interface (section 9.2)
  was recomputed from run 60's views read back, as the largest setup and
  hold of each interface's probed inputs and the latest and earliest
  clock-to-output of its outputs; the earlier table's own working was
  not at hand to compare with.
* A first start of both release runs beside CI ran the machine out of
  memory (both sign-off processes were killed, and their tool sessions
  were ended by hand), so CI took 2,329 s, past its 30 minutes; the
  release runs were then made one beside the other with ``-j 3``.
