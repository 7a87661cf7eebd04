.. ==========================================================================
.. views_readback.rst
.. Hand-off views read back, and slack at the memory pins
.. ==========================================================================

================================
Views read back and memory paths
================================

1 Views read back
=================

``make views-check`` reads each hand-off view back in the tool that a top
would use and compares it with the routed layout (``6_final``). Its
first run, on the views of the layout of commit deb2b3b, found three
faults (sections 1.1 and 1.3), and the figures of its last run come from
the layout of commit 0c7f5a3 (run 13), which run 14 rebuilt exactly. The LEF
is read by the place-and-route tool and compared with the DEF and with
the pin edges of the specification, section 6. The netlist is linked
against the kit's LEF and Liberty and the memories, and each corner's
SPEF is read onto it. Each Liberty view is read by the place-and-route
tool and by OpenSTA. OpenSTA also times a top that holds one instance of
the block, and its figures for 24 probe ports are compared with the
block's own routed timing at the same corner. Each corner is timed in a
session of its own, with the functional constraints less
``set_driving_cell``, as the views were written.

The results of the first and the last run are given in the table below.

=========  =======================================  =====================  ==========================
View       Check                                    First run (deb2b3b)    Last run (0c7f5a3)
=========  =======================================  =====================  ==========================
LEF        size equals the DEF die                  pass                   pass, 333.72 x 169.02 um
LEF        every port is a pin, none extra          pass                   pass, 292 signal pins
LEF        pin shapes equal the DEF's               pass                   pass
LEF        pins on the specified edges              pass                   pass, west 84, east 83,
                                                                           north 125
LEF        VDD and VSS pins on M8 and M9            M9 only                pass, 24 shapes each
LEF        OBS covers M1 to M7 less pin access      fail on every layer    pass, 0 um2 open
LEF        no OBS over a pin on its layer           fail, 284 of 294 pins  pass, 0 pins covered
netlist    links with no unresolved cell            pass, 96,548           pass, 95,007 instances
SPEF SS    every loaded net annotated               pass                   pass
SPEF FF    every loaded net annotated               pass                   pass
Liberty    reads in both tools, SS and FF           pass                   pass
Liberty    an arc or check at every port            pass, 279 of 292       pass, 279 of 292 (1.2)
Liberty    input setup and hold of the probe        pass, within 0.02 ps   pass, within 0.63 ps
Liberty    output delay of the probe                fail, 5% apart         pass, within 0.78 ps (1.3)
=========  =======================================  =====================  ==========================

Scan ports have no edge in the specification. The DEF places
``scan_en`` and ``scan_in`` on the west edge and ``scan_out`` on the east
edge, and the LEF agrees. The other groups are checked against the
specification, and the DEF is checked against it as well.

1.1 Obstructions
----------------

In the first run the LEF left 6,000 um2 to 28,800 um2 of each layer from
M1 to M7 open, against a die of 56,405 um2. Its obstructions were the
block's own shapes, grown and merged, so the open area lay between them
(M5 to M7 about half open) and along the 2.16 um margin outside the
core. A top router could then route through the block. Every signal pin
also lay under an obstruction of its own layer, because the abstract
grows the pin's own wire over it, and each M9 supply stripe was repeated
as an obstruction. The check allows 0.5 um around each pin to stay open.

Three other abstracts of the same layout were written into a scratch
folder and checked, as the following table shows. None of them passed.

=============================================  ==========================  ===============
Abstract option                                Open on M1 to M7            Pins under OBS
=============================================  ==========================  ===============
default (the first hand-off view)              6,019 to 28,792 um2          284
``-edge_detail 1.0``                           about 1,000 um2, a ring      284
``-edge_detail 0.1``                           about 100 um2, a ring        284
``-bloat_occupied_layers``                     none                         294
=============================================  ==========================  ===============

``-bloat_occupied_layers`` also covered all of M8 and M9, pins included,
and the flow's grid gave supply pins on M9 only. The views are now
written with ``-bloat_occupied_layers``, and ``flow/finish_views.py``
keeps its obstructions on M1 to M7 alone and cuts each signal pin out of
its own layer with 24 nm around it. The grid makes its pins on M8 and
M9. In the last run no area of M1 to M7 is open and no pin is covered,
and the supply pins have 8 M8 and 16 M9 shapes each.

1.2 Ports without an arc
------------------------

The Liberty has no arc or check on 11 ports. Ten are inputs that the
interface ignores (``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``,
``s_axil_arprot`` and ``s_axil_awprot``). ``scan_en`` is held at 0 by the
functional constraints, so it has no arc either. These ports are allowed
by name in the Makefile (``NO_ARC_PORTS``). Each clock pin carries only
its own width, period and clock-tree-path arcs.

1.3 Probe of the timing model
-----------------------------

The figures compared are those that the model states. For an input this
is the setup or hold margin against the capturing clock: data delay less
clock delay plus the register's check, counted from the clock port, for
each edge of the port. For an output it is the latest and the earliest
arrival from the launching clock at a load of 5 fF. Clock uncertainty
and port delays drop out of both sides.

The tolerance is 1 ps. The Liberty rounds its values to 0.01 ps. The
input checks are scalar at zero slew, which both sessions use. The
output delays are read from a table over load, and OpenSTA adds the
model pin's capacitance to the 5 fF (5.21 fF for ``irq``), which is the
routed session's own load. The remaining error is therefore the linear
interpolation between table points. After the ratio below is taken out,
the outputs differ by 0.2 to 0.5 ps. Note that the top must time the
block with propagated clocks. With ideal clocks OpenSTA takes the
block's clock-tree-path delay off every output arc (for example 148 ps
in place of 427 ps for ``irq``).

All 48 input figures agree, at most 0.02 ps apart. All 48 output figures
miss. The model's late output delays are the routed ones divided by
1.05, and its early ones the routed ones divided by 0.95. The Liberty
therefore leaves the constraints' cell and net derates off its output
arcs, while its input checks keep them. Some rows from the report are
given below.

::

        port               check  clock     edge     routed     model    diff  ratio
  FAIL  m_axis_tdata[63]   late   clk       fall     541.60    516.17  -25.43  1.049
  FAIL  m_axis_tdata[63]   early  clk       rise     455.12    478.84   23.72  0.950
  FAIL  irq                late   lite_clk  rise     448.35    427.24  -21.11  1.049
  PASS  s_axis_tvalid      setup  clk       fall     -72.93    -72.93    0.00  1.000
  PASS  s_axis_tvalid      hold   clk       fall     151.36    151.36    0.00  1.000

At SS the outputs are 21 to 25 ps later in the block than in its model,
and 20 to 24 ps earlier on the early side. At FF the figures are 11 to
14 ps. A top that read these views without a derate of its own would
see clock-to-output times optimistic by about 5% for both setup and
hold. A top times the block's arcs with its own OCV derate, as it times
any cell, so the probe's model session now applies the block's cell
derates (0.95 early, 1.05 late) to the top, as the integration notes
require. In the last run every figure agrees within 0.78 ps at SS and
0.45 ps at FF, and the Liberty's header says which arcs hold the derate.

1.4 What the views do not contain
---------------------------------

The following table lists what each view leaves out.

=========  ==================================================================
View       Not contained
=========  ==================================================================
LEF        antenna data
Liberty    the shift mode, since the functional model is written from the
           functional constraints alone, so ``scan_en`` has no arc (the
           shift views of section 3 model shift)
Liberty    the paths between ``clk`` and ``lite_clk``, which lie wholly
           inside the block
Liberty    clock uncertainty, and the derates on the output arcs (1.3)
Liberty    timing through the memories, since no port's arc passes one
Liberty    power, as the file has VDD and VSS ``pg_pin`` groups and a
           power unit, but no leakage or internal power
netlist    taps and fill, and the supply ports
SPEF       corner data of its own, since both files hold the same wires
           from the one set of extraction rules (they differ only in node
           numbers)
=========  ==================================================================

Both SPEF files leave 460 drivers unannotated. Each drives a net with no
load (the unused ``CON`` outputs of full adders), which has no wire to
extract. The check counts these apart and passes only when every loaded
net is annotated.

1.5 Checks seen to fail
-----------------------

Each part of the check was run once on a copy of the views in the
scratch folder with one fault put in. Every run exited 1, as the table
below shows. The obstruction and output-delay checks also failed on the
first run's real views.

====================================================  ==========================================
Fault                                                 Reported
====================================================  ==========================================
LEF pin ``s_axis_tdata[0]`` moved to the north edge   pin shapes differ, and ``north not west``
setup and hold groups of ``s_axis_tvalid`` removed    no arc on ``s_axis_tvalid``, and its
from the SS Liberty                                   four probe figures missing
instance ``_088386_`` given the cell                  link fails (``ORD-2013``, LEF master not
``FAx9_ASAP7_75t_L``                                  found) at both corners
net ``_005002_`` removed from the SS SPEF             one loaded net unannotated
====================================================  ==========================================

1.6 Not checked
---------------

The LEF was not used to route a top, so pin access through the
obstructions was judged from the shapes alone. The GDS and SDC views were
not read back in these runs (section 3 reads them). The model was
compared at zero input slew and at a 5 fF load only.

2 Paths at the memory pins
==========================

The memory Liberty has a typical view only, and the constraints derate
its arcs by 10% (0.90 early, 1.10 late, and 1.10 on both checks).
``make memory-paths`` times the routed layout with its SPEF, one corner
in each session, and puts paths launched by a memory or captured at one
into path groups of their own. A path from one memory to another counts
as launched. The figures are written to ``memory_paths.txt`` in the
checks folder.

The worst slack in each group is given in the table below, in ps, from
the layout of commit 0c7f5a3 (run 13, rebuilt exactly by run 14). Setup
is at SS and hold at FF. Paths launched by a memory and paths captured
at one are shown apart.

=======  =====  ==============  ==============  =============
Mode     Check  From a memory   To a memory     Other paths
=======  =====  ==============  ==============  =============
func     setup  76.9            65.2            11.2
func     hold   162.4           21.7            13.1
shift    setup  4336.2          4324.5          2112.6
shift    hold   162.4           21.7            13.1
=======  =====  ==============  ==============  =============

The worst memory path at SS runs from the cell filter into the write
data of the IIR state, and at FF from the register side's table staging
into the write data of the finger table. No memory path
sets either worst figure of the layout. Because the memory views are
typical only, the two memory columns are estimates. On the layout of
commit deb2b3b the figures were 88.2, 12.2 and 9.4 ps for setup and
160.9, 23.3 and 13.0 ps for hold, in the same order.

3 Shift views, GDS and SDC read back
====================================

The hand-off views now include a shift-mode Liberty view at each corner
(``cpich_meas_shift_ss.lib`` and ``cpich_meas_shift_ff.lib``), because the
top's test logic times the scan chains through the block. Each is written
in a session with one corner loaded, from the shift constraints less
``set_driving_cell`` and less the case analysis that holds ``scan_en``
at 1. Held at 1, ``scan_en`` has no arc. Left free, it gets its setup and
hold at the SE pins of the flops and clock gates. A model written with
it held was compared once at each corner. The scan ports' arcs were the same, and
no other figure moved by more than 0.22 ps (the pulse-width check of
``clk`` at FF). The top holds ``scan_en`` at 1 in its own shift mode.
Each SDC view is now written in a session of its own from the mode's
whole constraints, read after the parasitics as the routed stage reads
them.

``make views`` was run with an empty views folder and ``make views-check``
after it, both on the release's routed layout (run 14). The functional
LEF and Liberty views rebuilt byte for byte, as did the netlist and the
SPEF files. A second run rebuilt the shift views byte for byte too. The
views took about 40 s and the check about 30 s.

3.1 Results
-----------

The new checks of ``views-check`` and their results are given in the
table below.

=========  =============================================  ==========================================
View       Check                                          Result
=========  =============================================  ==========================================
GDS        top cell name                                  pass, ``cpich_meas``
GDS        bounding box equals the DEF die                pass, 333.72 x 169.02 um
GDS        layers of the DEF's wires, vias and pins       pass, 26 layers
GDS        cells of the DEF, memories empty               pass, 273 masters, 3 memories
GDS        layers of the kit's cell layouts               pass, 21 layers
GDS        no other layer                                 pass, 44 layers in all
SDC func   read on the netlist, every object matches      pass, 2,129 lookups, none unmatched
SDC shift  read on the netlist, every object matches      pass, 2,129 lookups, none unmatched
SDC        every kind of command of the constraints       pass, 9 kinds in each mode
SDC        clocks as the view creates them                pass, 740.7 and 1481.4 ps, 5000 ps
Liberty    shift views read in both tools, SS and FF      pass, 292 pins
Liberty    shift: an arc or check at every port           pass, 280 of 292
Liberty    shift: ``scan_in`` and ``scan_en`` setup and   pass at SS and FF
           hold, ``scan_out`` clock-to-output, each
           against its chain's clock
Liberty    shift: probe of 7 scan ports                   pass, within 0.78 ps at SS and 0.41 ps
                                                          at FF
=========  =============================================  ==========================================

The probe takes ``scan_in[0]``, ``scan_in[14]``, ``scan_in[15]``, the same
three ``scan_out`` bits and ``scan_en``. The routed side is timed with
the shift constraints less the driving cell, so that the scan ports are
compared with ``scan_en`` held at 1. Its ``scan_en`` figures are taken
once the case analysis is off, as in the session of the view. The 1.0 ps
tolerance is that of the functional probe. Some lines of the SS report
are given below.

::

  PASS  scan_en            setup  clk       rise    1068.40   1068.40    0.00  1.000
  PASS  scan_en            hold   lite_clk  rise    -277.02   -277.02    0.00  1.000
  PASS  scan_in[0]         setup  clk       rise     -43.04    -43.04    0.00  1.000
  PASS  scan_out[0]        late   clk       fall     507.50    508.28    0.78  0.998
  PASS  scan_en setup,hold           1 port against clk,lite_clk
  PASS  probe                        7 ports, 32 figures, largest difference 0.78 ps, tolerance 1.0 ps

3.2 Changes of the GDS and SDC views
------------------------------------

The first run of the GDS check, on the release's GDS view, failed on
layer 31/0. The DEF reader of the GDS merge puts the routed DEF's soft
placement blockage on a layer of its own choosing, which the kit does
not have. The GDS view is now written from the merged layout without
any layer outside the kit's layer table. The merged layout that
sign-off reads still holds the shape.

The functional and shift SDC views were written in one session, the
shift one after the functional one. The shift view of that session is
byte for byte the one that a session of its own writes, so it carried no
functional constraint. The functional view, however, was written from
the copy of the constraints that the timing views use. The table below
gives how the two SDC views differ from those of the release.

=================================  ==============================  ==============================
SDC view                           Release                         Now
=================================  ==============================  ==============================
func, ``set_driving_cell``         none                            167 ports, as in the
                                                                   constraints
func, reference pin of the port    two register clock pins         two others, picked after the
delays                             picked before the parasitics    parasitics as in the shift view
shift                              ..                              unchanged
=================================  ==============================  ==============================

3.3 Checks seen to fail
-----------------------

Each new check was run once through ``views-check`` on a copy of the
views with one fault put in, in a scratch folder, and the SDC check also
on the release's func SDC view. Every run exited non-zero, as the table
below shows.

==================================================  ==========================================
Fault                                               Reported
==================================================  ==========================================
top cell of the GDS renamed ``cpich_meas_top``      top cell fails
layer 40/251 (M4 pins) deleted from the GDS         layers of the DEF fail, missing 40/251
one port delay of the func SDC on                   func SDC objects fail, 1 not found
``s_axis_tuser``, which does not exist
setup group of ``scan_en`` against ``clk``          ``scan_en`` setup and hold fail, and its
removed from the SS shift Liberty                   two setup figures are missing in the probe
the release's func SDC view                         func SDC commands fail, no
                                                    ``set_driving_cell``
==================================================  ==========================================

The SDC check also failed on a log that did not exist and on a log cut
short before the end of the reading.

3.4 Not checked
---------------

The GDS check compares layers and cells, not shapes. The view was not
compared with the DEF shape for shape, and no DRC or LVS was run on it.
The SDC views were read with the SS cells only and were not used to
time the netlist. The shift views were probed at 7 scan ports, at zero
input slew and a 5 fF load. Their arcs on the functional ports, which
are those of shift at 5 ns, were not probed. Because shift holds
``scan_en`` at 1, its figures rest on the same free case on both sides.
The sign-off configuration does not yet check that the shift views
rebuild.
