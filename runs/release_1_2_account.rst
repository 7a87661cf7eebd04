.. ==========================================================================
.. release_1_2_account.rst
.. Release 1.1's cells and power by origin, for release 1.2
.. ==========================================================================

=========================================
Release 1.1's layout, cells and power
=========================================

Release 1.1 is release 1.0's routed layout with the functional ECO of
the specification, section 10. It holds 95,123 placed standard cells,
without taps, fill, decaps and memories, as the stage summary counts
them. Release 1.2 is to implement the block again with less power and
fewer cells. The figures below come from the build of run 22
(``build/cpich_meas`` for release 1.0, ``build/cpich_meas_eco1`` for
release 1.1) and from the sign-off power checks of that run.

1 Replay of the stages
======================

The step that added a cell is known exactly only from the flow itself,
because name prefixes overlap. The timing-driven placement and every
setup repair name their buffers ``rebuffer``, and every setup repair
ends with a hold pass of its own that adds ``hold`` buffers. The place,
cts and route stages of release 1.0 were therefore run again from
release 1.0's ``2_floorplan.odb`` in a scratch build folder, with copies
of ``flow/place.tcl``, ``flow/cts.tcl`` and ``flow/route.tcl`` that
write the instance list (name and master) after each step. The copies
are not committed. They differ from the flow's scripts only by a
``source`` of a small dump procedure and one call of it after each of
these steps: global placement, scan stitching, timing-driven placement,
``buffer_ports``, each ``repair_design``, each ``repair_timing``, each
``detailed_placement``, the memory clock buffers, the tree, the
``lite_clk`` delay buffers, ``repair_antennas`` and the fill. The stages
ran with the flow's own command line (``PNR_RUN`` of the tools make
include) at 3 threads under ``taskset -c 12-14``, in 82 s, 53 s and
94 s.

The replay reproduced release 1.0 exactly. The table below compares its
stage DEFs with those of run 22.

==================  ==================  ===============================
Stage DEF           COMPONENTS          Whole file
==================  ==================  ===============================
``3_place.def``     identical           identical
``4_cts.def``       identical           identical
``5_1_grt.def``     identical           identical
``5_route.def``     identical           identical, and the route
                                        summary too
==================  ==================  ===============================

``scripts/cell_origin.py`` reads the stage DEFs and, if given, the
per-step lists. Without the lists it guesses the step from the stage and
the name prefix, and it then puts the 593 ``rebuffer`` cells of the
placement's setup repairs under the timing-driven placement.
Every other cell gets the same origin both ways.

2 Cells by origin
=================

The command below gives the origin of each cell of release 1.1. A cell
is in synthesis when release 1.0's floorplan holds its name, in the ECO
when release 1.0's routed layout does not.

::

    python3 scripts/cell_origin.py --def build/cpich_meas_eco1/6_final.def \
        --stage-defs build/cpich_meas/{2_floorplan,3_place,4_cts,5_route}.def \
        --lef $(KIT_LEFS) --steps STEP_LISTS \
        --netlist build/cpich_meas_eco1/checks/final/cpich_meas.v --liberty $(TT_LIBERTY) \
        --output origins.tsv

The table below gives the cells by origin and by the stage that added
them.

================  =========  =====  =====  =====  ===  ======  =======
Origin            Synthesis  Place  CTS    Route  ECO  Total   Share
================  =========  =====  =====  =====  ===  ======  =======
synthesis         77,671     ..     ..     ..     ..   77,671  81.7%
placement repair  ..         8,051  5      12     ..   8,068   8.5%
clock tree        ..         ..     1,132  ..     ..   1,132   1.2%
setup repair      ..         964    1,127  1,184  ..   3,275   3.4%
hold repair       ..         78     2,489  2,233  ..   4,800   5.0%
ECO               ..         ..     ..     ..     177  177     0.2%
total             77,671     9,093  4,753  3,429  177  95,123  100.0%
================  =========  =====  =====  =====  ===  ======  =======

The next table splits the added cells by step. Placement repair is
mostly the buffers that the timing-driven placement keeps. The hold
buffers of the setup repairs' own hold passes are counted as hold
repair.

=====  =========================  ================  =====
Stage  Step                       Origin            Cells
=====  =========================  ================  =====
place  timing-driven placement    placement repair  7,628
place  ``buffer_ports``           placement repair  280
place  ``repair_design``          placement repair  143
place  ``repair_timing -setup``   setup repair      964
place  ``repair_timing -setup``   hold repair       78
cts    memory clock buffers       clock tree        15
cts    tree                       clock tree        1,111
cts    ``lite_clk`` delay         clock tree        6
cts    ``repair_design``          placement repair  5
cts    ``repair_timing -setup``   setup repair      1,127
cts    ``repair_timing -setup``   hold repair       367
cts    ``repair_timing -hold``    hold repair       2,122
route  ``repair_design``          placement repair  12
route  ``repair_timing -setup``   setup repair      1,184
route  ``repair_timing -setup``   hold repair       312
route  ``repair_timing -hold``    hold repair       1,921
=====  =========================  ================  =====

The ``repair_design`` of placement runs with ``scan_en`` free, and
its 143 cells are 93 ``load_slew`` buffers and 50 tie cells, one for
each tied register pin. The second setup repair on global routes added
no cell.

The scan enable and the two synchronised resets are buffered as the
table below gives. A tree is every buffer and inverter reached from the
``scan_en`` port, or from the outputs of the ``reset_sync`` flops, through
buffers and inverters alone.

================  =======  =========  ===========  ======  ====  ===  =============================
Tree              Buffers  Synthesis  Placement    Setup   Hold  ECO  Main masters
                                      repair       repair
================  =======  =========  ===========  ======  ====  ===  =============================
``scan_en``       721      0          684          37      0     0    BUFx5 383, BUFx3 120 (RVT)
``u_core_reset``  66       0          51           12      0     3    INVx1, BUFx3, INVx2, INVx3
``u_lite_reset``  4        1          2            0       1     0    INVx1, BUFx2, BUFx3
================  =======  =========  ===========  ======  ====  ===  =============================

3 Hold buffers
==============

Every hold buffer is a BUFx2 (3,161) or a BUFx4 (1,639) of RVT, named
``hold*``. The kit's delay cells HB1xp67 to HB4xp67 are barred by the
dont-use pattern ``*xp*``, and none is placed. Hold is repaired in the
functional constraints (``read_constraints func``), whose
``set_case_analysis 0`` on ``scan_en`` is in force at every
``repair_timing``. The flow frees ``scan_en`` only around
``repair_design``. Hold is read at the FF corner, with a margin of
15 ps after the tree and 10 ps on global routes. The scan flops keep
their SI hold checks with the enable held at 0, so the functional hold
repair pads the shift paths too. The ECO stage added no hold buffer.

Each buffer's output was followed through buffers and inverters to the
first other pins, and the pins give its class. A buffer whose sinks fall
in two classes is counted as mixed. An endpoint of class other is a gate
input (mostly AO32x1, AND2x2 and OAI22x1) in front of a register, where
the repair found room. No hold buffer drives an output port or a clock
gate enable. The flop to flop class counts D pins, within a unit or
across units alike. Power is the full-load run's.

::

    python3 scripts/hold_endpoints.py --netlist build/cpich_meas_eco1/checks/final/cpich_meas.v \
        --liberty $(TT_LIBERTY) --macros $(MACRO_MASTERS) --origins origins.tsv \
        --instances build/cpich_meas_eco1/checks/power/workload_instances.tsv \
        --ff-liberty $(FF_LIBERTY)

The table below gives the hold buffers by class and stage.

=============  =======  =====  =====  =====  ===  =========  ==========  ========
Class          Buffers  Place  CTS    Route  ECO  Endpoints  Buffers     Power
                                                             per         (mW)
                                                             endpoint
=============  =======  =====  =====  =====  ===  =========  ==========  ========
flop to flop   953      0      284    669    0    600        1.83        0.167
scan shift     3,136    0      1,816  1,320  0    2,305      1.42        0.350
memory input   233      30     169    34     0    139        1.96        0.003
other          284      48     133    103    0    848        1.59        0.003
mixed          194      0      87     107    0    ..         ..          0.010
total          4,800    78     2,489  2,233  0    3,892      ..          0.534
=============  =======  =====  =====  =====  ===  =========  ==========  ========

Two thirds of the hold buffers pad scan shift paths, where a flop's Q
meets its chain neighbour's SI with almost no logic. The chains are cut
by location, west to east within bands, so the likely cause is clock
skew between neighbours on different leaves. The skew of these pairs
was not measured.

The delay cells were set against the present chains at the FF corner,
from the kit's Liberty at 10 ps input slew, each cell driving one of its
own kind. A BUFx2 gives 13.3 ps and a BUFx4 17.8 ps. The RVT delay
cells give 13.3 ps (HB1xp67), 21.8 ps (HB2xp67), 31.3 ps (HB3xp67) and
42.0 ps (HB4xp67). The table below gives the chain delay in front of
each endpoint and the RVT delay cells that would give at least the same
delay at every endpoint alone.

=============  =========  =====  =====  =======  =======  =======  =======
Class          Endpoints  Mean   Worst  HB1xp67  HB2xp67  HB3xp67  HB4xp67
                          (ps)   (ps)
=============  =========  =====  =====  =======  =======  =======  =======
flop to flop   600        27.3   93.6   1,737    1,024    790      732
scan shift     2,305      21.2   106.9  5,609    3,198    2,590    2,487
memory input   139        28.7   57.9   413      253      173      161
other          848        22.6   71.2   2,198    1,304    969      936
total          3,892      ..     ..     9,957    5,779    4,522    4,316
=============  =========  =====  =====  =======  =======  =======  =======

Today's 4,800 buffers are shared, so that the chains in front of the
3,892 endpoints hold about 5,990 buffer places (1.25 per buffer). HB4xp67
cells with no sharing would take 4,316 cells (484 fewer), and with
today's sharing about 4,316 / 1.25 = 3,450 (about 1,350 fewer). The
chains draw 0.534 mW at full load, 0.11 uW a buffer, so the delay cells
can change full-load power by a few tenths of a milliwatt at most. The
delay cells' own power was not measured.

4 Power by kind and unit
========================

``scripts/power_breakdown.py --origins origins.tsv`` splits the logic
that is not clock tree or register into hold buffers (hold repair),
repair buffers (buffers and inverters of placement and setup repair,
port buffers included) and other logic. Without the option its output
is as before, which the idle table of run 22 confirmed byte for byte.
It was run on the project's own instance tables of release 1.1
(``checks/power/{workload,quarter,idle}_instances.tsv``, typical corner)
and the final netlist.

::

    python3 scripts/power_breakdown.py --instances build/cpich_meas_eco1/checks/power/RUN_instances.tsv \
        --netlist build/cpich_meas_eco1/checks/final/cpich_meas.v --liberty $(TT_LIBERTY) \
        --macros $(MACRO_MASTERS) --clocks clk lite_clk --title test=RUN --origins origins.tsv

The table below gives the cell power by kind at the three loads.

==============  ======  ========  ========  ========  =========  =========  =========
Kind            Cells   Full      Quarter   Idle      Full       Quarter    Idle
                        (mW)      (mW)      (mW)      share      share      share
==============  ======  ========  ========  ========  =========  =========  =========
clock buffers   1,132   11.025    6.623     2.877     14.2%      25.2%      32.7%
clock gates     2,003   5.596     2.242     0.676     7.2%       8.5%       7.7%
registers       14,742  18.837    5.551     1.374     24.3%      21.1%      15.6%
hold buffers    4,800   0.534     0.214     0.246     0.7%       0.8%       2.8%
repair buffers  10,567  11.431    3.641     2.250     14.7%      13.8%      25.5%
other logic     61,879  30.225    8.050     1.387     38.9%      30.6%      15.7%
total           95,123  77.648    26.320    8.810     100.0%     100.0%     100.0%
==============  ======  ========  ========  ========  =========  =========  =========

The sign-off power checks of release 1.1 (``signoff-eco1-power-*``) give
the figures below, with cell power as ``power_mw`` less
``macro_power_mw``. Their clock group agrees with the clock buffers and
gates above to 0.8% at full load.

==========  ========  =========  ======  ==========  =============  =======
Run         Total     Macros     Cells   Clock       Sequential     Comb.
            (mW)      (mW)       (mW)    (mW)        (mW)           (mW)
==========  ========  =========  ======  ==========  =============  =======
full load   99.253    22.924     76.330  16.499      18.677         41.154
quarter     47.634    21.679     25.955  8.839       5.509          11.606
idle        30.375    21.408     8.968   3.555       1.382          4.031
==========  ========  =========  ======  ==========  =============  =======

The sign-off cell power is 1.7% below the project's own at full load and
1.8% above it in idle, as the record *Power ratios from two sources*
explains. Scaled to sign-off, 1 mW of the project's own full-load power
is 0.983 mW.

The table below gives the full-load power by unit. The lanes carry 72%
of it, and the sweeper's repair buffers alone draw 5.486 mW.

==================  ======  =====  =========  =====  ======  ======  ======
Unit                Cells   Clock  Registers  Hold   Repair  Other   Total
                            (mW)   (mW)       (mW)   (mW)    (mW)    (mW)
==================  ======  =====  =========  =====  ======  ======  ======
g_lane[*]           58,498  9.114  14.299     0.284  5.008   27.042  55.747
u_sweeper           9,529   1.803  2.953      0.138  5.486   2.289   12.669
u_estimator         9,225   1.880  0.920      0.007  0.100   0.410   3.316
u_cell_filter       7,804   1.532  0.126      0.003  0.019   0.024   1.704
u_ingress           2,734   0.262  0.354      0.062  0.364   0.217   1.259
clock tree, shared  112     1.249  ..         ..     ..      ..      1.249
u_sample_buffer     2,430   0.451  0.038      0.003  0.368   0.210   1.071
u_lite_regs         3,379   0.186  0.099      0.036  0.079   0.021   0.420
u_egress            1,399   0.146  0.046      0.000  0.007   0.011   0.210
resets              13      ..     0.003      ..     ..      ..      0.003
==================  ======  =====  =========  =====  ======  ======  ======

In idle the ingress (3.653 mW) and the sample buffer (1.811 mW) lead,
and the repair buffers draw 2.250 mW there, 1.972 mW of it in these
two units.

``scripts/vt_share.py`` on ``build/cpich_meas_eco1/6_final.def`` counts
19,944 SLVT cells of 95,123 (21.0%), with 29,368 LVT and 45,811 RVT. By
origin the SLVT cells are 14,181 in synthesis (swapped by the setup
repairs), 2,907 in placement repair, 1,722 in setup repair, 1,126 in the
clock tree, 8 in the ECO and none among the hold buffers.

5 Broadcast rows and wide nets
==============================

The sweeper's broadcast registers are its flops whose sinks lie in all
10 lanes, with units taken per lane. Each tree runs from the register
through buffers and inverters to its sinks. Clock nets are left out.

::

    python3 scripts/fanout_trees.py --netlist build/cpich_meas_eco1/checks/final/cpich_meas.v \
        --liberty $(TT_LIBERTY) --macros $(MACRO_MASTERS) --origins origins.tsv \
        --instances build/cpich_meas_eco1/checks/power/RUN_instances.tsv

The table below gives their trees, with the buffers' power at full load
and at quarter load. Of ``row_cur``, 480 of the 512 bits reach all 10
lanes.

==============  =====  =====  =======  =========  =========  ======  ====  =====  ========
Register        Bits   Sinks  Buffers  Synthesis  Placement  Setup   Hold  Full   Quarter
                       per                        repair     repair        (mW)   (mW)
                       bit
==============  =====  =====  =======  =========  =========  ======  ====  =====  ========
``row_cur``     480    15.7   1,831    316        884        624     7     4.496  1.216
``row_prev``    512    15.0   1,738    372        766        599     1     4.071  1.100
``row_index``   8      18.4   18       4          13         0       1     0.018  0.005
``load_now_q``  1      37.0   5        1          2          0       2     0.000  0.000
total           1,001  15.3   3,592    693        1,665      1,223   11    8.586  2.321
==============  =====  =====  =======  =========  =========  ======  ====  =====  ========

The 470 other nets with more than 32 sinks hold 71,378 sinks and 3,610
buffers: 381 of synthesis, 2,601 of placement repair, 554 of setup
repair, 71 of hold repair and 3 of the ECO. These draw 0.945 mW at full
load. The ``scan_en`` tree is the largest of them (721 buffers, 1 uW),
then the sample buffer's ``read_bank_q`` copies (up to 90 buffers each)
and the core reset (66 buffers).

6 Release 1.2 goals
===================

Full-load cell power
--------------------

The goal is at most 72.5 mW under the sign-off power check, 3.83 mW
(5.0%) below release 1.1's 76.33 mW, which is 3.90 mW of the project's
own figure. The table below sets each lever against it.

=================================  ===========  ==========  =========================
Lever                              Power now    Share of    Can it reach the goal
                                   (mW, own)    need        alone
=================================  ===========  ==========  =========================
broadcast row trees (placement     8.586        45% of it   yes, if 45% of the trees'
repair of the broadcast rows)                   removed     power goes
other wide control nets            0.945        ..          no, 24% of the need at most
hold buffers, HB delay cells       0.534        ..          no, 14% at most
SLVT to LVT swaps                  0.200        ..          no, 5% of the need, the
                                   (SLVT                    SLVT leakage
                                   leakage)
power recovery sizing              30.225       13% of it   not estimated
                                   (other
                                   logic)
clock tree (clustering, sizes,     11.025 +     35% of the  not estimated
levels, gate placement)            5.596        buffers     (35% of the buffers)
=================================  ===========  ==========  =========================

The broadcast trees are the one lever that can close the gap alone.
Their 3,592 buffers draw 8.586 mW, 11.1% of the full-load cell power, on
1,001 register bits with 15 sinks each. The 2,888 repair buffers among them
(1,665 of placement repair, 1,223 of setup repair) would have to lose
45% of the trees' power. The other levers together reach at most 1.68
mW (wide nets, hold buffers and SLVT leakage, each removed entirely),
so sizing and the clock tree must give the rest where the rows give
less.

Idle and quarter load
---------------------

The goals are at most 8.97 mW idle and 25.95 mW at quarter load. Release
1.1 signs off at 8.968 mW and 25.955 mW, so idle must not rise by more
than 0.002 mW, and quarter load must fall by 0.005 mW. The broadcast
trees draw 0.032 mW in idle and 2.321 mW at quarter load, so a cut of
them helps quarter load and leaves idle. Idle is set by the clock
buffers (2.877 mW, 32.7%) and by the repair buffers of the ingress
and the sample buffer (1.972 mW), so a clock-tree change must be
judged in idle first.

Placed cells
------------

The goal is at most 92,100 cells, 3,023 below release 1.1's 95,123. The
table below gives the cells that each lever can remove.

========================================  =================  ===============
Lever                                     Cells now          Removable
========================================  =================  ===============
broadcast row trees                       2,888 repair       up to 2,888
                                          buffers
``scan_en`` tree                          684 placement      up to 684
                                          repair
hold repair with HB1xp67..HB4xp67         4,800              484 to about
                                                             1,350
========================================  =================  ===============

With the hold lever at its low end (484) and the ``scan_en`` tree
gone entirely (684), the broadcast trees must lose 3,023 - 484 - 684 =
1,855 of their 2,888 repair buffers (64%). With the hold lever at about
1,350, they must lose 989 (34%). The ``scan_en`` tree cannot go entirely,
because its 16,745 sinks still need a slew for the shift. Hold causes
in skew or scan order act on the 2,305 scan shift endpoints and their
3,136 buffers. A chain order that gives each flop a neighbour on the
same leaf, or some wire, could remove buffers without the delay cells.

SLVT count
----------

Release 1.2 may place no more than 19,944 SLVT cells. Of these 4,629 are
in placement and setup repair, so fewer repair buffers on the rows give
room, and power recovery can swap SLVT to LVT where slack allows. A
change of the clock tree must keep its 1,126 SLVT buffers or count them.

7 Not done
==========

The replay scripts and their per-step lists are scratch and not
committed, since the instrumented copies are not plain stage scripts.
No layout of release 1.2 was built, so every saving above is arithmetic
on release 1.1's counts and power, not a measured result. The power of
the HB delay cells, the gain of power recovery sizing and of clock-tree
changes were not estimated. The flop to flop class was not split into
paths within a unit and across units.
