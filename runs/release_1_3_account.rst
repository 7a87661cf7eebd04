.. ==========================================================================
.. release_1_3_account.rst
.. Release 1.3's timing, memory pins and price at 1.5 GHz
.. ==========================================================================

================================================
Release 1.3 account, timing and price at 1.5 GHz
================================================

Release 1.3 is release 1.1's function in a 1.5 GHz speed grade. ``clk``
runs at 666.6 ps, ``lite_clk`` at exactly twice that (1,333.2 ps), scan
shift at 5 ns on both clocks, and every port delay keeps its released
value in ps. The constraints are ``cpich_meas_1_3_func.sdc`` and
``cpich_meas_1_3_shift.sdc``. No layout of release 1.3 exists. The
figures below time the routed, extracted layouts of release 1.1 and
release 1.2 under release 1.3's constraints and price the RTL changes
that the failing paths call for.

Both layouts were read from run 38's build, ``build/cpich_meas_eco1``
(release 1.1) and ``build/cpich_meas_1_2`` (release 1.2), each through
its ``6_final.odb`` and ``6_final.spef``. Nothing was written there.
Setup is read at SS and hold at FF, with the kit's Liberty of each corner
and the memories' typical view.

1 What-if timing by path class
==============================

``make whatif`` runs ``flow/release_1_3/whatif_timing.tcl`` once per
layout, mode and corner, and ``scripts/path_classes.py`` sorts the
endpoint tables into path classes. Each endpoint is classed by its worst
path. The rules are taken in the order below, and the first that matches
gives the class.

=====================  ==================================================
Class                  Endpoint's worst path
=====================  ==================================================
scan ports             from ``scan_in[*]`` or to ``scan_out[*]``
ports                  from any other input port or to any other output
memory inputs          ends at a pin of a ``fakeram*`` macro
memory outputs         starts at a ``fakeram*`` macro
scan links             ends at a scan input (SI) and starts at a register
clock gate enables     ends at a clock gate's ENA
other, crossing        launch and capture clocks differ
rows to lanes          from ``u_sweeper.row_cur`` or ``row_prev`` into
                       ``g_lane[*]``
lane                   within one ``g_lane[*]`` (chip accumulate, code
                       generator)
estimator              within ``u_estimator``
cell filter            within ``u_cell_filter`` (filter and divider)
other, by unit         within or between the other units, named
=====================  ==================================================

A start or end outside every known unit, or a line that cannot be read,
stops the script with status 1. ``make whatif-fault`` feeds it a table
with one endpoint in an unknown unit (``u_outside.state_q[0]``) and
passes only when the script stops on that line, which it did::

    tests/cases/path_classes/unclassified.txt:3: unclassified: -3.10 u_ingress.beats_q[0]$_DFFE_PP_/QN u_outside.state_q[0]$_DFF_P_/D clk clk
    path_classes: FAIL, 1 lines unparsed or unclassified
    whatif-fault: PASS, the unclassified endpoint stopped the classifier

Functional setup at SS fails in both layouts. The table below gives the
failing endpoints, worst slack and total negative slack (TNS) of each
class, in ps, from ``build/whatif/path_classes.txt``.

=================================  =======  =======  =========  =======  =======  =========
Class                              1.1      1.1      1.1        1.2      1.2      1.2
                                   failing  worst    TNS        failing  worst    TNS
=================================  =======  =======  =========  =======  =======  =========
rows to lanes                      116      -38.0    -1,280.9   290      -69.7    -12,236.2
lane                               981      -60.4    -25,425.1  881      -64.1    -26,212.0
estimator                          100      -58.1    -1,584.1   148      -62.3    -2,566.0
cell filter                        96       -55.8    -2,349.9   76       -57.3    -1,972.3
memory inputs                      2        -9.1     -17.1      58       -42.7    -692.9
memory outputs                     0        +2.8     0          11       -31.9    -136.3
ports                              55       -38.0    -915.1     8        -39.0    -121.8
scan ports (``scan_in``)           6        -26.1    -97.8      1        -13.5    -13.5
scan links                         0        +172.9   0          0        +201.7   0
clock gate enables                 0        +13.4    0          0        +26.8    0
other, ingress                     22       -42.6    -499.1     72       -56.0    -1,708.2
other, sweeper                     5        -4.5     -8.8       30       -46.4    -417.4
other, sample buffer to sweeper    0        +12.8    0          25       -23.4    -242.9
other, sweeper to lanes            6        -14.6    -55.2      0        +17.8    0
other, lite_regs                   9        -30.1    -67.6      0        +3.8     0
other, sweeper to lite_regs        1        -32.0    -32.0      1        -5.0     -5.0
other, ingress to lite_regs        1        -10.6    -10.6      0        +35.7    0
other, crossing lite_clk to clk    1        -7.2     -7.2       1        -20.5    -20.5
total                              1,401    -60.4    -32,350.6  1,602    -69.7    -46,345.1
=================================  =======  =======  =========  =======  =======  =========

Every other pair of units passes. The failing ports are
``s_axis_tdata[*]`` into ``u_ingress.data_q`` (49 in release 1.1, 5 in
release 1.2), ``s_axis_tvalid`` and ``s_axis_tlast`` in release 1.1,
``m_axis_tready`` into ``u_egress`` (4 and 2), and in release 1.2
``s_axis_tready``. About half of the lane class (459 in release 1.2)
runs from ``chip_q`` to ``quad_q``. The worst memory input of release 1.2
(``u_ingress.buffer_macro1[0]`` to ``wd_in[95]`` of ``g_macro[3]``)
carries an HB1xp67 hold cell of 139.7 ps at SS.

Hold at FF passes in both modes, and shift setup passes. The table below
gives the worst slack of each run in ps.

=========  =================  ==============  ===============
Layout     Hold, func and     Setup, shift    Failing
           shift, FF          SS              endpoints
=========  =================  ==============  ===============
1.1        +13.1              +2,112.4        0
1.2        +11.0              +2,116.7        0
=========  =================  ==============  ===============

The hold tables of the two modes differ at 75 endpoints (release 1.1)
and 69 (release 1.2), where shift mode reads up to 19 ps more slack, and
their worst slack is the same. Note that the timer keeps the SI checks
in functional mode too, as *Release 1.2 layout runs*, section 5.2,
found for hold. The
14,726 scan links are timed with ``scan_en`` held at 0, with a worst
setup slack of +172.9 and +201.7 ps, and in shift mode the same
endpoints are timed at 5 ns.

Note that the flow's extraction reads slower than sign-off's. Release
1.2's worst functional setup path at 740.7 ps reads +4.4 ps on the
layout's own parasitics and +11.2 ps on sign-off's (section 3), so every
figure above is likely pessimistic by a few ps on long paths.

2 Relation between clk and lite_clk
===================================

With ``lite_clk`` at exactly twice ``clk`` and rising edges aligned,
every path between the two clocks is timed over one ``clk`` period. The
worst crossing each way, from ``build/whatif/release_1_2_func_ss_crossing.txt``
(``report_checks`` with the clock expanded), shows the edges as follows.

=========================  ==========================================  ===========  =========  =========  =======
Direction                  Worst path                                  Launch edge  Capture    Required   Slack
                                                                                    edge       time
=========================  ==========================================  ===========  =========  =========  =======
``clk`` to ``lite_clk``    ``u_core_reset.reset`` to                   666.6        1,333.2    1,509.4    +140.6
                           ``u_lite_regs.s_axil_arready``
``lite_clk`` to ``clk``    ``u_lite_reset.reset`` to                   0            666.6      829.2      -20.5
                           ``u_lite_regs.command_address[5]``
=========================  ==========================================  ===========  =========  =========  =======

Both relations are 666.6 ps. The required times hold the clock
insertion, 37 ps of inter-clock uncertainty and the library setup time.
The one failing crossing is the ``lite_clk`` reset into a ``clk``
register of ``u_lite_regs``.

3 Memory pins
=============

Method
------

``make memory-pins`` runs ``flow/release_1_3/memory_pins.tcl``, which
times every input pin of the 15 memories for its worst path and, for
every endpoint that a memory reaches, its worst path launched by a
memory, even where another path into that endpoint is worse. The
memories are timed by their own Liberty arcs under the constraints'
typical-view derate (cell delay 1.10 late and 0.90 early, checks 1.10).
The expanded worst paths show the arcs as timed: ``clk`` to ``rd_out``
239.8 ps at SS (218 ps typical) and a setup time of 55.0 ps (50 ps
typical). The layout's own parasitics (``6_final.spef``) are read, as
every other flow figure does.

Figures
-------

The table below gives the memory pin figures of functional mode, in ps,
at release 1.2's period and at release 1.3's, from
``build/memory_pins``.

=======  ========  ===========  ===========  ===========  ===========
Layout   clk       Into,        Out of,      Into,        Out of,
         period    setup SS     setup SS     hold FF      hold FF
=======  ========  ===========  ===========  ===========  ===========
1.1      740.7     +65.0        +76.9        +21.8        +162.4
1.1      666.6     -9.1 (2)     +2.8         +21.8        +162.4
1.2      740.7     +31.4        +42.2        +23.9        +161.5
1.2      666.6     -42.7 (58)   -31.9 (13)   +23.9        +161.5
=======  ========  ===========  ===========  ===========  ===========

Figures in parentheses are failing pins or endpoints. At 666.6 ps
release 1.2 has 13 endpoints whose worst memory-launched path fails,
where the endpoint table of section 1 counts 11, because two of them
have a worse path from elsewhere.

Trace of release 1.2's two figures
----------------------------------

*Release 1.2 layout runs*, section 5.4, gave +31.4 ps setup and
+23.9 ps hold from ``make memory-paths`` and +44.1 and +22.2 ps from
sign-off's table of every endpoint. Both read the same path into
``wd_in[95]`` of ``g_macro[3]``, the same Liberty arcs and the same
derates, so the method is not the cause. The parasitics differ, because
sign-off extracts the final DEF again
(``build/signoff-1_2-full/parasitics``), while the flow reads the
extraction of its own final stage. ``make memory-trace`` times
the layout with sign-off's parasitics in the flow's session and gives
sign-off's figures. The table below gives the result in ps.

=======  ===================  ==========  ===========  ===========  ===========
Layout   Parasitics           Into,       Out of,      Into,        Out of,
                              setup SS    setup SS     hold FF      hold FF
=======  ===================  ==========  ===========  ===========  ===========
1.1      flow's               +65.0       +76.9        +21.8        +162.4
1.1      sign-off's           +74.0       +85.3        +19.9        +163.1
1.2      flow's               +31.4       +42.2        +23.9        +161.5
1.2      sign-off's           +44.1       +40.7        +22.3        +161.9
1.2      sign-off's table     +44.1       +40.7        +22.2        ..
=======  ===================  ==========  ===========  ===========  ===========

On the input path each net reads 1 to 5% less capacitance in
sign-off's extraction. Of the 12.7 ps, 10.7 ps add up over the data
path's eight cells and the rest lies in the launching clock. The
0.1 ps left in hold comes from sign-off's own database and Liberty
copies, which were not traced further. The same extraction accounts for
the flow's +4.4 ps against sign-off's +11.7 ps of worst functional
setup in release 1.2 (+11.2 ps on sign-off's parasitics in the flow's
session). The memory pin figures of this account keep the flow's
extraction, which reads the worst memory input 9 to 13 ps slower than
sign-off's and the other three figures within 2 ps of it.

4 Pricing
=========

Each candidate is priced in flops, placed cells and full-load cell power
at 666.6 ps, net of the buffers it removes. A register costs 2.65 uW at
1.5 GHz in its own and its clock's power (*Release 1.1's layout, cells
and power*, section 4, clock buffers, clock gates and registers over
14,742 flops, scaled by 740.7/666.6). ``scripts/fanout_trees.py`` and
``scripts/power_breakdown.py`` were run on run 38's release 1.2, with
origins from ``scripts/cell_origin.py`` by name prefix. Its row trees
hold 2,384 buffers drawing 7.734 mW at 740.7 ps, which is 3.54 uW a
buffer at 1.5 GHz on the sign-off scale (0.982 of the project's own
figure, 75.196 against 76.589 mW). Every figure in this section is an estimate made
from RTL widths and these rates, and no candidate was built.

The lanes lie in two groups, by the mean placement of their registers
in release 1.2: lanes 0, 4, 7 and 9 west at x = 78 to 107 um, and lanes 1,
2, 3, 5, 6 and 8 east at x = 162 to 229 um. The row registers sit
between them at (126, 109) um. A row stage copies ``row_cur`` (512 bits)
and ``row_index`` (8) into each group, which then forms its own
``row_prev`` (512), so the sweeper's ``row_prev`` goes. Started a cycle
earlier, the row fetch keeps the lanes' schedule. The memory read data is
6 x 128 = 768 bits after the sample buffer's bank select (12 x 128 =
1,536 at the macro outputs), ahead of the sweeper's rotation.

The table below gives each candidate, the class it addresses and its
price.

===  ==================================  =================  ======  ======  ========  ======
Key  Change                              Class (1.2         Flops   Cells   Power     Chosen
                                         failing)                           (mW)
===  ==================================  =================  ======  ======  ========  ======
a    row stage, 2 copies (west, east),   rows (290)         +1,552  +582    +0.68     no
     970 tree buffers removed
a2   second copy of both rows, same      rows (290)         +1,024  +1,024  +2.71     yes
     cycle, no tree buffer counted
     as removed
a3   row stage, 3 copies, 1,400 tree     rows (290)         +2,584  +1,184  +1.89     no
     buffers removed
b    one more stage in the estimator's   estimator (148)    +150    +150    +0.40     no
     squares and sums
c    memory read data registered after   memory outputs,    +768    +768    +2.04     no
     the bank select                     sample buffer to
                                         sweeper (36)
d    ``m_axis_tready`` skid buffer       ports (2)          +66     +66     +0.17     no
e    cell filter and divider stages      cell filter (76)   +80     +80     +0.21     no
f    lane accumulate stages, 88 a lane   lane (881)         +880    +880    +2.33     no
===  ==================================  =================  ======  ======  ========  ======

The row stage removes the trees' 539 setup repair buffers and half of
their 861 placement repair buffers, since each bit still crosses to two
groups. The flops of b, e and f are one per failing endpoint of the class,
which a stage cut at the endpoints would take, and a narrower cut takes
fewer. Stages b, e and f add a cycle each to the result path, against
375 cycles of latency slack, so each would move the result records by a
cycle and is not usable unless another stage is taken out of the same
path. Candidates a and c need the row fetch started a cycle earlier. The candidates leave ingress (72), memory
inputs (58), the sweeper's own paths (30), ports (6), one crossing
and one ``scan_in`` to the repairs.

5 Full-load power goal
======================

Release 1.2 draws 75.196 mW of cell power at full load under the
sign-off power check (``build/signoff-1_2-power-workload``), of which
0.155 mW is leakage. Release 1.1 draws 76.330 mW with 0.233 mW of
leakage. Scaled to 1.5 GHz, dynamic power by 740.7/666.6 and leakage
unchanged, they give 83.54 mW and 84.79 mW. The goal starts from release
1.2 and adds candidates a to f and the repairs that the shorter period
needs, as the table below gives. Section 5.1 sets the goal from the
change that was chosen.

=======================================  ========  ====================================
Part                                     mW        Assumption
=======================================  ========  ====================================
release 1.2 at 1.5 GHz                   83.54     75.041 x 1.1112 + 0.155
candidates a to f                        +5.83     +3,496 flops, +2,526 cells
setup repair at 666.6 ps                 +2.13     +3,000 repair buffers at 0.71 uW,
                                                   release 1.2's repair buffers
                                                   outside the row trees
SLVT for the shorter period              +0.20     19,944 SLVT cells (release 1.1's
                                                   count), 15.6 nW leakage each
total                                    91.70
=======================================  ========  ====================================

With every candidate, the block would draw about 92.0 mW, 1.3 mW under
the ceiling of 93.3 mW, at the counts below.

==================  =======  ==============================================
Count               Value    Source
==================  =======  ==============================================
flops               18,238   14,742 + 3,496 of candidates a to f
placed cells        97,114   91,588 + 2,526 of candidates + 3,000 repair
SLVT cells          19,944   21% of the cells, under the 35% limit
==================  =======  ==============================================

The 3,000 repair buffers are about 30% of release 1.2's 9,906 setup
repair cells, for a period 10% shorter. Starting from release 1.1
instead adds 1.25 mW (84.79 against 83.54 mW), which would leave
0.35 mW under the ceiling. The repair count, the
row trees' saving and the SLVT power are estimates. An SLVT swap's
change of dynamic power, glitch power and the row registers' own
toggle rate (above an average register's) are not counted.

5.1 Chosen change and goal
--------------------------

A trial before any change ran the unchanged RTL through release 1.2's
flow at 666.6 ps (run 41 in *Release 1.3 runs*). Synthesis at the
shorter period and placement repair brought placed timing to -8.0 ps,
and the routed layout, after its repair stage, to -12.5 ps with five
failing endpoints, all of them rows to lanes: a row bit of the sweeper
reaching ``chip_q`` of a far lane through about 130 ps of wire and
buffers, against 39 ps of clock skew. The lane, estimator, cell filter,
memory and port classes of the table in section 1 closed without an RTL
change, since those layouts were synthesized and repaired for 740.7 ps.
Only the broadcast rows are a structural limit, so release 1.3 takes one
change: a second copy of the two broadcast row registers, each copy
driving five lanes, loaded in the same cycle from the same rotated row.
It is candidate a without the extra stage, so no fetch moves and no
port event can move. Candidates b to f are not taken. Run 41's routed
power was not measured.

The goal is set from that choice, before release 1.3's first routed run,
as the table below gives.

=======================================  ========  ====================================
Part                                     mW        Assumption
=======================================  ========  ====================================
release 1.2 at 1.5 GHz                   83.54     as above
second copy of the rows                  +2.71     +1,024 flops at 2.65 uW
setup repair at 666.6 ps                 +2.13     +3,000 repair buffers, as above
SLVT for the shorter period              +0.20     19,944 SLVT cells, as above
row registers' toggle rate               +1.42     not priced; held as margin
goal                                     90.0
=======================================  ========  ====================================

The full-load cell power goal of release 1.3 is 90.0 mW under the
sign-off power check, 3.3 mW under the ceiling of 93.3 mW. It assumes
15,766 flops (14,742 + 1,024), about 95,700 placed cells (91,588 +
1,024 + 3,000 repair + 100 more row buffers) and at most 19,944 SLVT
cells.

6 Not done
==========

No layout of release 1.3 was built for this account beyond run 41's
trial, and the sign-off command was not run. Every price in sections 4 and 5 is arithmetic on release 1.2's
counts and power. The what-if runs time layouts that were repaired for
740.7 ps, so the failing counts show where the RTL needs stages, not
what a 666.6 ps flow would leave. The groups of lanes for the row stage
come from release 1.2's placement and can move in a new layout.
