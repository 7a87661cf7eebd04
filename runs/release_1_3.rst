.. ==========================================================================
.. release_1_3.rst
.. The runs of release 1.3, a 1.5 GHz speed grade
.. ==========================================================================

=======================
Release 1.3 layout runs
=======================

Release 1.3 implements release 1.1's function at 1.5 GHz on release
1.1's outline and pins, from release 1.2's flow in release 1.3's own
settings and stage copies (specification, section 13). The account of
release 1.1's and release 1.2's layouts under release 1.3's constraints
came first (*Release 1.3 account, timing and price at 1.5 GHz*), and
the power goal of 90.0 mW was set from it before release 1.3's first
routed run.

Slack is the flow's own unless named, setup at SS and hold at FF, in
ps. Cells are placed standard cells by origin from
``scripts/run_figures.py`` (name prefixes of the stage DEFs). Skew,
insertion and ``lite_clk`` against ``clk`` come from the clock report
of the routed, extracted layout. Global-route overflow is counted as
edges short of tracks; the tracks over the adjusted capacity with free
tracks left are given beside it.

1 Runs
======

Run 41: the unchanged RTL at 666.6 ps
-------------------------------------

Cause: the account's what-if timing reads layouts that were synthesized
and repaired for 740.7 ps, so it cannot tell a structural limit from a
path that synthesis and repair at 666.6 ps close. Change: none to the
design. A scratch checkout of commit 4f5f5e4 had release 1.2's
functional constraints replaced by release 1.3's and ran ``make
r12-route`` (release 1.2's flow on release 1.1's patched RTL). It is a
trial and was not kept.

Result: synthesis at the shorter period and placement repair gave
-8.0 ps at placement. The routed layout read -63.0 ps before its repair
stage and -12.5 ps after it, with five failing endpoints, all broadcast
rows to lanes. The worst path is a row bit of the sweeper to a far
lane's ``chip_q``, with 130 ps of wire and repair buffers before five
levels of the lane's offset multiplexers, and a launch clock 39 ps later
than the capture clock::

    303.2  303.2   clock network delay (propagated)
    106.2  409.4 v u_sweeper.row_prev[391]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     46.7  456.0 ^ rebuffer82180/Y (INVx2_ASAP7_75t_SL)
     81.8  537.8 ^ load_slew128268/Y (BUFx3_ASAP7_75t_SL)
    ...
           897.4   data arrival time
    263.9  930.5   clock network delay (propagated)
           -12.5   slack (VIOLATED)

The lane, estimator, cell filter, memory and port classes of the
account closed without an RTL change. Only the rows to lanes are a
structural limit, so release 1.3 takes one change (run 42).

Run 42: a second copy of the broadcast rows
-------------------------------------------

Cause: run 41's five failing endpoints. Change: eco/rtl_1_3.patch keeps
two copies of ``row_cur`` and ``row_prev``, lanes 0 to 4 on the first
and 5 to 9 on the second, loaded in the same cycle (specification,
section 13.3). ``make port-compare`` gave equal port dumps on all twelve
runs. The flow is release 1.2's, copied into flow/release_1_3/ with the
constraints changed. The placer put the two groups of lanes west and
east of the lane area, each copy of ``row_prev`` beside its group, and
both copies of ``row_cur`` mid-core on the memories' read path
(section 5).

Result: placed timing -9.7 ps, within the 33 ps of the trial's bar, and
routed +18.6 ps with hold +5.8 ps, so the repair stage did not run.
Every clock figure is met, with ``lite_clk`` against ``clk`` at 18.1 ps
of 20. The layout was built a second time after a change to the tool
command file, which every stage sums, and gave the same slack, cell and
clock figures (the first build's files were overwritten, so they were
not compared byte for byte).

=========================  ============  ============  ============
Figure                     Release 1.2   Run 41        Run 42
                           (run 36,      (trial)
                           740.7 ps)
=========================  ============  ============  ============
flops                      14,742        14,742        15,766
synthesis cells            ..            72,428        75,432
placement repair           5,199         6,545         5,076
clock tree                 ..            1,391         937
setup repair               9,906         11,552        8,781
hold repair                1,912         2,506         1,343
ECO stage                  ..            97            0
placed cells               91,588        94,519        91,569
SLVT cells                 7,372         16,557        12,719
placed setup               ..            -8.0          -9.7
routed setup, hold         +4.4, +11.0   -12.5, +9.2   +18.6, +5.8
skew, insertion            33.1, 293.0   42.8, 322.7   33.3, 276.8
``lite_clk`` against       9.0           6.4           18.1
``clk``
overflow (tracks over      0 (2,060)     0 (2,595)     0 (750)
adjusted capacity)
router markers             0             0             0
=========================  ============  ============  ============

Run 43: sign-off of run 42
--------------------------

``signoff run signoff/cpich_meas_1_3.toml`` on run 42's build gave
SIGNOFF FAIL with 29 checks passed: setup +25.8 ps and hold +6.2 ps in
every mode, full-load cell power 83.13 mW against the goal of 90.0 mW,
and every check of function, layout, power and IR passed. Two failed.
The record check had no row of ``cpich_meas_1_3`` in runs/signoff.csv
yet, and the electrical check found nine delay cells of the hold repair
over the slew limit at SS and one over its load limit::

    fail slew/func/SS: 9 pins over; worst hold77748/Y 0.4478 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst hold77748/Y 23.77 fF (at most 23.04)

Each drives one write data bit of the ingress to two sample-buffer
memories. The flow's own electrical report of run 42 lists the same
nine, but the route stage's pass rule reads slack alone, so the routed
repair stage did not run and nothing repaired them.

Run 44: design repair after the hold cells
------------------------------------------

Cause: run 43's electrical misses, from hold cells put in after the
route stage's design repair. Change: release 1.3's route stage repairs
the design once more after its hold repair, on global routes, before the
last setup repair (flow/release_1_3/route.tcl). Result: the flow's
electrical report is empty, setup +18.1 ps and hold +6.3 ps, 91,576
cells (5,083 of placement repair, 8,781 of setup repair, 1,343 of hold
repair), 12,718 SLVT cells, skew 32.7 ps, insertion 276.1 ps,
``lite_clk`` against ``clk`` 18.2 ps, no overflow (736 tracks over the
adjusted capacity with free tracks left), no router marker.
``signoff run signoff/cpich_meas_1_3.toml --only slack,electrical``
passed both groups, with setup +25.5 ps and hold +6.1 ps.

Run 45: the whole sign-off from a clean checkout
------------------------------------------------

``make signoff SIGNOFF_ARGS_1_3=--record`` on commit 38b7b73, in a
clean checkout with an empty build folder, built all four
configurations, ran every own check of each and each whole sign-off, in
10,635 s (exit 0). Releases 1.0, 1.1 and 1.2 were made without
``--record``. The table below gives the verdicts.

==============  =======================================  ========================================
Release         Sign-off                                 Stage files against run 38
==============  =======================================  ========================================
1.0             SIGNOFF PASS, 31 passed                  equal
1.1 (ECO)       SIGNOFF PASS, 32 passed                  equal
1.2             SIGNOFF OPEN, 30 passed, goals open on   equal
                the listed power goal alone
1.3             SIGNOFF PASS, 30 passed, record written  equal to run 44's, 42 of 42
==============  =======================================  ========================================

``scripts/compare_builds.py`` found run 38's stage files of releases
1.0, 1.1 and 1.2 in run 45's build byte for byte, GDS and views
included (116 of 116), and run 44's of release 1.3 (42 of 42). Every
own check of the four passed, with release 1.2's power bound open as
listed and release 1.3's port comparison equal on all twelve runs.
runs/signoff.csv gained release 1.3's row alone.

Run 46: release run of release 1.3
----------------------------------

``signoff run signoff/cpich_meas_1_3.toml --release --out
build/signoff-1_3-release`` on run 45's build, with release 1.3's row
committed (59fe804), gave SIGNOFF PASS with 32 checks passed in 1,331 s:
its three planted faults caught (3 of 3: the chain cut on the stitched
stage, the late clock leaf and the SLVT share over 35%), its figures
equal to the recorded ones (record 20 of 20), and every release bar
met::

    PASS  faults       3 of 3 items passed, 28 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cpich_meas_1_3: 32 passed; not applicable: antenna, levels

2 Figures
=========

The table below gives release 1.3's figures from run 45, the sign-off
command's unless named, with the project's own figures beside them.

======================================  =========================  ==========================
Figure                                  Release 1.3 (run 45)       Own figure
======================================  =========================  ==========================
setup slack, every mode, SS             +25.5 ps                   +18.1 ps
hold slack, every mode, FF              +6.1 ps                    +6.3 ps
setup at memory pins, in and out        ..                         +22.8 ps, +66.1 ps
hold at memory pins, in and out         ..                         +22.1 ps, +162.8 ps
full-load cell power                    83.11 mW (goal 90.0)       84.43 mW
quarter-load cell power, ratio          27.81 mW, 33.46%           28.16 mW, 33.3%
idle cell power, ratio                  8.30 mW, 9.98%             8.09 mW, 9.6%
macro power at full load                25.30 mW                   ..
leakage                                 0.21 mW                    ..
static IR drop, VDD and VSS             1.30%, 1.18%               ..
placed standard cells                   91,576                     91,576
synthesis cells, flops                  82,352, 15,766             ..
SLVT cells                              ..                         12,718, 13.9%
flops behind clock gates                ..                         15,642, 99.2%
skew, insertion of clk (SS)             ..                         32.7 ps, 276.1 ps
insertion of lite_clk, against clk      ..                         283.6 ps, 18.2 ps
scan chains                             ..                         16: 1,044 or 1,045 on clk,
                                                                   93 on lite_clk
latency, slack against the bound        9,801 cycles, 375          ..
coverage, lines and branches            100%, 100%                 ..
mutants, all and control                29 of 30, 20 of 20         ..
DRC markers, LVS                        0, pass                    ..
views read back                         ..                         pass, within 0.62 ps
======================================  =========================  ==========================

The memory figures come from ``make memory-paths`` and ``make
memory-pins``, which agree on release 1.3's layout, on the flow's
extraction; both are estimates, because the memories have a typical
view only. The only exceptions of either mode are the two case
analyses of ``scan_en`` that define the modes, each with its comment;
neither SDC holds a false or multicycle path.

3 Mutant draws
==============

The signed-off draw and draws 2, 9 and 10 of release 1.3 are in the
record *Mutant draws of release 1.3*. All four are at or over both bars,
and every survivor is one of release 1.1's, answered in the documents
that the record names.

4 Worst paths at sign-off
=========================

The paths below come from run 45, the whole sign-off of release 1.3,
whose timing reports lie in build/signoff-1_3-full/timing of run 45's
build, one folder for each mode and corner. The layout is run 44's,
which run 45 rebuilt byte for byte in build/cpich_meas_1_3, and the
sign-off extracts it again with its own rules instead of reading the
flow's SPEF. The sign-off times two modes, ``func`` with ``clk`` at
666.6 ps, ``lite_clk`` at 1,333.2 ps and ``scan_en`` held at 0, and
``shift`` at 5 ns on both clocks with ``scan_en`` at 1, each at SS, TT
and FF. Setup is read at SS and hold at FF, and the TT folders are not
used here. Register names are given without the suffix that synthesis
adds (``$_DFF_P_``, ``$_DFFE_PP_``, ``$_SDFF_PP0_``).

Each report gives the five worst paths of each capturing clock in ns,
and the text below gives them in ps. The reports have no group of their
own for paths between the clocks, which fall into the group of the
capturing clock, and a group whose worst path is not among the five has
no report section. Those figures come from the slack table beside each
report (sta.tsv), which keeps the worst path of every endpoint with its
startpoint and no detail, so their causes can only be read from the two
ends. Where the worst path at an endpoint belongs to another group, the
table hides the group's own path there, and only a lower bound can be
given for it. Four figures of the table below carry such a bound, given
in the text. Since ``lite_clk`` is twice ``clk`` with rising edges
aligned, every crossing in ``func`` is timed over one ``clk`` period,
with 37 ps of setup and 23 ps of hold uncertainty between the clocks.
The 2,004 clock-gate enables are left out of the groups, because the
table names no clock for a gate. None of them has less than +89.8 ps of
setup at SS or +40.8 ps of hold at FF.

The table below lists the worst path of each mode, check and clock
group. The column "From" tells whether the path is in a report or only
in the slack table. No path of the table touches a memory, so none of
them is an estimate.

=====  =====  ========  =========  ======  ====================================  ======================================
Mode   Check  Group     Slack, ps  From    Startpoint, endpoint                  Cause
=====  =====  ========  =========  ======  ====================================  ======================================
func   setup  clk       +25.5      report  g_lane[3].u_lane.chip_q[10][1],       logic depth, fourteen cells of the
                                           g_lane[3].u_lane.quad_q[1][2][8]      lane's adders, and clock skew
func   setup  lite_clk  +425.6     table   ``scan_in[15]``,                      port at half the ``lite_clk`` period
                                           u_lite_regs.request_address[4] (SI)
func   setup  clk to    +209.8     report  u_core_reset.reset,                   reset crossing over one ``clk``
              lite_clk                     u_lite_regs.s_axil_rresp[1]           period, through its slew buffers
func   setup  lite_clk  +82.3      table   u_lite_reset.reset,                   reset crossing over one ``clk``
              to clk                       u_lite_regs.command_address[7]        period
func   hold   clk       +6.1       report  ``m_axis_tready``,                    port at its 0 ps hold budget, clock
                                           u_egress.job_end                      skew, one hold cell
func   hold   lite_clk  +6.8       report  ``s_axil_wdata[24]``,                 port at its 0 ps hold budget, clock
                                           u_lite_regs.request_data[24]          skew, two hold cells
func   hold   clk to    +19.3      table   u_lite_regs.interrupt_level,          crossing at the common edge, 23 ps
              lite_clk                     u_lite_regs.irq                       of uncertainty
func   hold   lite_clk  +31.0      table   u_lite_regs.request_data[30],         crossing at the common edge, 23 ps
              to clk                       u_lite_regs.window_upper[30]          of uncertainty
shift  setup  clk       +2,222.3   report  ``m_axis_tready``,                    port at half the shift period
                                           u_egress.slot_high[0]
shift  setup  lite_clk  +2,202.2   report  u_lite_regs.s_axil_awready,           port at half the shift period
                                           ``s_axil_awready``
shift  setup  clk to    +4,551.5   table   u_core_reset.reset,                   reset crossing over the whole period
              lite_clk                     u_lite_regs.s_axil_bresp[0]
shift  setup  lite_clk  +4,415.7   table   u_lite_reset.reset,                   reset crossing over the whole period
              to clk                       u_lite_regs.command_address[7]
shift  hold   clk       +6.1       report  as in ``func``                        as in ``func``
shift  hold   lite_clk  +6.8       report  as in ``func``                        as in ``func``
shift  hold   clk to    +19.3      table   as in ``func``                        as in ``func``
              lite_clk
shift  hold   lite_clk  +31.0      table   as in ``func``                        as in ``func``
              to clk
=====  =====  ========  =========  ======  ====================================  ======================================

Against run 43, the sign-off of run 42's layout, the worst setup slack
moved from +25.8 to +25.5 ps on the same path and the worst hold slack
from +6.2 to +6.1 ps on the same port path.

4.1 Setup in functional mode
----------------------------

The worst setup paths at SS lie inside the lanes, from the chip
registers to the quadrant sums. Nine of the ten worst endpoints are of
this kind, in lanes 0, 1, 2, 3, 5 and 9, so in both groups of lanes. The
worst reads as follows in func/SS/setup.rpt::

    Startpoint: g_lane[3].u_lane.chip_q[10][1]$_DFFE_PP_
    Endpoint: g_lane[3].u_lane.quad_q[1][2][8]$_DFFE_PP_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0250    0.0006    0.2666 ^ g_lane[3].u_lane.chip_q[10][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         3    3.2518    0.0596    0.1078    0.3744 v g_lane[3].u_lane.chip_q[10][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    ...
         1    1.5293    0.0648    0.0362    0.4931 ^ _127729_/CON (FAx1_ASAP7_75t_L)
    ...
         2    1.6345    0.0183    0.0385    0.6875 v _138717_/Y (MAJx2_ASAP7_75t_L)
    ...
                        0.0245    0.0003    0.8367 ^ g_lane[3].u_lane.quad_q[1][2][8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    ...
                        0.0196    0.0001    0.8937 ^ g_lane[3].u_lane.quad_q[1][2][8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0220    0.8717   clock uncertainty
                                  0.0271    0.8988   clock reconvergence pessimism
                                 -0.0366    0.8622   library setup time
    ...
                                            0.0255   slack (MET)

The cause is logic depth. After 107.8 ps of clock to output, the bit
passes fourteen cells in 462.3 ps, three full adders, two majority
gates, three XOR gates, an XNOR and an AO331 among them. No net on the
path carries more than 3.3 fF, and the two registers stand about 25 um
apart, at (87.9, 154.4) um and (101.5, 166.3) um, so wire plays no part.
The clock costs 12.4 ps. Both registers hang below lane 3's clock gate.
The launching one is clocked at 266.6 ps through ``clockgate$_1698``
and the capturing one at 227.1 ps through ``clockgate$_1669``, and
pessimism removal returns 27.1 ps of the 39.5 ps. The second and third
paths (+26.5 and +26.6 ps, both in lane 1) have the same form. Outside
the lanes the worst are a squarer of the estimator
(``u_estimator.u_coherent_square_i.pair[8]`` to ``product[31]``,
+27.4 ps), a write into the sample buffer (+29.2 ps, an estimate given
in section 4.4) and ``u_cell_filter.divisor[14]`` to
``u_cell_filter.remainder[32]`` (+29.4 ps).

Run 44's own routed timing gave +18.1 ps on a path of the same class
(``g_lane[0].u_lane.chip_q[0][5]`` to
``g_lane[0].u_lane.quad_q[0][0][10]``), which reads +28.5 ps in the
sign-off's table, and +19.7 ps on the path above. On the ten worst
endpoints of the flow's routed report the sign-off gives 5.2 to 11.0 ps
more slack, on the two memory paths of section 4.4 it gives 3.4 and
6.4 ps more, and on the reset crossing into ``lite_clk`` 6.2 to 6.8 ps
less. The difference was not traced.

The row broadcasts, release 1.2's worst paths and the reason for release
1.3's change, are not among the five in the report. The table gives
their worst at +44.8 ps for copy 0 (``u_sweeper.row_cur[49]`` to
``g_lane[3].u_lane.chip_q[11][0]``, about 75 um apart) and +40.9 ps for
copy 1 (``u_sweeper.row_cur[734]`` to ``g_lane[9].u_lane.chip_q[8][8]``,
about 32 um apart). Run 43 read +46.2 and +48.2 ps, the second on the
same pair of registers, release 1.2 had +11.7 ps at 740.7 ps, and run
41's trial layout with one copy read -12.5 ps at 666.6 ps in the flow's
timing. Neither row path is in a report, so the 7.3 ps lost on copy 1
since run 43 was not traced. In the table every row path into a lane's D
pin stays within its own copy (copy 0 to lanes 0 to 4, copy 1 to lanes 5
to 9), and the 17 paths from a copy to lanes of the other group are scan
links, all above +331 ps. The two copies of ``row_prev`` stand apart
with their lanes (median x 78 um and 198 um), while both copies of
``row_cur`` stand between the two groups of lanes (median x 133 um and
134 um), where the sample buffer's reads load them. The worst row path of each
lane lies between +44.8 and +55.1 ps for copy 0 and between +40.9 and
+56.2 ps for copy 1, and copy 1's worst goes to its nearest lane, so a
lane's distance from ``row_cur`` decides little.

The crossing from ``clk`` into ``lite_clk`` (+209.8 ps) is the core
reset reaching the AXI4-Lite response registers over one ``clk`` period.
After 83.0 ps of clock to output it passes two slew buffers and an
inverter of the reset's fan-out (13, 7 and 3 loads) and four gates,
359.1 ps from the clock pin in all, and the capturing clock comes
through the five delay buffers at the root of ``lite_clk`` (154.2 ps)
at 242.1 ps against the launch's 264.5 ps. The crossing the other way
(+82.3 ps) is the AXI4-Lite reset reaching the command registers on the
``clk`` side of ``u_lite_regs``. It is in no report, so only its ends
are known. The five paths of the ``lite_clk`` group in the report are
all crossings, and the worst path within ``lite_clk`` in the table is a
scan port at half the ``lite_clk`` period (+425.6 ps). At the 43
endpoints of the crossing from ``clk`` the table shows the crossing
instead, so a path within ``lite_clk`` there is not shown, and it has at
least +209.8 ps.

No change is needed for release. If margin is wanted at this period, it
lies in the lanes' adder cones rather than in the layout, since useful
skew could return at most the 12.4 ps above. A tighter synthesis target
on the chip-to-quadrant cone of the lane is the cheaper first step. The
row copies keep at least +40.9 ps, and the crossings need nothing. A
report of each clock pair and of the two row copies in the project's
what-if timing session would give the causes of the paths that the
sign-off reports leave out. It was not run.

4.2 Hold at FF
--------------

The worst hold path of ``clk`` is a port path into the result output,
read from func/FF/hold.rpt::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_egress.job_end$_SDFF_PP0_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0107    0.0005    0.1422 ^ u_lite_regs.window_closing$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1422 v input external delay
         1    0.7957    0.0068    0.0007    0.1430 v m_axis_tready (in)
         3    7.2898    0.0147    0.0119    0.1549 v input50799/Y (BUFx3_ASAP7_75t_SL)
         1    0.3059    0.0045    0.0163    0.1712 v _118688_/Y (AND4x1_ASAP7_75t_R)
         1    0.5772    0.0075    0.0122    0.1834 v hold66176/Y (HB1xp67_ASAP7_75t_R)
                        0.0075    0.0000    0.1834 v u_egress.job_end$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    ...
                        0.0122    0.0012    0.1667 ^ u_egress.job_end$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1747   clock uncertainty
                                  0.0000    0.1747   clock reconvergence pessimism
                                  0.0027    0.1774   library hold time
    ...
                                            0.0061   slack (MET)

The port's hold budget of 0 ps counts from the reference register,
``u_lite_regs.window_closing``, whose clock pin the constraints pick at
FF as the nearest to the mean arrival of ``clk`` (142.2 ps early). The
capturing register is clocked at 166.7 ps on another branch of the tree,
so 24.5 ps of skew must be covered by the input buffer, one AND4 and one
HB1xp67 (41.2 ps in all). The slack lies at the 6 ps margin of the hold
repairs. The second path (+7.0 ps, ``scan_in[5]`` to
``g_lane[2].u_lane.y_state_q[1]`` at SI) is of the same kind, with an
HB1xp67 on each side of the input buffer (48.0 ps) against 27.8 ps of
skew. It was run 44's worst at +6.3 ps in the flow's own timing. The
worst path between two registers (+8.1 ps) is a scan link in the result
output, ``u_egress.m_axis_tdata[42]`` to ``u_egress.m_axis_tdata[52]``
at SI. The two SLVT registers stand 2 um apart, joined by wire alone,
below one leaf and two fine clock gates, and the capturing one is
22.2 ps later, of which pessimism removal returns 19.2 ps.

The worst hold path of ``lite_clk`` (+6.8 ps) runs from
``s_axil_wdata[24]`` through an HB1xp67 as its input buffer and an
HB2xp67 (34.5 ps in all) to ``u_lite_regs.request_data[24]``. The budget
counts from ``u_lite_regs.request_data[29]`` at 137.3 ps, and the
capturing register is clocked at 157.2 ps, so the two hold cells cover
19.9 ps of skew within ``lite_clk``.

The crossings are in no report and hold more. From ``lite_clk`` to
``clk`` the worst is +31.0 ps (``u_lite_regs.request_data[30]`` to
``u_lite_regs.window_upper[30]``). From ``clk`` to ``lite_clk`` the
table shows +19.3 ps (``u_lite_regs.interrupt_level`` to
``u_lite_regs.irq``), but at 10 of the 43 endpoints of this crossing it
shows a path within ``lite_clk`` instead, so the crossing there is only
known to have at least +7.0 ps (at ``u_lite_regs.s_axil_rvalid``).

The hold reports of ``shift`` are those of ``func`` byte for byte at SS,
TT and FF. The slack tables at FF differ at 49 endpoints of the lanes
and the sweeper, 41 of them scan inputs, by up to 2.2 ps, none of them
below +21.5 ps. Nothing needs to change in the block. The two port paths
meet the block's own budget of 0 ps, and whatever hold the modem's side
needs must be checked at the top against the block's Liberty views.

4.3 Shift mode
--------------

In ``shift`` the worst setup slack is +2,202.2 ps of the 5 ns period, on
an output port that the shift constraints time at half the period, read
from shift/SS/setup.rpt::

    Startpoint: u_lite_regs.s_axil_awready$_SDFF_PP0_
    Endpoint: s_axil_awready (output port clocked by lite_clk)
                        0.0128    0.0000    0.2753 ^ u_lite_regs.s_axil_awready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         4    3.5913    0.0631    0.1057    0.3810 v u_lite_regs.s_axil_awready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        37   19.8012    0.1082    0.0717    0.4527 ^ _097488_/Y (INVx3_ASAP7_75t_R)
         1    5.1696    0.1213    0.1020    0.5546 ^ output51021/Y (HB1xp67_ASAP7_75t_R)
                        0.1213    0.0007    0.5554 ^ s_axil_awready (out)
    ...
                                 -2.5000    2.7576   output external delay
    ...
                                            2.2022   slack (MET)

The path takes 280.1 ps from the clock pin to the port. The register
drives an inverter with 37 loads (19.8 fF, 108.2 ps of slew), and the
port is driven by an HB1xp67 as its output buffer (102.0 ps). The worst
of ``clk`` (+2,222.3 ps) runs from ``m_axis_tready`` to
``u_egress.slot_high[0]`` in 184.7 ps, with an OA22 fanning out to
fifteen loads. The worst scan port path, ``scan_in[6]`` to
``g_lane[2].u_lane.y_state_q[16]`` at SI (+2,254.7 ps), is of the same
kind, and so is the worst path to a scan output, from
``u_lite_regs.s_axil_rdata[31]`` to ``scan_out[15]`` (+2,268.1 ps). No
scan link between registers has less than +4,555.1 ps. The crossings,
timed over the whole period, have +4,415.7 ps from ``lite_clk`` to
``clk``. From ``clk`` to ``lite_clk`` the table shows +4,551.5 ps, but
at 40 of the 43 endpoints it shows a path within ``lite_clk`` instead,
so the crossing there is only known to have at least +2,275.5 ps. Hold
is that of ``func`` (section 4.2). Nothing in shift mode needs work.

4.4 Memory pins and scan inputs
-------------------------------

The memories have a typical view only, which the constraints derate by
10% at every corner, so every figure in this section that touches a
memory is an estimate, as the sign-off's slack check notes ("paths that
touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates").
The reports have no section for the memories, and none of their paths
touches a memory in either mode. The table below gives the memory and
scan input figures of ``func`` from the sign-off's slack tables. A path
out of a memory is shown only where it is the worst at its endpoint, so
that row may miss a memory read behind a worse path at the same
register.

===================  ==========================================  ==========================================
Endpoint kind        Setup at SS                                 Hold at FF
===================  ==========================================  ==========================================
into a memory        +29.2 ps, u_ingress.buffer_macro1[0] to     +20.1 ps, u_lite_regs.window_upper[16] to
                     u_sample_buffer.g_macro[9], ``wd_in[89]``   u_sweeper.u_finger_table, ``wd_in[48]``
out of a memory      +69.5 ps, u_sample_buffer.g_macro[10],      +177.2 ps, u_cell_filter.u_iir_state,
                     ``rd_out[26]``, to u_sweeper.row_cur[282]   ``rd_out[27]``, to u_cell_filter.state[27]
scan input (SI)      +88.0 ps, ``scan_in[6]`` to                 +7.0 ps, ``scan_in[5]`` to
                     g_lane[2].u_lane.y_state_q[16]              g_lane[2].u_lane.y_state_q[1]
===================  ==========================================  ==========================================

The project's memory-pin method gives these figures on run 44's layout
with the flow's extraction and the layout tool's timer, and covers every
path at the memory pins. ``make memory-paths`` wrote them in run 45's
build to build/cpich_meas_1_3/checks/memory_paths.txt::

    mode   cor check paths     slack_ps  worst path
    func   ss  setup from_mem      66.1  u_sample_buffer.g_macro[10].u_sram.u_macro/rd_out[26] -> u_sweeper.row_cur[282]$_DFF_P_/D
    func   ss  setup to_mem        22.8  u_ingress.buffer_macro1[0]$_DFFE_PP_/QN -> u_sample_buffer.g_macro[9].u_sram.u_macro/wd_in[89]
    func   ff  hold  from_mem     162.8  u_estimator.u_results.u_macro/rd_out[123] -> u_estimator.u_results.u_macro/wd_in[123]
    func   ff  hold  to_mem        22.1  u_estimator.previous_antenna$_DFFE_PP_/QN -> u_estimator.u_results.u_macro/wd_in[43]

``make memory-pins`` on run 44's build gives the same four figures over
1,941 paths into the memories and 2,020 out of them. Its setup paths are
those of the sign-off's table, with 6.4 and 3.4 ps less slack. Into the
memories the method's worst hold path ends at ``u_results``, where the
sign-off reads +23.7 ps, while the sign-off's own worst, at
``u_finger_table``, is 2.0 ps below the method's worst. The method's
worst hold path out of a memory (+162.8 ps) is a memory's read data
reaching its own write data. The sign-off's table hides it behind a
register path at the same pin (+52.8 ps). In ``shift`` the method gives
+4,356.2 ps into and +4,399.5 ps out of the memories and the hold of
``func``, against +4,362.6 and +4,402.9 ps in the sign-off's table.

The worst path into a memory still carries a hold cell on its last leg,
as the method's path report (build/cpich_meas_1_3/checks/memory_pins of
run 44's build) shows in ps::

    Startpoint: u_ingress.buffer_macro1[0]$_DFFE_PP_
    Endpoint: u_sample_buffer.g_macro[9].u_sram.u_macro
    ...
      28.5   93.0   45.4  535.9 ^ _120045_/Y (INVx4_ASAP7_75t_L)
      24.5   60.7   56.5  592.4 ^ rebuffer57109/Y (BUFx5_ASAP7_75t_SL)
       0.6   21.1   47.6  640.0 ^ _134101_/Y (AO32x1_ASAP7_75t_R)
      16.3  106.5   60.8  700.8 ^ load_slew54882/Y (BUFx2_ASAP7_75t_L)
       8.3  156.4  106.1  806.8 ^ hold77332/Y (HB1xp67_ASAP7_75t_L)
            117.4    3.6  810.4 ^ u_sample_buffer.g_macro[9].u_sram.u_macro/wd_in[89] (fakeram_256x128)
    ...
                   -55.0  833.3   library setup time
    ...
                           22.8   slack (MET)

Write data bit 89 feeds ``g_macro[3]`` directly and ``g_macro[9]``
through an HB1xp67 that the hold repair added, which takes 106.1 ps. The
memory's derated setup time is 55.0 ps. This path sets the margin at the
memory pins, and a hold cell of larger drive there would return part of
the 106.1 ps if margin is wanted. Nothing needs to change for release.

In run 43 the same kind of hold cell broke the electrical limits. Nine
HB1xp67 cells, each driving one write data bit to two memories of the
sample buffer, were over the slew limit at SS, and the worst of them was
over the load limit. Run 44's second design repair, after the hold
repair on global routes, put a BUFx2 or BUFx3 behind six of the nine
(and behind ``hold77231``) and changed the other three to BUFx2. The
flow's routed electrical report of run 44 is empty, and the electrical
check of run 45 passes in every mode and corner. The table below gives
the electrical check of both sign-offs from their report.json.

=========================  ==========================================  ==========================================
Check                      Run 43 (run 42's layout)                    Run 45 (run 44's layout)
=========================  ==========================================  ==========================================
slew at SS, both modes     fail, 9 pins over 320 ps, worst             pass, 0 pins over, worst
                           ``hold77748/Y`` at 447.8 ps                 ``hold77056/Y`` at 239.6 ps
slew at TT and FF          pass, worst ``hold77748/Y`` at 293.0 and    pass, worst ``_144788_/B1`` at 193.7 and
                           210.1 ps                                    183.5 ps
load, every corner         fail, 1 pin over 23.04 fF,                  pass, 0 pins over, worst ``_134209_/Y``
                           ``hold77748/Y`` at 23.77 fF                 at 13.49 to 13.74 fF
=========================  ==========================================  ==========================================

The worst slew at SS is now ``hold77056``, an HB1xp67 on write data
bit 50 of ``g_macro[2]`` alone, whose bit reaches ``g_macro[8]``
through a hold cell of its own.

The scan inputs meet setup in ``func`` by +88.0 ps at half the ``clk``
period, and their hold is the port case of section 4.2.

5 Placement by unit
===================

The README's placement picture was drawn from run 44's final DEF and
netlist of release 1.3 by ``make BUILD_DIR=build/cpich_meas_1_3
placement-picture`` with ``PLACEMENT_TITLE='cpich_meas release 1.3, run
44'``; run 45's layout is the same byte for byte. Release 1.3's build
draws each lane in a colour of its own (``PLACEMENT_EACH=g_lane``). A
cell takes its unit as the power breakdown assigns it: a flat name from
synthesis takes the unit of the nearest named register or macro that it
drives, and a clock buffer the one unit below it. The table below gives
the placed standard cells of each unit, its memories, and the mean
position of each lane's and each row copy's registers from the DEF.

=====================  =======  ========  ====================
Unit                   Cells    Memories  Registers at (x, y)
=====================  =======  ========  ====================
g_lane[0]              6,000    0         (55.7, 136.8) um
g_lane[1]              5,582    0         (70.4, 153.5) um
g_lane[2]              5,708    0         (58.0, 112.4) um
g_lane[3]              5,554    0         (105.6, 152.1) um
g_lane[4]              5,479    0         (121.6, 134.3) um
g_lane[5]              5,933    0         (181.1, 149.1) um
g_lane[6]              5,879    0         (241.3, 124.5) um
g_lane[7]              5,682    0         (229.7, 147.8) um
g_lane[8]              5,804    0         (237.9, 105.9) um
g_lane[9]              5,661    0         (178.9, 128.5) um
u_sweeper              9,238    1         ..
u_estimator            9,146    1         ..
u_cell_filter          7,187    1         ..
u_ingress              2,543    0         ..
u_sample_buffer        2,097    12        ..
u_egress               1,211    0         ..
u_lite_regs            2,775    0         ..
u_core_reset           4        0         ..
u_lite_reset           5        0         ..
clock tree, shared     88       0         ..
total                  91,576   15
=====================  =======  ========  ====================

The two groups of lanes lie side by side over the sample buffer's
memories, lanes 0 to 4 in the west half of the lane area and lanes 5 to
9 in the east half, and the estimator and the cell filter lie at the
east side beside their own memories. Each copy of ``row_prev`` sits with
its group (copy 0 at x = 79.9 um, copy 1 at 196.0 um), while both copies
of ``row_cur`` stay mid-core at x = 123 um, on the memories' read path
from which they load. The sweeper's cells run in strands through both
groups, which are the rows' buffer trees.

6 Continuous integration
========================

CI runs release 1.3's flow in the lane that routed release 1.2
(``ci-r13``: its patched copy, the flow through detailed routing, the
chain, route and clock checks, the equivalence with its RTL copy and
the early sign-off) and adds to the function lane the design and bench
groups of release 1.3's configuration at 666.6 ps
(``signoff-1_3-function``), the classifier's fault (``whatif-fault``)
and the port comparison with its fault. Release 1.2's layout is left to
``make signoff``, which rebuilds it byte for byte, because both flows in
one lane would not keep CI within 30 minutes beside a sign-off run.
Only ``make signoff`` runs release 1.3's GDS, views and their read-back,
its own power, scan and SLVT checks, its whole sign-off with the IR,
DRC, LVS, mutant and gate-level checks, and the sign-off power check of
the three loads.

The table below gives the two runs of ``.ci/run`` on release 1.3's
flow, each in a clean clone with an empty HOME and both passing 19 of 19
parts. The run on commit 38b7b73 ran beside run 45's flow stages, the
run on commit d9c19ce beside run 45's sign-off of release 1.0 and a
mutant draw, with the machine's load near 28 on 15 cores.

===========================  ==========  ==========
Part                         38b7b73     d9c19ce
===========================  ==========  ==========
ci-flow                      285 s       416 s
early                        156 s       204 s
ci-eco                       238 s       288 s
ci-r13                       590 s       798 s
signoff-function             436 s       623 s
signoff-1_3-function         59 s        62 s
port-compare                 43 s        47 s
port-compare-fault           46 s        45 s
power-gate                   275 s       417 s
power-gate-fault             197 s       263 s
random-start                 223 s       237 s
all                          705 s       929 s
===========================  ==========  ==========

CI's clean build of release 1.3 at 4 threads gave run 44's stage files
byte for byte through the routed database (23 of 23, ``make`` stops
there in CI).

7 Open and not checked
======================

The following stays open or was not checked.

* The bench's clock runs at 666 ps where its design file and the
  configuration give 666.6 ps, since the bench's 1 ps resolution rounds
  the half period of 333.3 ps, as release 1.1's ran at 740 ps for 740.7.
  The bench is locked.
* The port comparison's planted fault (``s_axis_tready`` rising one
  cycle late after each reset) passes every run of the locked bench, and
  only the comparison catches it. The fault is within the specification
  (section 4, resets), which lets every port accept transfers again
  within 4 cycles of its clock after its reset, so no bench run can
  fail on it. The port comparison is the check that holds a release's
  port events to release 1.1's, cycle by cycle.
* Hold at FF is +6.1 ps at sign-off, at the flow's repair margin of
  6 ps, and ``lite_clk`` against ``clk`` is 18.2 ps of 20 ps. A top's
  flat timing can read hold a few ps worse than the block alone.
* The memory-pin figures are estimates on the memories' typical-only
  model. The account's trace of release 1.2's two old memory figures
  leaves 0.1 ps of hold untraced.
* Candidates b to f of the account (estimator, memory data, skid
  buffer, cell filter and lane stages) were priced and not built, and
  their prices are estimates; run 41's routed power was not measured.
* CI no longer routes release 1.2; ``make signoff`` rebuilds it byte for
  byte. CI took 929 s beside a sign-off run and a mutant draw.
* Five of the six answers for draws 9 and 10 rest on reasoning for
  inputs other than the bench's (no proof), and s10 99 changes the pace
  of the cell records within the latency bound.
* Release 1.2's full-load cell power goal (75.20 mW against 72.5 mW)
  stays open and listed, so release 1.2 is still not signed off for
  release, and every other open item of the earlier releases that the
  README lists stands.
* signoff/pending holds no ``tool:`` row, so none was tried again. Every
  release's Liberty views are written one corner and one mode a session.
