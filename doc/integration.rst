.. ==========================================================================
.. integration.rst
.. Notes for chip integration of cpich_meas
.. ==========================================================================

=======================
cpich_meas integration
=======================

1 Views
=======

The block is delivered as one hard macro of 333.72 x 169.02 um. Three
releases exist. Release 1.0 is commit 03ffd45. Release 1.1 is an ECO on
release 1.0's routed layout that adds the capture-waiting interrupt and
reads ID 4350_4D02 (interface description, sections 4.2 and 4.5). Its
cell keeps the name ``cpich_meas``, its outline, pins and pin order, so
a top takes it in place of release 1.0 without other change. Release 1.2
implements release 1.1's function again with less power and fewer cells
(specification, section 12). It keeps the cell name, the outline, the
pin shapes, edges and order and the LEF abstract of release 1.1, so the
top's floorplan and routing stay. The top must take again every other
view of release 1.2: its GDS, its Liberty views (the arcs' figures
changed), its netlist, its SPEF and its SDC views, and the scan chain
table of section 6, whose lengths and polarities changed.
Release 1.3, a speed grade on release 1.1's outline, and release 1.4,
a six-lane derivative on an outline and pin positions of its own, are
described in sections 8 and 9.

The hand-off views are built by ``make views`` from release 1.0's
routed database, by ``make eco1-views`` from release 1.1's and by
``make r12-views`` from release 1.2's, as listed in the table below. The
LEF and the four Liberty views of each release are committed in views/,
and every whole sign-off run checks that each release rebuilds them. The
others are built only. Release 1.1's files carry the prefix
``cpich_meas_eco1`` (views/cpich_meas_eco1.lef,
views/cpich_meas_eco1_ss.lib and so on), and release 1.2's the prefix
``cpich_meas_1_2``.

==================  ===================================  ==================================
View                Contents                             Where
==================  ===================================  ==================================
GDS                 the merged layout of the block, on   build only
                    the kit's layers alone
LEF                 the abstract: size, pins, one        views/cpich_meas.lef
                    obstruction a layer on M1 to M7
Liberty SS          timing model at SS, 0.63 V, 100 C    views/cpich_meas_ss.lib
Liberty FF          timing model at FF, 0.77 V, 0 C      views/cpich_meas_ff.lib
Liberty shift SS    shift-mode timing model at SS        views/cpich_meas_shift_ss.lib
Liberty shift FF    shift-mode timing model at FF        views/cpich_meas_shift_ff.lib
netlist             the scan-inserted netlist, without   build only
                    taps and fillers
SPEF                the extracted parasitics, one file   build only
                    a corner
SDC                 one file for each mode (``func``,    build only
                    ``shift``)
==================  ===================================  ==================================

Each Liberty view is written in a session with one corner and one mode
loaded, from the mode's constraints without their driving cell, so that
neither corner's delays nor the block's own input drive enter the other.
Each SDC view holds its mode's whole constraints. The views do not
contain the following.

* The functional Liberty views hold ``scan_en`` at 0, so it has no arc
  there. The shift views model the scan ports at the shift period and
  leave ``scan_en`` free, so that they carry its setup and hold (section
  6). Capture is timed with the functional views.
* The paths between ``clk`` and ``lite_clk`` lie wholly inside the
  block, so no Liberty arc shows them (section 3).
* The Liberty holds no power data. The power figures of section 7 are
  for the top's budget.
* The memories' timing rests on a typical-only model. Every figure that
  depends on it is an estimate (section 4).

The run record of the views read back as the top reads them is in
runs/, with the ports probed and the tolerances.

2 Pins
======

The pins lie on the edges given in the table below, on the layers of
the LEF. Pins are 24 nm wide and sit at least 0.192 um apart, and
4.32 um of each corner is kept free.

=====================  =====  =======  ======  =========================
Interface              Pins   Edge     Layer   Clock
=====================  =====  =======  ======  =========================
``s_axis_*``           67     west     M4      clk
``scan_en``,           17     west     M4      clk, lite_clk (chain 15)
``scan_in[15:0]``
``m_axis_*``           67     east     M4      clk
``scan_out[15:0]``     16     east     M4      clk, lite_clk (chain 15)
``s_axil_*``           120    north    M5      lite_clk
``irq``                1      north    M5      lite_clk
``clk``, ``lite_clk``  2      north    M5      ..
``rst_n``,             2      north    M5      clk, lite_clk
``lite_rst_n``
``VDD``, ``VSS``       ..     top      M8, M9  ..
=====================  =====  =======  ======  =========================

The interface document gives each port's direction, clock and budget.

3 Clocks
========

``lite_clk`` must be ``clk`` divided by 2, with its rising edges on every
other rising edge of ``clk``. The block times every path between the two
clocks as a synchronous path, and needs no synchronizer between them.
The skew between the ``clk`` and ``lite_clk`` pins of the block must stay
within 15 ps at every corner. The block's constraints add this skew to
the uncertainty of the paths between the two clocks, which lie wholly
inside the block and are absent from its Liberty model, so the top's own
timing run cannot see them. The top must therefore check the skew of the
two clock pins itself, at each corner.

The clock trees of the two clocks are balanced to each other inside the
block. Their insertion delays at SS stand in the table below, from the
final layout of the release.

==================  ================  ===============================
Clock               Insertion (SS)    Skew (SS)
==================  ================  ===============================
``clk``             321.3 ps          34.7 ps
``lite_clk``        310.7 ps          8.7 ps against ``clk``
==================  ================  ===============================

The Liberty views carry the clock pins' insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the top's
tree builder can balance to.

4 Port timing
=============

Inputs are constrained as driven by a BUFx4_ASAP7_75t_R and outputs as
loaded with 5 fF. Each budget counts from the mean clock arrival at the
block's registers, as the table below gives in functional mode.

=========================================  ========  =====================
Ports                                      Clock     Budget, in and out
=========================================  ========  =====================
``s_axis_*``                               clk       370 ps
``m_axis_*``                               clk       300 ps
``s_axil_*``, ``irq``                      lite_clk  600 ps
``rst_n``                                  clk       50% of the period
``lite_rst_n``                             lite_clk  50% of the period
=========================================  ========  =====================

Every port's hold budget is 0 ps. The Liberty views give, at their
corner, a setup and a hold check for every input against its clock and
a clock-to-output arc with early and late times for every output. Those
figures come from the routed layout and include the block's own clock
insertion.

The table below gives, for each interface, the largest setup and
hold checks of its probed inputs and the latest and earliest
clock-to-output times of its probed outputs, as the Liberty views hold
them, in ps from the block's clock pin.

==================  ======  ======  ======  ======  ======  ======  ======  ======
Interface           SS                              FF
------------------  ------------------------------  ------------------------------
..                  Setup   Hold    Late    Early   Setup   Hold    Late    Early
==================  ======  ======  ======  ======  ======  ======  ======  ======
``s_axis_*``        22.7    108.3   487.3   420.0   -32.0   93.4    301.3   261.0
``m_axis_*``        86.8    125.3   455.3   337.0   11.0    101.3   260.6   203.6
``s_axil_*``,       -68.6   210.1   499.8   400.7   -55.9   126.8   262.8   215.0
``irq``
``rst_n``           -40.4   119.0   ..      ..      -60.4   106.4   ..      ..
``lite_rst_n``      -113.5  201.4   ..      ..      -77.8   123.1   ..      ..
==================  ======  ======  ======  ======  ======  ======  ======  ======

The input checks include the block's 5% OCV derate. The clock-to-output
arcs do not, and the top must derate them as it derates its own cells
(0.95 early, 1.05 late), which brings them to the block's own routed
figures within 1 ps. Clock uncertainty is in neither. The top must time
the block with propagated clocks, because the arcs count from the
clock pin and include the block's clock insertion.

Release 1.1's cones read release 1.0's registers, so some released
nets carry more load. Of the 24 probed ports, ``scan_out[0]`` leaves up
to 6.5 ps later at SS (3.0 ps at FF) and ``s_axis_tready`` up to 3.0 ps
later (1.6 ps at FF) in release 1.1's views. The other probed figures
differ by less than 1 ps, and the table above holds for both releases
within that margin.

The memory macros have a typical view only, and the constraints derate
their arcs and checks by 10% at every corner. No port's arc passes a
memory, so no figure of the Liberty views rests on that model. Inside
the block, the slacks of the paths that start or end at a memory pin
are estimates. At the release the worst of them are +65.2 ps setup at
SS and +21.7 ps hold at FF, against +11.2 ps and +13.1 ps for the other
paths.

5 Resets
========

Both resets are synchronous to their own clock at the pin and are
registered once inside. ``rst_n`` must be held low for at least 8
``clk`` cycles and ``lite_rst_n`` for at least 4 ``lite_clk`` cycles.
Either reset may be applied alone. The specification, section 4, gives
what each does.

6 Scan
======

The block holds 16 scan chains of muxed scan flops, which the top's test
logic drives through ``scan_in[15:0]`` and ``scan_out[15:0]``.
``scan_en`` is active high: 1 shifts and 0 captures, and it must be 0 in
functional mode. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``lite_clk``, so no chain crosses a clock and none needs a lockup
latch. The block's flops have no asynchronous reset.

The chains of release 1.0 are listed in the table below. A chain of odd
length inverts, because each scan flop stores its scan input inverted.

==========  ============  ==========  ==========
Chains      Clock         Flops       Polarity
==========  ============  ==========  ==========
0, 2 .. 12  ``clk``       976 each    true
1, 3 .. 13  ``clk``       977 each    inverting
14          ``clk``       977         inverting
15          ``lite_clk``  93          inverting
==========  ============  ==========  ==========

Release 1.1 adds one flop (``u_lite_regs.capture_irq_enable``) to chain
2, between ``irq_enable[0]`` and ``irq_enable[1]``. Chain 2 then holds
977 flops and inverts, as chains 1, 3 .. 13 and 14 do, and the longest
chain stays at 977. The top's test patterns for chain 2 change with it:
one more shift cycle and the opposite polarity at ``scan_out[2]``. Every
other chain keeps its length, order and polarity.

Release 1.2 stitches its own chains. Each chain holds the flops of a
band of the layout, as in release 1.0, and after the tree its flops are
put in order by clock net and arrival, so the order of the flops within
a chain is new. Its head stays the flop nearest its ``scan_in`` pin and
its tail the flop nearest its ``scan_out`` pin. The table below gives
release 1.2's chains, which the top's test patterns must take again.

==================================  ============  ==========  ==========
Chains                              Clock         Flops       Polarity
==================================  ============  ==========  ==========
0, 2, 5, 7, 10, 12                  ``clk``       976 each    true
1, 3, 4, 6, 8, 9, 11, 13, 14        ``clk``       977 each    inverting
15                                  ``lite_clk``  93          inverting
==================================  ============  ==========  ==========

Shift is timed at 5 ns on both clocks (200 MHz), with ``scan_en`` at 1
by case analysis, by the shift SDC of the views
(``cpich_meas_shift.sdc``). Every scan port's budget in shift is 50% of
the period. Capture runs in functional mode. The project's scan check
shifts a pattern through every chain of the routed netlist.

The shift Liberty views give each ``scan_in`` bit a setup and a hold
check and each ``scan_out`` bit a clock-to-output arc against its
chain's clock, and ``scan_en`` a setup and a hold check against both
clocks. They are written with ``scan_en`` free, because at 1 it would
have no arc. The top's shift mode must therefore hold it at 1 itself,
and the enable's own path is timed against these checks in a mode that
lets it free.

7 Power
=======

The block has one supply pair, VDD and VSS. Its grid ends in the top's
pattern on M8 and M9, which are the block's supply pins, as the table
below gives. Positions are the straps' lower or left edges from the
die's lower left corner, and the pattern repeats at the pitch across
the die.

=====  ==========  ========  ========  ==========  ==========
Layer  Direction   Width     Pitch     First VSS   First VDD
=====  ==========  ========  ========  ==========  ==========
M8     horizontal  1.60 um   21.60 um  y 3.36 um   y 5.96 um
M9     vertical    1.60 um   21.60 um  x 3.36 um   x 5.96 um
=====  ==========  ========  ========  ==========  ==========

The top's M8 and M9 straps must continue this pattern across the block.
The static IR drop inside the block is at most 2% of the supply for
each rail, counted from the M9 points where the top's bumps land.
Because the drops of the levels add, the top's own share of the chip's
IR budget must leave room for the block's 2%.

The power figures for the top's budget are given in the table below,
at the typical corner (TT, 0.7 V, 25 C), over each run's power window.
Cell power comes from the bench's runs on the routed netlist with the
extracted parasitics, from two sources: the project's own gate-level
runs and the sign-off command's power check. Macro power is the
sign-off analysis's own figure for the fifteen macros, which includes
the specified 1.5 mW for each 256x128 macro and 0.8 mW for each of the
other two (21.1 mW in all).

=========  ==================  =========  ==========  ========
Load       Run                 Cells,     Cells,      Macros
                               own (mW)   sign-off    (mW)
                                          (mW)
=========  ==================  =========  ==========  ========
full       ``+test=workload``  77.63      76.32       22.93
quarter    ``+test=quarter``   26.31      25.94       21.68
idle       ``+test=idle``      8.80       8.96        21.41
=========  ==================  =========  ==========  ========

Release 1.2's figures are given in the table below, from the same runs
on its own routed netlist, as its whole sign-off (run 36) gave them.

=========  ==================  =========  ==========  ========
Load       Run                 Cells,     Cells,      Macros
                               own (mW)   sign-off    (mW)
                                          (mW)
=========  ==================  =========  ==========  ========
full       ``+test=workload``  76.59      75.20       22.65
quarter    ``+test=quarter``   25.32      24.95       21.60
idle       ``+test=idle``      7.04       7.33        21.37
=========  ==================  =========  ==========  ========

Leakage is under 0.4 mW of each cell figure at the typical corner. The
runs record on the power sources gives their difference and the idle
breakdown.

8 Release 1.3
=============

Release 1.3 is release 1.1's function at 1.5 GHz (specification, section
13). It keeps the cell name, the outline, the pin shapes, edges and
order and the LEF abstract of release 1.1, so the top's floorplan and
routing stay, and every port behaves as in release 1.1 cycle by cycle
but for the reset edge of the specification's section 13.3. Its
committed LEF equals release 1.1's but for the first line. The top must
take again every other view: the GDS, the Liberty views
(``cpich_meas_1_3`` prefix in views/, built by ``make r13-views``), the
scan-inserted netlist, the SPEF, the SDC views of both modes, and the
items below.

The clocks of release 1.3 are given in the table below. ``lite_clk``
must still be ``clk`` divided by 2 from one source, with rising edges
aligned and the same 15 ps of skew between the two pins at most. The
insertion delays are those of the final layout at SS (run 59).

==============  ===========  ================  ===============================
Clock           Period       Insertion (SS)    Skew (SS)
==============  ===========  ================  ===============================
``clk``         666.6 ps     301.3 ps          26.8 ps
``lite_clk``    1,333.2 ps   302.1 ps          13.2 ps against ``clk``
scan shift      5 ns         ..                ..
==============  ===========  ================  ===============================

The port budgets of section 4 keep their values in ps (370, 300 and
600 ps). ``rst_n`` and the ``clk`` scan ports now take 333.3 ps, half of
the shorter period, and ``lite_rst_n`` 666.6 ps.

Release 1.3 holds 15,766 flops, 1,024 more than release 1.1, and
stitches its own chains as release 1.2 does, with each head the flop
nearest its ``scan_in`` pin and each tail the flop nearest its
``scan_out`` pin. The table below gives the chains, which the top's test
patterns must take again. A load takes 1,045 shift cycles at 5 ns.

==================================  ============  ==========  ==========
Chains                              Clock         Flops       Polarity
==================================  ============  ==========  ==========
0, 7                                ``clk``       1,044 each  true
1 to 6, 8 to 14                     ``clk``       1,045 each  inverting
15                                  ``lite_clk``  93          inverting
==================================  ============  ==========  ==========

9 Release 1.4
=============

Release 1.4 is release 1.1's function with six lanes on an outline of
its own (specification, section 14). It keeps the cell name
``cpich_meas``, the register map, the ports and their behaviour, the
clocks, the port budgets, the pin names, layers and edges and the order
of the pins along each edge. PARAMS reads 6 lanes and 86 sweeps, and
the ID stays 4350_4D02. The top must take every view again, with the
prefix ``cpich_meas_1_4`` in views/ (built by ``make r14-views``), and
the items of this section. The figures come from run 60, the layout
that the release builds, unless named.

9.1 Outline and pins
--------------------

The die is 313.20 x 158.76 um (49,723.6 um2), with a core of 308.88 x
154.44 um and a margin of 2.16 um on every side. The supply pattern on
M8 and M9 is that of section 7: straps of 1.60 um at a pitch of 21.60
um, the first VSS strap at 3.36 um and the first VDD strap at 5.96 um
from the die's lower left corner. The pins keep release 1.1's shapes
and layers, and the pins of each edge are spread evenly over that edge
in release 1.1's order. The table below gives every signal pin by edge,
with the centre of the first and the last pin of each run and the
pitch in um from the die's lower left corner. West and east run from
south to north, north from west to east.

.. Table generated by scripts/pin_edges.py from run 60's build/cpich_meas_1_4/6_final.def

=====  ========================  =====  ==========  =========  ============
Edge   Pins                      Layer  First (um)  Last (um)  Pitch (um)
=====  ========================  =====  ==========  =========  ============
west   ``s_axis_tvalid``         M4     87.660
west   ``s_axis_tlast``          M4     88.428
west   ``s_axis_tready``         M4     89.244
west   ``s_axis_tdata[63:0]``    M4     90.060      140.460    0.768, 0.816
west   ``scan_en``               M4     141.228
west   ``scan_in[15:0]``         M4     142.044     154.044    0.768, 0.816
north  ``s_axil_awprot[2]``      M5     42.396
north  ``s_axil_awprot[1]``      M5     118.524
north  ``clk``                   M5     156.588
north  ``s_axil_awaddr[9:2]``    M5     157.212     165.948    1.248
north  ``s_axil_awaddr[15]``     M5     167.196
north  ``s_axil_awaddr[13]``     M5     168.444
north  ``rst_n``                 M5     169.692
north  ``s_axil_awaddr[12:10]``  M5     170.940     173.436    1.248
north  ``s_axil_araddr[9:7]``    M5     174.684     177.180    1.248
north  ``s_axil_araddr[4]``      M5     178.428
north  ``s_axil_araddr[6:5]``    M5     179.676     180.924    1.248
north  ``s_axil_araddr[13]``     M5     182.172
north  ``s_axil_araddr[11:10]``  M5     183.420     184.668    1.248
north  ``s_axil_araddr[12]``     M5     185.916
north  ``s_axil_araddr[3]``      M5     187.164
north  ``s_axil_araddr[15:14]``  M5     188.412     189.660    1.248
north  ``s_axil_araddr[2]``      M5     190.908
north  ``s_axil_awaddr[14]``     M5     192.156
north  ``irq``                   M5     193.404
north  ``s_axil_wready``         M5     194.652
north  ``s_axil_wdata[8]``       M5     195.900
north  ``s_axil_bready``         M5     197.148
north  ``s_axil_wdata[10]``      M5     198.396
north  ``s_axil_arvalid``        M5     199.644
north  ``s_axil_awvalid``        M5     200.892
north  ``s_axil_bvalid``         M5     202.140
north  ``s_axil_rready``         M5     203.388
north  ``lite_rst_n``            M5     204.636
north  ``s_axil_arready``        M5     205.884
north  ``s_axil_rvalid``         M5     207.132
north  ``s_axil_wdata[30]``      M5     208.380
north  ``s_axil_bresp[1]``       M5     209.628
north  ``s_axil_rresp[1]``       M5     210.876
north  ``s_axil_wdata[31]``      M5     212.124
north  ``s_axil_wdata[7]``       M5     213.372
north  ``s_axil_wdata[9]``       M5     214.620
north  ``s_axil_bresp[0]``       M5     215.868
north  ``s_axil_rresp[0]``       M5     217.116
north  ``s_axil_wdata[11:12]``   M5     218.364     219.612    1.248
north  ``s_axil_wdata[0]``       M5     220.860
north  ``s_axil_wdata[13]``      M5     222.108
north  ``s_axil_wdata[1:6]``     M5     223.356     229.596    1.248
north  ``s_axil_wstrb[0:3]``     M5     230.844     234.588    1.248
north  ``s_axil_wvalid``         M5     235.836
north  ``s_axil_wdata[27]``      M5     237.084
north  ``s_axil_wdata[29:28]``   M5     238.332     239.580    1.248
north  ``s_axil_awready``        M5     240.828
north  ``s_axil_wdata[18]``      M5     242.076
north  ``lite_clk``              M5     243.324
north  ``s_axil_wdata[25:24]``   M5     244.572     245.820    1.248
north  ``s_axil_wdata[26]``      M5     247.068
north  ``s_axil_wdata[22:21]``   M5     248.316     249.564    1.248
north  ``s_axil_wdata[23]``      M5     250.812
north  ``s_axil_wdata[20:19]``   M5     252.060     253.308    1.248
north  ``s_axil_wdata[14]``      M5     254.556
north  ``s_axil_wdata[16:15]``   M5     255.804     257.052    1.248
north  ``s_axil_wdata[17]``      M5     258.348
north  ``s_axil_rdata[9:7]``     M5     259.596     262.092    1.248
north  ``s_axil_rdata[4]``       M5     263.340
north  ``s_axil_rdata[25]``      M5     264.588
north  ``s_axil_rdata[23:22]``   M5     265.836     267.084    1.248
north  ``s_axil_rdata[13:12]``   M5     268.332     269.580    1.248
north  ``s_axil_rdata[10]``      M5     270.828
north  ``s_axil_rdata[21]``      M5     272.076
north  ``s_axil_rdata[11]``      M5     273.324
north  ``s_axil_rdata[20]``      M5     274.572
north  ``s_axil_rdata[24]``      M5     275.820
north  ``s_axil_rdata[1]``       M5     277.068
north  ``s_axil_rdata[6]``       M5     278.316
north  ``s_axil_rdata[15]``      M5     279.564
north  ``s_axil_rdata[5]``       M5     280.812
north  ``s_axil_rdata[26]``      M5     282.060
north  ``s_axil_rdata[18:17]``   M5     283.308     284.556    1.248
north  ``s_axil_rdata[0]``       M5     285.804
north  ``s_axil_rdata[14]``      M5     287.052
north  ``s_axil_rdata[16]``      M5     288.300
north  ``s_axil_rdata[19]``      M5     289.548
north  ``s_axil_rdata[27:29]``   M5     290.796     293.292    1.248
north  ``s_axil_rdata[2]``       M5     294.540
north  ``s_axil_rdata[30:31]``   M5     295.788     297.036    1.248
north  ``s_axil_rdata[3]``       M5     298.284
north  ``s_axil_awprot[0]``      M5     299.532
north  ``s_axil_awaddr[1:0]``    M5     300.780     302.028    1.248
north  ``s_axil_arprot[2:0]``    M5     303.276     305.772    1.248
north  ``s_axil_araddr[1:0]``    M5     307.020     308.268    1.248
east   ``m_axis_tdata[63:0]``    M4     87.660      138.636    0.768, 0.816
east   ``m_axis_tlast``          M4     139.452
east   ``m_axis_tready``         M4     140.268
east   ``m_axis_tvalid``         M4     141.084
east   ``scan_out[15:0]``        M4     141.900     154.044    0.768, 0.816
=====  ========================  =====  ==========  =========  ============

Pins sit on the west and east edges from 87.66 um up, above the memory
row, and the north edge holds the AXI4-Lite pins, the clocks and the
resets in release 1.1's order. The top's channels to the block must
follow these positions, since every pin moved with the outline.

9.2 Clocks and port timing
--------------------------

The clocks, budgets, drive and load are those of sections 3 and 4:
``clk`` at 740.7 ps, ``lite_clk`` at exactly twice that and aligned to
it, and the same 15 ps of skew at most between the two pins. The table
below gives the insertion delays of the final layout at SS from the
project's clock check.

==============  ===========  ================  ===============================
Clock           Period       Insertion (SS)    Skew (SS)
==============  ===========  ================  ===============================
``clk``         740.7 ps     301.3 ps          36.9 ps
``lite_clk``    1,481.4 ps   293.9 ps          14.2 ps against ``clk``
scan shift      5 ns         ..                ..
==============  ===========  ================  ===============================

The table below gives, as the release's Liberty views hold them, the
largest setup and hold checks of each interface's probed inputs and the
latest and earliest clock-to-output times of its probed outputs, in ps
from the block's clock pin (functional views).

==================  ======  ======  ======  ======  ======  ======  ======  ======
Interface           SS                              FF
------------------  ------------------------------  ------------------------------
..                  Setup   Hold    Late    Early   Setup   Hold    Late    Early
==================  ======  ======  ======  ======  ======  ======  ======  ======
``s_axis_*``        44.5    80.2    452.8   384.5   -25.7   89.3    277.4   240.4
``m_axis_*``        116.7   111.0   468.0   348.5   27.9    99.5    262.6   207.7
``s_axil_*``,       11.8    168.2   571.0   416.0   -25.8   113.7   291.5   224.0
``irq``
``rst_n``           2.9     106.3   ..      ..      -23.5   90.0    ..      ..
``lite_rst_n``      -55.0   139.4   ..      ..      -57.3   102.8   ..      ..
==================  ======  ======  ======  ======  ======  ======  ======  ======

Every port's hold budget is 0 ps from the mean clock arrival at the
block's registers, which at FF lies 164 ps after the ``clk`` pin and
160 ps after the ``lite_clk`` pin (the sign-off command's reference
pins on run 60's layout). The hold slacks below assume that the top's
registers launch the inputs at that arrival or later and that nothing
on the top's side is faster than the budget. The table gives the worst
slack of each interface's paths in functional mode, from ``make
r14-port-slack`` on run 60's layout (the scan row from the shift mode).

==================  ===================  ===================
Interface           Setup, SS (ps)       Hold, FF (ps)
==================  ===================  ===================
``s_axis_*``        +41.1                +42.7
``m_axis_*``        +43.8                +34.4
``s_axil_*``,       +544.8               +18.4
``irq``
``rst_n``           +86.3                +44.2
``lite_rst_n``      +482.9               +35.3
scan ports, shift   +2,178.3             +29.8
==================  ===================  ===================

The AXI4-Lite inputs hold the smallest margin, +18.4 ps at FF, 12 ps
over the flow's repair margin of 6 ps. A top whose ``lite_clk`` reaches
its AXI4-Lite master more than 18 ps before the block's registers, or whose flat timing reads the block's
hold a few ps worse than the block alone, must add delay on those
inputs at the top.

9.3 Scan
--------

Release 1.4 holds 11,470 flops and stitches its chains as release 1.2
does, each head the flop nearest its ``scan_in`` pin and each tail the
flop nearest its ``scan_out`` pin. The table below gives the chains,
which the top's test patterns must take again. A load takes 759 shift
cycles at 5 ns.

==================================  ============  ==========  ==========
Chains                              Clock         Flops       Polarity
==================================  ============  ==========  ==========
0, 1, 3, 5, 7, 9, 11, 13            ``clk``       758 each    true
2, 4, 6, 8, 10, 12, 14              ``clk``       759 each    inverting
15                                  ``lite_clk``  93          inverting
==================================  ============  ==========  ==========

9.4 Power
---------

The table below gives release 1.4's power at the typical corner over
each run's power window, from the bench's runs on the routed netlist at
740.7 ps with the extracted parasitics. The project's own figures come
from its gate-level runs (run 60, ``make r14-checks``), and the sign-off
figures from the sign-off power check of each load (run 60, ``make
power-signoff``). Macro power is the sign-off analysis's own figure for
the fifteen macros.

=========  ==================  =========  ==========  ========
Load       Run                 Cells,     Cells,      Macros
                               own (mW)   sign-off    (mW)
                                          (mW)
=========  ==================  =========  ==========  ========
full       ``+test=workload``  49.66      48.77       23.03
quarter    ``+test=quarter``   17.65      17.42       21.67
idle       ``+test=idle``      5.88       5.84        21.42
=========  ==================  =========  ==========  ========

The static IR drop inside the block, counted from the M9 straps as
section 7 gives, is 1.27% on VDD and 0.97% on VSS under the sign-off IR
check at full load (run 62, the whole sign-off of run 60's layout). The
block thus takes 63% of its 2% budget on VDD and 48% on VSS, and the
top's own share of the chip's IR budget must leave room for that.

9.5 What differs from release 1.1 at the top
--------------------------------------------

The table below lists what the top must change when it takes release
1.4 in place of release 1.1.

=====================  ===================================  ===================================
Item                   Release 1.1                          Release 1.4
=====================  ===================================  ===================================
outline                333.72 x 169.02 um                   313.20 x 158.76 um
pin positions          release 1.1's                        moved with the outline, same
                                                            layers, edges and order (9.1)
lanes, PARAMS          10 lanes, 52 sweeps                  6 lanes, 86 sweeps
latency bound          10,176 cycles                        16,160 cycles (176 x 86 + 1,024)
scan chains            976 and 977 flops, 977 shifts        758 and 759 flops, 759 shifts
full-load cell power   77.65 mW own, 76.33 mW sign-off      36% less, own and sign-off (9.4)
views                  ``cpich_meas_eco1`` prefix           ``cpich_meas_1_4`` prefix
``rst_n`` edge         as released                          ``s_axis_tready`` and
                                                            ``m_axis_tvalid`` fall one ``clk``
                                                            edge earlier (specification,
                                                            section 4)
=====================  ===================================  ===================================

The clocks, budgets, register map, records and reset lengths do not
change, so the top's constraints and software stay as for release 1.1.
