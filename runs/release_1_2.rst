.. ==========================================================================
.. release_1_2.rst
.. The runs of release 1.2, power and area recovery
.. ==========================================================================

=======================
Release 1.2 layout runs
=======================

Release 1.2 implements release 1.1's function again from synthesis, on
release 1.1's outline and pins, with release 1.2's own settings and
stage copies (specification, section 12). Each run below changed one
justified set of settings or stage commands, starting from the account
of release 1.1's layout (*Release 1.1's layout, cells and power*). Every
run was built to the routed, extracted layout, so tree and chain changes
were judged with their routed clock figures.

Power is the standard-cell power under the sign-off power check
(``power_mw`` less ``macro_power_mw``), typical corner, for the workload
(full load), quarter and idle runs, in mW. Cells are placed standard
cells as the stage summary counts them, by origin from
``scripts/cell_origin.py`` on the stage DEFs (name prefixes, so the
timing-driven placement's buffers and the first setup repair's are not
told apart). Cells first seen in the routed repair stage are counted
under ECO. Slack is the flow's, setup at SS and hold at FF, in ps.
Skew, insertion and ``lite_clk`` against ``clk`` come from the clock
report of the routed, extracted layout. Overflow is the global router's
count of tracks over the adjusted capacity, all with free tracks left,
and markers are the detailed router's. ``scripts/run_figures.py``
gathers them from a build folder.

1 Start point
=============

Run 25 ran release 1.0's stage scripts and settings on release 1.2's
synthesis of the patched RTL. It is not a drop-in: the placer's pin
placement moved eleven north pins against release 1.1, because it
follows the netlist. Its power is above release 1.1's at every load.

======================  ===========  ===========
Figure                  Release 1.1  Run 25
======================  ===========  ===========
cells                   95,123       93,891
SLVT cells              19,944       20,778
setup, hold             +9.6, +13.3  +16.6, +11.4
skew, insertion         34.7, 321.3  38.8, 309.7
full, quarter, idle     76.33,       77.30,
                        25.95, 8.97  26.19, 9.17
======================  ===========  ===========

2 Runs
======

Run 26: pins, scan order and delay cells
----------------------------------------

Cause: two thirds of release 1.1's hold buffers pad scan shift paths,
where chain neighbours sit on different clock leaves, and the dont-use
list bars the kit's delay cells. Change: the floorplan places every pin
from release 1.1's layout (``make pin-table``). After the tree each
chain keeps its flops, head and tail and takes its middle flops in
falling order of early clock arrival within 10 um windows, and hold is
padded with HB1xp67 to HB4xp67. Result: hold cells fell from 4,568 in
run 25 to 2,682, but the scan links grew (the half-perimeter of the nets
that feed a scan input rose from 118,536 to 132,592 um), registers drew
0.35 mW more, and the repairs on global routes took SLVT to 23.3%.

Run 27: hold margins and power recovery
---------------------------------------

Cause: shift paths that meet hold by about 9 ps were still padded to the
released margins of 15 and 10 ps. Change: margins of 8 ps after the tree
and 6 ps on global routes, and a power recovery repair before hold on
global routes. Result: the recovery was taken back by the tool (it
saved no area), hold cells did not fall (route hold repair padded 1,808
ends below 6 ps), SLVT stayed at 23.8% of 91,968 cells. Power was not
measured. Not kept.

Run 28: no buffering by the placer
----------------------------------

Cause: the account's largest lever. The timing-driven placement kept
7,628 buffers in release 1.1, on the broadcast rows and the wide control
nets, whose trees draw 8.6 mW at full load. Change: the timing-driven
placement keeps no buffers of its own, and the repairs after it buffer
what the limits and timing need. Result: cells fell by 2,325 to 89,682
and full load by 0.82 mW to 76.14 mW. The repairs rebuffered the rows
for slew, so buffers and inverters drew about as much as before (15.2
mW).

Run 29: flavour held on global routes, chains by clock net
----------------------------------------------------------

Cause: the repairs on global routes swapped 6,700 cells to SLVT (16% to
24%), and shift paths between flops of two clock nets pay the derate of
both branches, which a strict arrival order interleaves. Change: the
repairs on global routes keep each cell's flavour; chains take the flops
of one clock net together, nets in falling order of arrival, in 20 um
windows; hold margins 6 ps after the tree and on global routes. Result:
SLVT 15,748 cells, 1,913 hold cells, full load 75.80 mW.

Run 30: power-priced placement and repair
-----------------------------------------

Cause: the repairs price area, not power, so they size and buffer
toggling nets like idle ones. Change: placement and every repair price
the power of the workload's activity at the ports (a port dump of the
workload window). Result: full load 75.20 mW, idle 7.33 mW (1.32 below
run 29), SLVT 7,366, but setup fell to -1.4 ps after detailed routing
and +4.4 ps after the routed repair.

Run 31: larger leaf clusters
----------------------------

Cause: clock buffers draw about 10 mW at full load. The fine clock
gates already stand a median 0.8 um from the centre of their flops (7
of 2,004 over 20 um in run 29), so their placement offers nothing, and
the spacing rule stays on every net above the registers. Change: on run
29, leaf clusters of 32 sinks and 50 um. Result: more clock buffers (974
against 948), skew 36.7 ps, full load 76.18 mW, 0.38 above run 29. Not
kept.

Run 32: smaller scan windows
----------------------------

Cause: run 30's scan links are longer than release 1.1's. Change: on
run 30, 5 um windows. Result: setup -37.2 ps on global routes, past the
15 ps allowance, so detailed routing did not start. Not kept.

Run 33: a higher price of power
-------------------------------

Change: on run 30, power worth twice as much area and period four times.
Result: the placer lined registers up for their clocks, and the tree
grew: skew 41.3 ps (over 40), insertion 327.8 ps, full load 76.63 mW.
Not kept.

Run 34: free flavours under power pricing
-----------------------------------------

Change: run 30 without the hold on flavours. Result: SLVT 36.5% of the
cells (33,418), over the specification's 35%. Power was not measured.
Not kept.

Run 35: the release flow
------------------------

Run 30's settings in the committed flow (commit f2c6b47), with the port
dump taken from a bench run on the RTL, the power pricing in the routed
repair too, and the last repair on global routes, of failing paths
alone, free to swap flavours. Its figures are those of run 30 but for
one cell and are given in section 3.

3 Figures
=========

The table below gives every run's figures. Runs 27 and 32 are left
out: run 27 was not measured, and run 32 stopped on global routes. A
figure shown as .. was not measured. Run 34 exceeds the SLVT limit, so
its power was not measured.

=====================  =======  =======  =======  =======  =======  =======  =======  =======  =======
Figure                 25       26       28       29       30       31       33       34       35
=====================  =======  =======  =======  =======  =======  =======  =======  =======  =======
synthesis              77,706   77,114   77,678   73,933   73,511   73,267   72,651   78,868   73,511
placement repair       8,876    8,593    5,659    5,844    5,199    5,684    6,090    5,199    5,199
clock tree             1,143    1,067    948      948      986      995      1,129    986      986
setup repair           1,598    2,409    3,083    7,355    9,906    8,019    9,363    4,678    9,906
hold repair            4,568    2,682    2,314    1,913    1,912    2,211    2,280    1,879    1,912
routed repair (ECO)    0        142      0        0        73       0        84       0        74
cells                  93,891   92,007   89,682   89,993   91,587   90,176   91,597   91,610   91,588
SLVT cells             20,778   21,480   21,435   15,748   7,366    15,068   7,522    33,418   7,372
setup                  +16.6    +15.0    +16.1    +19.3    +4.4     +6.6     +2.3     +18.2    +4.4
hold                   +11.4    +13.1    +11.0    +5.8     +11.0    +6.1     +9.0     +9.5     +11.0
skew                   38.8     29.2     29.8     33.9     33.1     36.7     41.3     31.9     33.1
insertion              309.7    321.4    305.5    309.1    293.0    308.2    327.8    289.9    293.0
lite_clk against clk   14.5     17.4     11.9     12.0     9.0      13.6     15.2     11.2     9.0
overflow (tracks)      842      1,482    816      814      2,060    949      2,155    1,632    2,060
router markers         0        0        0        0        0        0        0        0        0
full load              77.30    76.96    76.14    75.80    75.20    76.18    76.63    ..       75.20
quarter load           26.19    25.92    25.49    25.38    24.95    25.74    25.74    ..       24.95
idle                   9.17     8.73     8.70     8.65     7.33     8.94     7.87     ..       7.33
=====================  =======  =======  =======  =======  =======  =======  =======  =======  =======

4 Sign-off
==========

Run 36 is ``make signoff SIGNOFF_ARGS=--record`` on commit 5ef784b in a
clean checkout with an empty build folder, 7,985 s in all. It rebuilt
release 1.0's and release 1.1's synthesis, final DEF, database, netlist
and SPEF byte for byte as in run 22, and release 1.2's byte for byte as
in run 35. Every own check of the three releases passed, with release
1.2's full-load power bound reported open as signoff/pending lists it.
The sign-off command's verdicts were these::

    SIGNOFF PASS cpich_meas: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS cpich_meas_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF OPEN cpich_meas_1_2 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

Release 1.2's goals read as follows in the report::

    latency_slack_cycles   pass   375 (at least 0)
    die_area_um2           pass   56405 (at most 56406)
    cell_power_mw          fail   75.196 (at most 72.5), pending
    placed_cells           pass   91588 (at most 92100)

Its own power check under the sign-off power check gave these lines::

    power_ratios: workload at 75.20 mW, at most 72.50 mW: OPEN, listed in pending
    power_ratios: idle at 7.33 mW, at most 8.97 mW: PASS
    power_ratios: quarter at 24.95 mW, at most 25.95 mW: PASS
    power_ratios: quarter / workload = 33.18%, at most 40%: PASS
    power_ratios: idle / workload = 9.75%, at most 15%: PASS

Run 37 is ``signoff run signoff/cpich_meas_1_2.toml --release`` on run
36's build, 1,416 s. It planted release 1.2's three faults, each caught
(a chain cut in the tree stage's DEF fails the chain check, a late clock
leaf the clock check, and an SLVT swap of simple gates the SLVT count),
matched every recorded figure, and failed on the goals alone, because a
release run lets nothing stay open::

    FAIL  goals        3 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 20 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL cpich_meas_1_2 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

Release 1.2 is therefore not signed off for release while its full-load
power goal stays open.

5 Worst paths at sign-off
=========================

The paths below come from run 36's whole sign-off of release 1.2, whose
timing reports lie in build/signoff-1_2-full/timing, one folder for each
mode and corner. The sign-off times two modes, ``func`` at the 740.7 ps
period of ``clk`` with ``scan_en`` held at 0 and ``shift`` at 5 ns on
both clocks with ``scan_en`` at 1, each at SS, TT and FF. Setup is read
at SS and hold at FF. Each report gives the five worst paths of each
clock group in ns, and the text below gives them in ps. Register names
are given without the suffix that synthesis adds (``$_DFF_P_``,
``$_DFFE_PP_``).

The table below lists the worst path of each mode, check and clock
group.

=====  =====  ========  =========  ====================================  ======================================
Mode   Check  Group     Slack, ps  Startpoint, endpoint                  Cause
=====  =====  ========  =========  ====================================  ======================================
func   setup  clk       +11.7      u_sweeper.row_prev[402],              wire of a row broadcast to the lanes,
                                   g_lane[2].u_lane.chip_q[4][0]         and clock skew
func   setup  lite_clk  +211.0     u_core_reset.reset,                   reset crossing from ``clk`` through
                                   u_lite_regs.s_axil_arready            its slew buffers
func   hold   clk       +10.6      g_lane[3].u_lane.tree_tag_q[5],       scan link between two leaves of one
                                   g_lane[3].u_lane.tree_tag_q[4] (SI)   gated tree
func   hold   lite_clk  +12.3      ``s_axil_araddr[15]``,                port at its 0 ps hold budget, and
                                   u_lite_regs.request_address[15]       clock skew to the reference register
shift  setup  clk       +2,128.8   ``m_axis_tready``,                    port at half the shift period
                                   u_egress.drain_slot
shift  setup  lite_clk  +2,133.7   u_lite_regs.s_axil_awready,           port at half the shift period
                                   ``s_axil_awready``
shift  hold   clk       +10.6      as in ``func``                        as in ``func``
shift  hold   lite_clk  +12.3      as in ``func``                        as in ``func``
=====  =====  ========  =========  ====================================  ======================================

5.1 Setup in functional mode
----------------------------

The two worst setup paths at SS both carry a row register of the sweeper
to the chip registers of a lane. The worst reads as follows in
func/SS/setup.rpt::

    Startpoint: u_sweeper.row_prev[402]$_DFF_P_
    Endpoint: g_lane[2].u_lane.chip_q[4][0]$_DFFE_PP_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0392    0.0016    0.2815 ^ u_sweeper.row_prev[402]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.8684    0.0455    0.0990    0.3805 ^ u_sweeper.row_prev[402]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
         1   16.1511    0.0767    0.0449    0.4493 ^ rebuffer74291/Y (INVx3_ASAP7_75t_L)
         6   23.5484    0.1232    0.0764    0.5257 v rebuffer74292/Y (INVx2_ASAP7_75t_L)
         3    1.9013    0.0288    0.0867    0.6124 v _123629_/Y (AO32x1_ASAP7_75t_L)
    ...
                        0.0241    0.0003    0.9183 ^ g_lane[2].u_lane.chip_q[4][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    ...
                        0.0278    0.0005    0.9774 ^ g_lane[2].u_lane.chip_q[4][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    ...
                                  0.0076    0.9631   clock reconvergence pessimism
    ...
                                            0.0117   slack (MET)

Two causes add up. The row bit travels about 127 um, from the sweeper's
register at (90.7, 116.4) um to lane 2's register at (188.1, 145.5) um,
through two LVT inverters that the repairs placed on the broadcast. The
first drives 16.2 fF of wire to a single load, and the second drives six
loads at 23.5 fF with a slew of 123 ps, which also slows the AO32 after
it to 86.7 ps. The clock costs the rest: the launching register sits
behind the sweeper's data-path gate and reaches 281.5 ps, while lane 2's
register is clocked at 236.7 ps, so 44.8 ps of skew works against the
path and pessimism removal returns 7.6 ps of it. The second path
(+14.4 ps, ``u_sweeper.row_cur[62]`` to
``g_lane[3].u_lane.chip_q[11][8]``) has the same form: a BUFx5 beside
the register drives about 78 um of wire to an INVx6, which drives eleven
loads at 40.5 fF. The third (+17.5 ps) lies within the estimator, a chain of
full adders in ``u_coherent_square_q``.

The next step is to size the broadcast's last inverters up, or split
their loads, in the routed repair with the power price lowered on these
nets alone, since the power pricing chose the smallest cells there. A
second step is useful skew at the lanes' clock gates, but the tree
leaves little room: skew within ``clk`` is 33.1 ps against the limit of
40 ps. The crossing into ``lite_clk`` (+211.0 ps) needs nothing.

5.2 Hold at FF
--------------

The worst hold path of ``clk`` is a scan link inside lane 3, read from
func/FF/hold.rpt::

    Startpoint: g_lane[3].u_lane.tree_tag_q[5]$_DFF_P_
    Endpoint: g_lane[3].u_lane.tree_tag_q[4]$_DFF_P_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0072    0.0000    0.1415 ^ g_lane[3].u_lane.tree_tag_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         2    1.8670    0.0159    0.0255    0.1670 v g_lane[3].u_lane.tree_tag_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0159    0.0001    0.1671 v g_lane[3].u_lane.tree_tag_q[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    ...
                        0.0075    0.0000    0.1631 ^ g_lane[3].u_lane.tree_tag_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
                                 -0.0189    0.1522   clock reconvergence pessimism
                                  0.0043    0.1565   library hold time
    ...
                                            0.0106   slack (MET)

The two registers stand 0.8 um apart and are joined by wire alone, with
an SLVT launching register. They hang on two leaves of lane 3's gated
tree (``clkbuf_leaf_18`` and ``clkbuf_leaf_17``), and the capturing
leaf is 21.6 ps later, of which pessimism removal returns 18.9 ps. The
slack is above the 6 ps margin of the hold repairs, so no buffer was
added. If more margin were wanted, the chain order would take the two
registers from one leaf, or a hold margin for scan inputs alone would pad
such links, at some power in shift.

The worst hold path of ``lite_clk`` (+12.3 ps) runs from
``s_axil_araddr[15]`` through its input buffer, one AO32 and a hold
buffer (40.1 ps in all) to ``u_lite_regs.request_address[15]``. The
port's hold budget of 0 ps counts from the reference register's clock
pin at 140.0 ps, and the capturing register is clocked at 159.6 ps, so
the hold buffer covers 19.6 ps of skew within ``lite_clk``. Nothing
needs to change in the block, and the top checks the port against the
Liberty views.

The hold reports of ``shift`` are those of ``func`` byte for byte, at SS
and at FF. Hold does not depend on the period, and the scan cells'
checks at D and at SI each include one without a condition on SE, which
the timer keeps whatever ``scan_en`` is held at. For the same reason the
functional reports time SI pins too, so every scan link is held in both
modes.

5.3 Shift mode
--------------

In ``shift`` the worst setup slack is +2,128.8 ps of the 5 ns period, on
a port path that the shift constraints time at half the period::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_egress.drain_slot$_DFFE_PP_
                                  2.5000    2.7761 ^ input external delay
         1    0.5081    0.0130    0.0012    2.7772 ^ m_axis_tready (in)
    ...
        14   11.7106    0.0790    0.0551    2.9194 ^ _120177_/Y (OA21x2_ASAP7_75t_L)
    ...
                        0.0239    0.0000    3.0498 ^ u_egress.drain_slot$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    ...
                                            2.1288   slack (MET)

The path takes 273.7 ps from the port to the register, with an OA21
fanning out to fourteen loads. The worst scan port path, ``scan_in[5]`` to
``g_lane[9].u_lane.x_state_q[1]`` (+2,152.4 ps), is of the same kind,
and so is the worst of ``lite_clk`` (+2,133.7 ps), from
``u_lite_regs.s_axil_awready`` to its output port. Nothing in shift mode
needs work.

5.4 Memory pins and scan inputs
-------------------------------

The reports list five paths a group, and none of them starts or ends at
a memory pin: the reports have no section for the memories. The
sign-off's slack table of every endpoint (sta.tsv beside each report)
gives them, as the table below shows for ``func``. Memory timing rests on
the typical-only model, so these figures are estimates.

===================  ==========================================  ==========================================
Endpoint kind        Setup at SS                                 Hold at FF
===================  ==========================================  ==========================================
into a memory        +44.1 ps, u_ingress.buffer_macro1[0] to     +22.2 ps, u_cell_filter.iir_grant_q to
                     u_sample_buffer.g_macro[3], ``wd_in[95]``   u_cell_filter.u_iir_state, ``we_in``
out of a memory      +40.7 ps, u_sample_buffer.g_macro[1],       +175.5 ps, u_cell_filter.u_iir_state,
                     ``rd_out[67]``, to u_sweeper.row_cur[195]   ``rd_out[10]``, to u_cell_filter.state[10]
scan input (SI)      +22.7 ps, ``scan_in[5]`` to                 +10.6 ps, the scan link of section 5.2
                     g_lane[9].u_lane.x_state_q[1]
===================  ==========================================  ==========================================

``make memory-paths`` gave +31.4 ps of setup and +23.9 ps of hold at the
memory pins, as the status table of the README gives, which differ from
the sign-off table's figures. The difference was not traced.

6 Placement by unit
===================

The README's placement picture was drawn from run 36's final DEF and
netlist of release 1.2 by ``make placement-picture``, with
``PLACEMENT_TITLE='cpich_meas release 1.2, run 36'``. A cell takes its
unit as the power breakdown assigns it: a flat name from synthesis takes
the unit of the nearest named register or macro that it drives, and a
clock buffer the one unit below it. The table below gives the placed
standard cells of each unit and its memories.

=====================  =======  ========
Unit                   Cells    Memories
=====================  =======  ========
g_lane[*]              58,516   0
u_sweeper              8,294    1
u_estimator            8,874    1
u_cell_filter          7,257    1
u_ingress              2,422    0
u_sample_buffer        2,234    12
u_egress               1,060    0
u_lite_regs            2,832    0
u_core_reset           6        0
u_lite_reset           5        0
clock tree, shared     88       0
total                  91,588   15
=====================  =======  ========

The lanes fill the upper half of the core over the sample buffer's
twelve memories, on about three quarters of its width, and the estimator and the cell filter lie at the east
side beside their own memories. The sweeper's cells run in strands
through the lanes and along their lower edge, which are the row
broadcasts of section 5.1.
