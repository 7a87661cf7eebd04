.. ==========================================================================
.. specification.rst
.. CPICH measurement engine specification
.. ==========================================================================

===============================================
cpich_meas: CPICH RSCP and Ec/Io measurement
===============================================

1 Design
========

``cpich_meas`` measures the received signal code power (RSCP) of the
common pilot channel and the ratio of pilot chip energy to total received
power (Ec/Io) for up to 256 fingers on two antennas. The front end
delivers one capture of 2,816 chips after each DRX wake-up. The engine
stores it, despreads every finger on both antennas against its own
scrambling code, removes the noise bias from each path's pilot energy,
sums the paths of each cell, filters the sums over jobs and divides them
by the wideband power. Results leave as 64-bit records on an AXI4-Stream
master. Configuration, the finger table and the memories are reached
over AXI4-Lite.

The block is one flat level in ASAP7 with a core clock of 1.35 GHz
(``clk``, 740.7 ps) and an AXI4-Lite clock of 675 MHz (``lite_clk``).
The sizing parameter is ``cpich_pkg::LANES``, the number of despread
lanes, which is even and lies between 4 and 10. The ports, registers and
record formats are given in the interface description (document
*cpich_meas interface*). This document gives the function, the
arithmetic, the schedule, the clocking, the floorplan and the size.

The following figure names are used throughout.

===============  ==========================================================
Name             Meaning
===============  ==========================================================
L                ``LANES``, the number of despread lanes (10)
S_A              sweeps per antenna, ceil(256 / L)
S                sweeps per job, 2 S_A, equal to ceil(512 / L)
row              16 consecutive chips of one antenna, both phases
sweep            176 cycles in which every row of one antenna is read once
job              the measurement of one capture, S sweeps and a tail
===============  ==========================================================

2 Capture
=========

2.1 Sample format
-----------------

A capture is 2,816 beats on ``s_axis``. Beat c carries chip c (c = 0 to
2,815) of both antennas at two phases, phase 0 on time and phase 1 half
a chip late. Every field is an 8-bit two's complement number. The beat
layout is given in the table below.

=========  =====================================
Bits       Field
=========  =====================================
7:0        antenna 0, phase 0, I
15:8       antenna 0, phase 0, Q
23:16      antenna 0, phase 1, I
31:24      antenna 0, phase 1, Q
39:32      antenna 1, phase 0, I
47:40      antenna 1, phase 0, Q
55:48      antenna 1, phase 1, I
63:56      antenna 1, phase 1, Q
=========  =====================================

``s_axis_tlast`` is set on beat 2,815 and on no other beat.

2.2 Malformed captures
----------------------

The ingress counts beats. A beat with ``s_axis_tlast`` set before beat
2,815 ends the capture early. The capture is then discarded, the
CAPTURE_ERROR status bit is set, and the next beat starts a new capture
at beat 0. Beat 2,815 without ``s_axis_tlast`` is also an error: the
capture is discarded, CAPTURE_ERROR is set, and the following beats are
accepted and dropped up to and including the next beat with
``s_axis_tlast``. A discarded capture starts no job and does not change
IO0 or IO1.

2.3 Sample buffer
-----------------

The sample buffer has two banks of six 256x128 macros. Each bank holds
one capture. The ingress packs four consecutive chips of one antenna
into one 128-bit word, so a capture is 1,408 words. Chip 4j + q of
antenna a lies in word w = 704 a + j at bits 32 q + 31 to 32 q, with the
antenna's 32 bits in the order of the beat (phase 0 I in the lowest
byte). Word w is stored in macro (w mod 6) of the bank at address
(w div 6). After beat 4j + 3 both words j and 704 + j are written in one
cycle. They lie in different macros, because 704 mod 6 = 2. A macro's
write data is zero except in a cycle that writes it, because the words
being packed change at every beat and would otherwise toggle the data
pins of all twelve macros.

Row r (0 to 175) of antenna a is the four words 4 R to 4 R + 3 with
R = 176 a + r. These lie in four different macros, so a row is read in
one cycle. Quarter q of the row comes from macro (4 R + q) mod 6, and
the first quarter's macro is 0, 4 or 2 in turn. The sweeper undoes this
rotation.

2.4 Wideband power
------------------

The ingress sums the power of the raw samples of each antenna over the
whole capture:

    P_a = sum over c = 0 to 2,815 and phase p = 0, 1 of (I² + Q²)

P_a is below 2^28 and is kept to 28 bits. Note that the raw samples are
used here, including the value -128, while the lanes saturate.

3 Job
=====

3.1 Start
---------

A job is the measurement of one complete capture. It starts when all of
the following hold: the capture's last beat is offered, the previous
job's last record has been accepted, and the firmware has armed the
engine (CONTROL.ARM). The ingress holds ``s_axis_tready`` low on beat
2,815 until these hold, and the job starts 3 cycles after that beat is
accepted, once the last power sums are complete. Beat 2,815 is held in
this way even when it turns out to lack ``s_axis_tlast``, because the
ready output is a register and cannot depend on the beat it takes. For
the same reason beat 2,814 can wait one cycle when the job cannot start
yet, which does not change the latency. The beat after an early
``s_axis_tlast`` on beat 2,814 can likewise wait one cycle. A capture
that arrives while a job runs therefore streams into the free bank, and
only its last beat waits.

At the start the engine copies the enable register, CARRIER and the
SHIFT registers into job registers. The sweeper, estimator, cell filter
and egress use only these copies until the job's last record has left,
so the firmware can write the next job's setup while a job runs. ARM is
cleared at the start.

3.2 Sweeps and packing
----------------------

The work of a job is 512 finger-antenna pairs in S sweeps, the S_A
sweeps of antenna 0 first. A sweep reads the 176 rows of one antenna,
one row a cycle, and each of the L lanes despreads one finger in it.
The sweep count never changes, so the latency does not depend on how
many fingers are enabled.

Each antenna has S_A x L slots, numbered j = 0 upwards. With n enabled
fingers, slot j holds the j-th enabled finger in table order for j < n,
the (j - n)-th disabled finger in table order for n <= j < 256, and
nothing for j >= 256. Slot j of antenna a is processed in sweep
a S_A + floor(j / L) by lane j mod L. A lane whose slot holds a disabled
finger or nothing is idle for that sweep and its clock is gated. The
estimator still writes the disabled finger's record, with a zero RSCP
and the valid bit clear, at the time of its slot.

3.3 Finger table
----------------

The finger table is a 256x64 macro. Entry f holds the fields given in
the table below.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
17:0       X            x sequence state for capture chip 0 (bit k = x_k)
35:18      Y            y sequence state for capture chip 0 (bit k = y_k)
43:36      OFFSET       first chip of the finger's first symbol, 0 to 255
44         PHASE        sample phase, 0 on time, 1 half a chip late
49:45      CELL         cell index within the job's carrier, 0 to 31
50         ENABLE       finger enabled
54:51      RESTART      symbol at which the cell's frame restarts, 1 to 9
63:55      reserved     stored and read back, not used
=========  ===========  ===================================================

ENABLE is also kept in a 256-bit enable register beside the table,
updated on every write of an entry's upper word. The sweeper packs the
fingers from the job's copy of that register and reads the macro only
for enabled fingers, twice in a job (once for each antenna). The
TABLE_FREE status bit is set when no table read remains for the running
job. With n enabled fingers, TABLE_FREE is set during sweep
S_A + ceil(n / L) - 2, before the sweep that processes antenna 1's last
enabled finger begins, and at the job start where n = 0.

3.4 Scrambling code
-------------------

Each finger uses a downlink scrambling code built from two 18-bit
m-sequences. A state is the pair (x_0 to x_17, y_0 to y_17). One step
advances it by one chip:

    x_18 = x_0 xor x_7
    y_18 = y_0 xor y_5 xor y_7 xor y_10
    (x_0 .. x_17) <- (x_1 .. x_18),  (y_0 .. y_17) <- (y_1 .. y_18)

The code chip of a state is ::

    z_I = x_0 xor y_0
    z_Q = x_4 xor x_6 xor x_15 xor y_5 xor y_6 xor y_8 xor y_9 xor y_10
          xor y_11 xor y_12 xor y_13 xor y_14 xor y_15

with c_I = 1 - 2 z_I and c_Q = 1 - 2 z_Q. The code chip for capture
chip c is that of the table state advanced by c steps.

The code restarts at a frame boundary every 38,400 chips. The boundary
of a finger's cell falls on a symbol boundary of the finger, and
RESTART gives that symbol (k_R = 1 to 9). From capture chip
OFFSET + 256 k_R on, the code chip for chip c is that of the table state
advanced by c steps and then moved back by 38,400 steps. RESTART values
0 and 10 to 15 mean that no boundary lies inside the finger.

3.5 Despreading
---------------

Lane input samples are saturated to -127 to 127, so that -128 reads as
-127. For a finger with offset o and phase p on antenna a, with
saturated samples I_c and Q_c of chip c at phase p, each chip gives

    d_I(c) = I_c c_I(c) + Q_c c_Q(c)
    d_Q(c) = Q_c c_I(c) - I_c c_Q(c)

and symbol k (k = 0 to 9) is the sum of d(c) over the 256 chips
c = o + 256 k to o + 256 k + 255. Each term fits 9 bits, a row sum 13
bits and a symbol 17 bits exactly, with no saturation.

The lane sees the broadcast of the previous and the current row and
selects 16 chips starting at chip 16 (r - 1) + (o mod 16), where r is
the current row. The code generator of the lane is loaded with the
table state at row 0, advances 16 chips a cycle for the whole sweep and
keeps the previous row's 16 code chips, and both code rows pass through
the same offset shifter as the samples. Shifted row m = r - 1 - (o div 16)
(0 to 159) adds into symbol floor(m / 16). At a frame restart the code
registers are moved back by 38,400 chips with a fixed linear map, and
the previous code row is formed again from the moved state.

A finger loaded in cycle T delivers symbol k to the estimator's hand-off
in cycle T + 21 + 16 k + (o div 16), so the last symbol of a finger at
offset 255 arrives 4 cycles after the next sweep's load. The hand-off
holds one symbol until the estimator takes it, and the estimator takes
every full hand-off within L cycles, before the lane completes its next
symbol.

3.6 Path estimate
-----------------

The estimator is shared by the lanes. For each finger it computes, with
every width exact:

================  =========================================  ==========
Quantity          Definition                                 Width
================  =========================================  ==========
r_k               each component of symbol k rounded to       12 signed
                  12 bits: floor((s + 16) / 32), saturated
                  to -2,048 to 2,047
C                 sum of r_k over k = 0 to 9                  16 signed
E                 C_I² + C_Q²                                 31 unsigned
D                 sum over k = 1 to 9 of                      29 unsigned
                  (r_Ik - r_I(k-1))² + (r_Qk - r_Q(k-1))²
B                 floor(D x 36,409 / 65,536)                  29 unsigned
RSCP              E - B, or 0 where B > E                     32 unsigned
================  =========================================  ==========

With symbols of pilot amplitude A and noise variance v per component,
E has a mean of 100 \|A|² + 10 v (two components) and D a mean of 18 v,
so B removes the noise bias with the factor 10 / 18 (36,409 / 65,536 is
within 3 x 10^-6 of it).

3.7 Cell filter and Ec/Io
-------------------------

For each cell i (0 to 31) of the job's carrier n, N_i is the number of
enabled fingers whose CELL is i, and S_i is the sum of their RSCP over
both antennas (40 bits). The IIR state F_i is bits 39:0 of word
32 n + i of the IIR memory (128x64). With the cell's shift
k = min(SHIFT_i, 8), the job sets

    F'_i = F_i + floor((S_i - F_i) / 2^k)    where N_i > 0
    F'_i = F_i                                where N_i = 0

and a cell with N_i = 0 keeps its state, so firmware can measure cells
in turn. The updated word is written with bits 63:40 cleared; a cell
that is not updated is not written. The state is not reset. Firmware
writes it through the IIR window, or runs a first job with shift 0,
which loads the measured sum.

Ec/Io is the truncated unsigned 0.16 quotient

    Q_i = floor(65,536 x 11 F'_i / (25 P)),   P = P_0 + P_1

saturated to 65,535 where 11 F'_i >= 25 P, and 0 where F'_i = 0, which
holds even where P = 0. A cell with N_i = 0 reports its kept state and
its quotient against this job's P. The
factor 11 / 25 equals 5,632 / 12,800: a despread pilot of chip
amplitude a gives E = 12,800 x (pilot chip energy) on each antenna, and
each P_a counts 5,632 samples.

3.8 Output records
------------------

At the end of the job the egress sends 544 records: the 512 path records
in finger order, antenna 0 before antenna 1 for each finger (record
2 f + a), then the 32 cell records in cell order. ``m_axis_tlast`` is
set on the last cell record. The formats are in the interface
description. Records of disabled fingers are sent with a zero RSCP and
the valid bit clear.

3.9 Latency
-----------

The latency of a job is counted from the cycle in which the capture's
last beat is accepted to the cycle in which the job's last record is
accepted. With ``m_axis_tready`` held high it is at most

    176 x ceil(512 / L) + 1,024 cycles

which is 12,288 at 8 lanes and 10,176 at the 10 lanes of the built
block. The sum is made of the start (3 cycles to
the job start and L + 4 more for the first table reads), 176 cycles for
each sweep, and a tail under 900 cycles: the
lane and estimator pipelines, the write of the last sweep's results
(two cycles a slot), and 544 records at one a cycle. The per-cell filter
and division (14 cycles a cell) run while the path records leave. The bound holds however many fingers are
enabled, because the sweep count is fixed.

4 Resets
========

Both resets are active low and synchronous to their own clock. Each is
registered once at entry and then applied synchronously, because no scan
flop of the kit has an asynchronous reset. Every clock-gate enable is
forced on while its domain's reset is asserted, so that the reset
reaches every gated flop.

===============  ===============  =========================================
Reset            Minimum length   What it does alone
===============  ===============  =========================================
``rst_n``        8 clk cycles     Returns every clk-domain register to its
                                  reset value: no job, no capture (a
                                  partial capture is discarded), every
                                  register at its reset value, no record
                                  pending. Memories keep their contents.
                                  An AXI4-Lite access that it overtakes
                                  completes with SLVERR and read data 0.
``lite_rst_n``   4 lite_clk       Clears the AXI4-Lite channel state on
                 cycles           both sides of the crossing. Registers,
                                  jobs and streams are not touched. A
                                  write in flight is either performed
                                  completely or not at all.
===============  ===============  =========================================

The minimum length of ``rst_n`` covers the entry register, two gate
levels, the flop's own edge and at least one ``lite_clk`` edge after the
entry register, so that the AXI4-Lite side sees it.

``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk`` edge
after the one that first samples ``rst_n`` low, up to and including the
one that first samples it high, and ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low from the first
``lite_clk`` edge after the edge that first samples ``rst_n`` low.
Releases 1.0, 1.1 and 1.2 keep their frozen layouts and the older
behaviour, in which a beat and a record can still be transferred at the
``clk`` edge after the one that first samples ``rst_n`` low. Every
AXI4-Lite output is low from the ``lite_clk`` edge after the one that
first samples ``lite_rst_n`` low up to the edge after the one that first
samples it high. Every port accepts transfers again within 4 cycles of
its clock after the release of each reset that holds it, the AXI4-Lite
port after ``rst_n`` included.

5 Clocking
==========

``lite_clk`` is ``clk`` divided by 2 outside the block, with its rising
edges on every other rising edge of ``clk``. The constraints create both
clocks on their ports from time 0, so every path between them is timed
as a synchronous path. The two clock trees are balanced to each other.
The skew between the two clock ports at the block boundary must stay
within 15 ps at every corner. The constraints add this skew to the setup
and hold uncertainty of every path between the two clocks, and chip
integration must check it at the top.

Clock gating is two-level. A unit gate near the root of its subtree
serves each lane, the sweeper's datapath, the estimator, the cell filter
and the ingress, and fine gates serve register groups below them. The
job and sweep sequencing, the finger prefetch and the gate enables stay
outside the gates that they control, and every gate enable is registered
one cycle ahead, because the gates see an early clock. A lane whose slot
is idle is gated from the cycle after its previous finger's last symbol
has been taken by the estimator, and its phase select then drives zero.
In a sweep with no enabled finger only the row reads, the rotation and
the broadcast registers are stopped.

The clock-tree targets at SS are a skew within ``clk`` under 40 ps, an
insertion delay under 350 ps, and ``clk`` against ``lite_clk`` insertion
within 20 ps. They are measured on the clock report of the final layout
in every release.

6 Floorplan
===========

The outline is a rectangle twice as wide as tall, sized at 60%
utilization of cells and macros over the core from the first synthesis,
and fixed at RTL freeze. A 256x128 macro is 16.72 um wide and 84 um
tall with its pins on one vertical edge. The 13 tall macros form one row
along the south edge. From west to east these are the 12 buffer macros
with banks A and B interleaved, the finger table and the IIR state
stacked in one column, and the results macro at the south-east corner.
Macros face in pairs so that two pin edges share a channel of about
6 um, and pairs abut back to back. The logic lies in the band above the
macros: the ingress under the sample pins, the lanes, the sweeper above
the middle of the bank, the estimator, cell filter and egress at the
east end, and ``lite_regs`` under the north pins. Samples enter on the
west edge, results leave on the east edge, and AXI4-Lite, the
interrupt, the clocks and the resets sit on the north edge.

Signal routing uses M1 to M7. M8 and M9 carry the top's grid. The power
grid has M1 and M2 rails, M5 and M6 straps over the logic and the
macros, M7 straps, and the top's pattern on M8 and M9. Static IR drop is
at most 2% for each rail, with 1.5 mW taken for each 256x128 macro and
0.8 mW for the finger table and the IIR state. The kit's macro Liberty
states its own clock and leakage power (about 3.7 mW a macro at
1.35 GHz). The sign-off configuration therefore gives the three macro
kinds run-time Liberty copies with the power groups removed and the
timing unchanged, so that exactly the specified macro power is used.
The macros' timing model is typical only, and the constraints derate
its arcs and checks by 10% at every corner. Every slack of a path that
starts or ends at a memory pin is therefore an estimate, and the
documents mark it so. No port's path passes a memory.

7 Power
=======

Three testbench runs give the activity for the power figures, which
count standard cells only. Each run prints its power window, and the
table below gives the traffic and the window of each. The measured job
of the full and quarter loads is the second of the run's three jobs.

============  ============  ================================  ==================================
Load          Run           Traffic                           Power window
============  ============  ================================  ==================================
full          ``workload``  256 enabled fingers on both       from the acceptance of the
                            antennas, with the next capture   measured job's held last beat to
                            streaming into the other bank     the acceptance of its last record
quarter       ``quarter``   64 enabled fingers at scattered   as for full load
                            table positions, with the same
                            capture traffic
idle          ``idle``      a capture streaming in, with no   from the capture's first beat to
                            sweep                             the acceptance of beat 2,814
============  ============  ================================  ==================================

Idle power must be at most 15% and quarter-load power at most 40% of
full-load power. Because enabled fingers are packed, quarter load runs
S_A / 4 busy sweeps of each antenna, so its ratio is about
0.25 + 0.75 x (idle ratio).

8 Size
======

The first synthesis counted the cells, and ``LANES`` was then set so that
placed cells come nearest the planned 88,000. At 8 lanes synthesis gave
67,331 cells and placement 75,031 before the clock tree. At 10 lanes
synthesis gives 79,648 cells, and the same growth gives about 88,750
placed cells, so ``LANES`` is 10. A job then takes 52 sweeps, and the
latency bound is 176 x 52 + 1,024 = 10,176 cycles. The record of these
runs is in runs/.

9 RTL freeze
============

The RTL is frozen at commit c0e1894 with ``LANES`` = 10. Its synthesis
gives 79,047 cells and 31,068 um2, of which 19,322 um2 are the macros.
The outline was sized at 60% utilization from the first synthesis at 10
lanes and is fixed with the RTL, as the table below gives.

============  ==============  ===============  ==============
Outline       Width (um)      Height (um)      Area (um2)
============  ==============  ===============  ==============
core          329.40          164.70           54,252.2
die           333.72          169.02           56,405.4
============  ==============  ===============  ==============

From the freeze on, a change of the RTL needs a reason from a report, a
review or a failing test. Two such changes followed, as the table below
gives. Each synthesis stays inside the frozen outline.

==========  ========  ==================================================  ==========  ==========
Commit      Finding   Change                                              Cells       Area
==========  ========  ==================================================  ==========  ==========
eaef892     F1        the clk side of ``lite_regs`` takes no request      79,879      31,140 um2
                      during a lite reset
0c7f5a3     G3        a sample macro's write data is zero except in a     79,194      31,051 um2
                      cycle that writes it (section 2.3)
==========  ========  ==================================================  ==========  ==========

The design review gives each finding.


Release 1.0 is commit 03ffd45, whose RTL and scripts stay as they are so
that the build reproduces its routed database. Release 1.1 changes the
function as an ECO on that database (section 10).

10 Release 1.1
==============

10.1 Change
-----------

Release 1.1 adds the capture-waiting interrupt and a new identifier, as
the interface description gives in its sections 4.2 and 4.5. IRQ_ENABLE
bit 2 is a new register, the interrupt level takes one more term, and
the register read returns bit 2 of IRQ_ENABLE and ID 4350_4D02. Nothing
else changes. The RTL change is the patch eco/rtl.patch and the bench
change the patch eco/tests.patch. The build applies both to a copy of
the RTL, bench, model and cases in build/cpich_meas_eco1/src and leaves
rtl/, tb/ and tests/cases/ as released.

10.2 ECO stage
--------------

The patched copy is synthesized with the base script and settings. The
three released IRQ_ENABLE flops are below the four-bit minimum of the
fine clock gates, so they hold their value through a multiplexer on the
free clock. The new bit would make a set of four, so the ECO's synthesis
keeps all four IRQ_ENABLE registers off clock gates, and the new flop
takes the same kind of load enable as its neighbours.

Synthesis draws the gates anew after any change of the text, so the
registers that the patch changes are found by function. The equivalence
check compares the two syntheses register by register, with release
1.0's netlist padded by the patch's new register, and lists the compare
points that differ. For this patch they are the data inputs of
``interrupt_level``, ``answer_data[0]`` to ``answer_data[2]`` (the ID
bits and IRQ_ENABLE bit 2 in the register read) and the new
``capture_irq_enable``. The comparison decides every compare point in one
sweep and gives each a verdict, and a list is taken only when every
point has one; an undecided point, a cut budget or a refused input fails
the stage (release 1.2.1).

The ECO stage starts from release 1.0's final database and its
extracted parasitics. It takes each listed register's data cone from the
patched netlist, back to registers, memories and ports, whose names
match in the database, and builds it from new cells. The cones hold 153
gates. It rewires the four changed registers to the new cones, and
removes the gates that then drive nothing, 44 of release 1.0's
synthesis and two of its repair buffers. The new flop is the scan flop
of its synthesized drive and Vt class, on the clock leaf and the scan
enable net of the IRQ_ENABLE flops. It is stitched into the nearest
clk chain of 976 flops, between ``irq_enable[0]`` and ``irq_enable[1]``
of chain 2, so the longest chain keeps its 977 flops. Chain 2 then
holds an odd number of inverting scan flops, so it shifts its data out
inverted (integration notes, section 6).

Each new cell starts at the mean position of the cells that it connects
to and is legalized with every released cell locked. The cones run
from the ingress beat counter on the west side to the register file on
the north-east, about 280 um, so a first repair on placement estimates
buffers every new wire over 60 um and sizes the new cells, with the
released cells and their untouched nets held. The route then removes
the wires of every net whose pins changed and of every new net, routes
them incrementally, and times the result on extracted parasitics. A
second repair of the same kind runs only where slack is below the
stage's margins of 3 ps for setup and 5 ps for hold. Fill and the supply
connections follow, and the build writes the GDS and every hand-off view
from the ECO's database as it does for release 1.0.

10.3 Bounds of the change
-------------------------

Release 1.1's sign-off configuration keeps release 1.0's ports, pin
shapes, pin order, outline, placement and clock tree, and bounds the
figures of the change as the table below gives. A change that spreads
beyond the cones fails them.

==============  =====================================================  =======  =====
Figure          Derivation                                             Trial    Bound
==============  =====================================================  =======  =====
cells_added     153 cone gates and one flop, and the buffers that the  177      200
                crossing needs, one per 60 um of new wire on the five
                crossing paths, with sizing and rebuilt gates: 154 x
                1.3
cells_removed   44 gates that only release 1.0's old cones drove, and  46       55
                the repair buffers on their nets, with 20% margin
nets_rerouted   new and removed nets (at most 200 + 55), the released  461      600
                nets whose pins change (148 in the trial: cone
                inputs, the changed registers' data nets, the clock
                leaf, scan enable and scan nets), and twice the
                neighbours that the router moved in the trial (90)
==============  =====================================================  =======  =====

The trial is the ECO stage's run that the record of release 1.1 gives
(runs, document *Release 1.1 ECO*). Of the 238 released nets that it
rerouted, 148 had pins that changed and 90 were neighbours. Two of them
are clock nets, the leaf of the new flop and one neighbouring leaf of a
gated tree, and no clock trunk moved. The clock targets of section 5
are measured again on the ECO's layout.

10.4 Scope
----------

The scope check compares the ECO's final netlist with release 1.0's
synthesis, padded with the new register, register by register. Release
1.0's sign-off proved that synthesis equal to its routed netlist, and
the equivalence check proved the routed netlist equal to the RTL. The
check must list the five compare points of section 10.2 and no other,
as eco/scope_points.txt gives. The equivalence check also proves the
ECO's final netlist equal to the patched RTL.

11 Verification
===============

11.1 Testbench
--------------

The testbench drives the block at its ports and checks every result
record against the cases that the bit-exact model writes, and every
register read against the values of the interface description. It has
one run for each subject, as the table below gives. Release 1.1's
patched bench adds the run ``capture_irq``. Every run also checks the
AXI4-Lite protocol at every ``lite_clk`` edge: no ready rises before its
valids, ``s_axil_awready`` equals ``s_axil_wready``, one access is open
at a time, and a response holds while its ready is low. Once the first
resets have acted, every run also checks that ``irq`` is low during
``rst_n`` and during ``lite_rst_n`` (release 1.2.1). The bench patches
of releases 1.3 and 1.4 check in every run, from the ports alone, that
no beat or record is transferred at a ``clk`` edge at which the core
reset is applied (section 4), and end the xcheck run with resets in
full-rate traffic. The sign-off command allows twelve runs at most, so
that test joins an existing run.

=============  ============================================================  ================
Run            Checks                                                        Sections
=============  ============================================================  ================
workload       three full jobs, each capture streaming in while the          3, 3.9, 7
               previous job runs; latency and the power window
quarter        three jobs with 64 fingers enabled; the power window          3.2, 7
idle           a capture that waits unarmed for 4,000 cycles, then a job     3.1, 7
offsets        offsets, sample phases, frame restarts and saturated          3.3 to 3.6,
               samples; then a full-scale pilot that takes the RSCP to its   3.7
               largest value and to its clamp at 0, the filtered sums near
               full scale and Ec/Io to its clamp at 65,535 (release 1.2.1)
cells          the cell filter over four jobs, one without enabled           2.4, 3.6, 3.7
               fingers. First a quiet job whose capture gives P = 5 and
               zero RSCPs, whose records, IO0, IO1 and IIR words follow
               from the IIR state and P alone (release 1.1.1)
malformed      short, long and unterminated captures, dropped tails          2.2
collide        firmware accesses that meet a running job; IIR window reads   interface 4.3,
               during egress answered within the wait of interface 4.3       4.4
               (release 1.2.1)
backpressure   random and stalled ``m_axis_tready``, gaps in the samples,    3.8, interface
               late responses; each job's last record held back, with BUSY   4.2
               set and JOB_DONE clear until it is accepted (release 1.1.1)
resets         core and lite resets in every cycle of every kind of          4, interface
               access, during a capture, the sweeps and egress; writes       4.1, 4.3
               taken right after a lite reset that cut a results read
               while the estimator holds the results memory, at 19
               offsets, each read back, at least one of them performed
               late (release 1.1.1); the ``rst_n`` edge of interface 4.1
               for every kind of access, each first made without a reset
               at both ``lite_clk`` phases (release 1.2.1)
registers      the register map, strobes, unmapped and read-only             interface 4.1
               addresses, the windows, a job without fingers, ``irq`` for    to 4.3
               each sticky bit; address and data offered up to 3 cycles
               apart in either order, and the next write offered while a
               response is held (release 1.1.1); a lite reset alone while
               ``irq`` is high (release 1.2.1)
xcheck         no unknown output after reset, in four states; then           4
               ``rst_n`` asserted while a capture streams in and a job's
               records leave, both at full rate and offered through the
               reset, once at each ``lite_clk`` phase, and a full job after
               each release (releases 1.3 and 1.4)
capture_irq    the capture-waiting interrupt, every row of the interface's   interface 4.5
               table; an ARM write performed late behind a cut results
               read, on either ``lite_clk`` phase, with ``irq`` low from
               the cycle of its response (release 1.1.1)
=============  ============================================================  ================

11.2 Mutants
------------

The sign-off command draws 30 mutants over all modules and 20 in the
control logic, and the runs must catch 26 and 14 of them. The bench of
release 1.1.1 reaches both bars in the signed-off draw and in five more
draws of each configuration. A survivor of a draw is answered by a test
that catches it, by an argument that it changes no port, or by the
outcome that the interface leaves open, as the record of release 1.1.1
in runs/ gives for each. Release 1.2.1's bench catches mutant 111 of
draw 4 and three survivors of draws 7 and 8, and the design review
answers the other three (section 10). It reaches both bars in the
signed-off draw and in draws ``--seed 2`` to ``--seed 10`` of releases
1.0 and 1.1, and in release 1.2's signed-off draw and draws 9 and 10,
whose mutants are release 1.1's; draws 9 and 10 were measured before any
test was written from them (record *Mutant draws of release 1.2.1*).

12 Release 1.2
==============

12.1 Scope
----------

Release 1.2 implements release 1.1's function again from synthesis, with
less power and fewer cells, as a drop-in for the top. The RTL is the
patched copy of section 10.1, and the constraints, bench and cases are
release 1.1's. The die, core, pin shapes, pin edges and pin order are
release 1.1's. The floorplan places every signal pin from a table of
release 1.1's layout (flow/release_1_2/pins.tcl, written by ``make
pin-table``), because the placer's own pin placement follows the netlist
and moved eleven north pins. Releases 1.0 and 1.1 keep their flow inputs
and rebuild byte for byte. Release 1.2 reads its own settings on top of
the released ones and runs its own copy of a stage script only where
that stage's commands differ, in its own build folder
(build/cpich_meas_1_2). Its synthesis, GDS and view stages are the
released scripts.

12.2 Implementation
-------------------

The table below gives each difference from release 1.0's
implementation, with the line of the account of release 1.1's layout
(runs, *Release 1.1's layout, cells and power*) or the run that it
answers.

=====================  ==============================  ==================================  ==============
Stage                  Release 1.0                     Release 1.2                         Cause
=====================  ==============================  ==================================  ==============
floorplan              pins placed by the placer       pins from release 1.1's layout      drop-in
placement              the timing-driven placement     no buffers of the placer's own;     7,628 placer
                       keeps its own buffers           the repairs buffer what limits      buffers on the
                                                       and timing need                     rows and wide
                                                                                           nets (run 28)
placement and repair   priced by area and slack        also by the power of the            run 30
                                                       workload's activity at the ports
scan chains            stitched by location after      put in order again after the        3,136 hold
                       the first global placement      tree: heads and tails kept, the     cells on shift
                                                       flops of one clock net together,    paths (runs 26,
                                                       nets in falling order of arrival,   29)
                                                       in 20 um windows
hold repair            BUFx2 and BUFx4, margins of     the kit's delay cells HB1xp67 to    run 29
                       15 ps after the tree and 10 ps  HB4xp67, margins of 6 ps after the
                       on global routes                tree and on global routes
repair on global       every cell may change flavour   flavours held, but for the last     SLVT 16% to
routes                                                 repair of the paths that still      23% (runs 26,
                                                       fail                                29, 34)
=====================  ==============================  ==================================  ==============

The chains keep release 1.0's stitching by bands, so each chain keeps
its set of flops, its length, its head next to its ``scan_in`` pin and
its tail next to its ``scan_out`` pin, and the scan port paths are timed
after the reordering, at the stage that stitches them last. The check of
chains and its planted fault read that stage's DEF. A shift path
between two flops of one clock net meets hold at FF by about 9 ps
(24.6 ps clock to QN, less 8 ps of uncertainty and a hold time of
7.3 ps), so a margin of 6 ps pads none of them, and the routed repair's
margin of 5 ps stays. Windows of 5 um left setup 37 ps short on global
routes (run 32), and 20 um windows lengthen the nets that feed scan
inputs by about 12% against release 1.1.

12.3 Sizes and margins
----------------------

The goals of release 1.2 are set against release 1.1's sign-off figures
(run 22) and the account, as the table below gives, with release 1.2's
figures from its whole sign-off (run 36). Power is the standard-cell
power of the sign-off power check at the typical corner.

======================  ================================  ===============  ===============
Figure                  Derivation                        Goal             Release 1.2
======================  ================================  ===============  ===============
full-load cell power    76.33 mW less 5%                  72.5 mW          75.20 mW, open
idle, quarter load      no higher than release 1.1        8.97, 25.95 mW   7.33, 24.95 mW
placed cells            95,123 less 3,023: placement      92,100           91,588
                        repair 8,068 and hold repair
                        4,800 of the account, of which
                        the account's levers can remove
                        some 1,800 to 4,200
SLVT cells              release 1.1's count               19,944           7,372
scan chains             as released                       16, longest      16, 976 or 977
                                                          977              and 93
======================  ================================  ===============  ===============

The cell figure assumes that the account's levers remove enough of
release 1.1's placement repair and hold repair: release 1.2 has 5,199
cells of placement repair and 1,912 of hold repair, with 9,906 of setup
repair, because the repairs on global routes buffer and size where
release 1.1 swapped flavours. The full-load goal is not met. Five
attempts reached 75.20 mW at best (runs 28 to 33 of the record of
release 1.2), 3.7% over the goal, and signoff/pending lists it.
Registers, clock buffers and clock gates draw about 34 mW that the
14,742 flops and their gating fix, and the broadcast rows' buffer trees,
which slew and setup need, about 8 mW. Every other target of the
specification is unchanged and is measured again on release 1.2's
layout.

13 Release 1.3
==============

13.1 Scope
----------

Release 1.3 is a 1.5 GHz speed grade of release 1.1's function and a
drop-in for the top. The die, core, pin shapes, pin edges and pin order
and the LEF abstract are release 1.1's. Every port keeps release 1.1's
behaviour cycle by cycle, with the one exception of section 13.3, so the
firmware's timeline, the bench and the latency bound in cycles stay as
released. The configuration is ``cpich_meas_1_3``, built in
build/cpich_meas_1_3 from release 1.1's patched copy of the RTL with
release 1.3's own patch on top (eco/rtl_1_3.patch), with its own
constraints (constraints/cpich_meas_1_3_func.sdc and _shift.sdc),
settings and stage copies (flow/release_1_3/, taken from release 1.2's).
Releases 1.0, 1.1 and 1.2 keep their flow inputs.

13.2 Clocks
-----------

The clocks of release 1.3 are given in the table below. ``lite_clk`` is
``clk`` divided by two outside the block, with rising edges aligned, and
the constraints derive its period as exactly twice ``clk``'s, so every
path between the two clocks is timed over one ``clk`` period. The port
delays keep their released values in ps, and the resets and scan ports
take half of their clock's period.

==============  ===========  =============  ============================
Clock           Period       Frequency      Uncertainty, setup and hold
==============  ===========  =============  ============================
``clk``         666.6 ps     1.5 GHz        22 ps, 8 ps
``lite_clk``    1,333.2 ps   750 MHz        22 ps, 8 ps
scan shift      5 ns         200 MHz        22 ps, 8 ps
==============  ===========  =============  ============================

The design file of release 1.3 states both periods and keeps release
1.1's twelve bench runs, so sign-off runs each of them at 666.6 ps under
its released name. The project's own bench targets take the period by
build folder. At the bench's 1 ps resolution a half period of 333.3 ps
is rounded to 333 ps, so the bench's clock runs at 666 ps, as release
1.1's ran at 740 ps for 740.7.

13.3 RTL change
---------------

Release 1.3 changes two things in the RTL. The sweeper keeps two copies
of its broadcast row registers (``row_cur`` and ``row_prev``, 512 bits
each), both loaded in the same cycle from the same rotated row. Lanes 0
to 4 read the first copy and lanes 5 to 9 the second. The change answers
the one path class of release 1.3's account that is a structural limit:
a row bit reaching all ten lanes across the core missed the 666.6 ps
clock on its wire (rows to lanes, -12.5 ps after repair in the trial of
the unchanged RTL at 666.6 ps). It adds 1,024 flops, and it moves no
event at any port, because the copies hold the same value in every
cycle. No other candidate of the account was taken, and none that would
add a cycle to a path to the ports. The second change is the reset edge
of section 4: the ``s_axis_tready`` flop of ``u_ingress`` and the
``m_axis_tvalid`` flop of ``u_egress`` are also cleared at the edge that
first samples ``rst_n`` low, from the pin's own sample. The twelve
bench runs on release 1.1's and release 1.3's RTL at one period give
equal port dumps, event by event, by ``make port-compare``, with one
exception. In the ``clk``
cycle that starts at the edge that first samples ``rst_n`` low,
``s_axis_tready`` and ``m_axis_tvalid`` may be low in release 1.3 where
release 1.1 shows them high, or unknown at the first edge of a run
(section 4). The comparison accepts this difference and no other, and
lists each one it accepts. Both sides run release 1.1's bench, without
release 1.3's bench patch, whose xcheck run checks the reset edge.

13.4 Scan chains
----------------

The block holds 15,766 flops. Chains 0 to 14 hold the 15,673 ``clk``
flops, within one flop of each other at ceil(15,673 / 15) = 1,045, and
chain 15 the 93 ``lite_clk`` flops. A chain of odd length inverts.

==================================  ============  ==========  ==========
Chains                              Clock         Flops       Polarity
==================================  ============  ==========  ==========
0, 7                                ``clk``       1,044 each  true
1 to 6, 8 to 14                     ``clk``       1,045 each  inverting
15                                  ``lite_clk``  93          inverting
==================================  ============  ==========  ==========

A load takes 1,045 shift cycles, the longest chain.

13.5 Sizes and margins
----------------------

The limits of release 1.3 are those of the specification at the new
periods, with the full-load power goal set from release 1.3's account
(runs, *Release 1.3 account, timing and price at 1.5 GHz*, section 5.1)
before the first routed run. The table below gives each figure that
changed with its derivation and release 1.3's figure on run 59's
layout: placed timing from its placement stage, the others from its
whole sign-off (run 61).

======================  ================================  ===============  ===============
Figure                  Derivation                        Limit            Release 1.3
======================  ================================  ===============  ===============
full-load cell power    release 1.2's 75.20 mW at         90.0 mW          83.86 mW
                        1.5 GHz (83.54), the row copies
                        (+2.71), setup repair (+2.13),
                        SLVT leakage (+0.20) and 1.42 mW
                        for the rows' own toggle rate;
                        at most release 1.1's energy per
                        job at 1.5 GHz plus 10%
                        (93.3 mW)
idle, quarter load      share of full load                15%, 40%         10.02%, 33.45%
placed timing           5% of the period, before routing  -33.3 ps         -14.9 ps
latency                 in cycles, as released            10,176 cycles    9,801 cycles
scan chains             ceil(15,673 / 15) on ``clk``      1,045 longest    1,044 to 1,045
======================  ================================  ===============  ===============

The port budgets keep their values in ps, so they take a larger share
of the period than in release 1.1 (370 ps is 56% of 666.6 ps). The
margins of the routed layout are those of release 1.2's flow: hold is
repaired to 6 ps at FF, and setup to 5 ps at SS. The memories' timing
keeps its typical-only model with the 10% derate of the constraints.

14 Release 1.4
==============

14.1 Scope
----------

Release 1.4 is a six-lane derivative of release 1.1 for a lower-tier
modem. It keeps release 1.1's function, register map, ports, pin names,
pin edges and pin order, clocks and modes, with ``LANES`` set to 6 on an
outline of its own, and the top takes it with a new LEF. PARAMS reads 6
lanes and 86 sweeps, and the ID stays 4350_4D02. The configuration is
``cpich_meas_1_4``, built in build/cpich_meas_1_4 from release 1.1's
patched copy of the RTL with release 1.4's own patch on top
(eco/rtl_1_4.patch), with its own constraints
(constraints/cpich_meas_1_4_func.sdc and _shift.sdc), settings, floorplan
and stage copies (flow/release_1_4/, taken from release 1.3's). Releases
1.0 to 1.3 keep their flow inputs.

14.2 Clocks
-----------

The clocks are release 1.1's, with ``lite_clk`` written in the
constraints as exactly twice ``clk``, so every path between the two
clocks is timed over one ``clk`` period. The port delays, drive and load
keep release 1.1's values in ps and fF.

==============  ===========  =============  ============================
Clock           Period       Frequency      Uncertainty, setup and hold
==============  ===========  =============  ============================
``clk``         740.7 ps     1.35 GHz       22 ps, 8 ps
``lite_clk``    1,481.4 ps   675 MHz        22 ps, 8 ps
scan shift      5 ns         200 MHz        22 ps, 8 ps
==============  ===========  =============  ============================

14.3 RTL change
---------------

Release 1.4's patch makes four changes, given in the table below. The
two levers come from release 1.4's account (runs, *Release 1.4 account,
six lanes at 740.7 ps*, section 4), because at six lanes full load falls
by a third while idle power stays where it was, and the idle ratio is
the binding target. Neither lever moves an event at a port. The twelve
bench runs on release 1.1's RTL with six lanes and on release 1.4's RTL,
with release 1.4's bench patch on both sides (section 14.9), give equal
port dumps, event by event (``make port-compare-1_4``). The six-lane
copy of release 1.1 also carries the reset edge of section 4, because
the bench patch checks it in every run, and the comparison runs release
1.1's run list.

=====================  ===============================================  ===================
Unit                   Change                                           Reason
=====================  ===============================================  ===================
package                ``LANES`` = 6, so 43 sweeps an antenna (86 a     the derivative
                       job) and 258 slots an antenna, the last two
                       empty
``u_sample_buffer``    two registered bank selects per 32-bit slice,    idle power and the
                       both low while no read is in flight, in place    start state's
                       of one bank select loaded at each read; the      spread
                       read data is zero between reads
``u_ingress``          each of a word's first three beats is kept in    idle power
                       a slot of its own until the word is written,
                       in place of a shift at every beat; the words
                       written are unchanged
``u_ingress``,         the ``s_axis_tready`` and ``m_axis_tvalid``      reset edge
``u_egress``           flops are also cleared at the edge that first    (section 4)
                       samples ``rst_n`` low, from the pin's own
                       sample
=====================  ===============================================  ===================

The sweeper takes the read data only in the cycle after a read, when a
select is high, so the zero between reads is never used.

14.4 Outline
------------

The core is sized at 60% utilization from release 1.4's first synthesis
(commit 0b814b9, ``LANES`` alone changed): 8,376 um2 of cells, 836 um2
more once the 11,446 flops are scan flops (0.073 um2 each), and
19,322 um2 of memories by their LEF outlines need a core of 47,556 um2.
Twice as wide as tall, that is 154.20 um high, rounded up to 572 rows of
0.27 um (154.44 um) and 5,720 sites of 0.054 um (308.88 um). The die adds
a margin of 2.16 um on every side. The table below gives the outline,
which is frozen with the RTL (section 14.8).

============  ============  ============  =============
Outline       Width         Height        Area
============  ============  ============  =============
core          308.88 um     154.44 um     47,703.4 um2
die           313.20 um     158.76 um     49,723.6 um2
============  ============  ============  =============

14.5 Floorplan
--------------

The memories stand in one row along the south edge, as in release 1.0,
since no core under 172 um stacks two 84 um macros. The floorplan script
places each memory from the core's corners and the masters' sizes. The
row takes the width given in the table below, and the logic band above
it is the rest of the core's height.

===============================================  ===========
Part                                             Size
===============================================  ===========
six pairs of sample buffer macros, 16.72 um      236.93 um
each, one 6.048 um pin channel a pair
finger table and IIR state column, its channel   39.49 um
and the results macro
gap between the pairs and the column             32.46 um
core width                                       308.88 um
logic band above the row (154.44 - 84.00 um)     70.44 um
soft keep-out along the row's top                4.32 um
===============================================  ===========

The floorplan check holds each pair back to back and the column on the
results memory's pin channel, so the gap can stand only west of the
pairs or between the pairs and the column. It stands between the pairs
and the column, on the data flow's way from the lanes to the results
memory and the IIR state. Its rows (about 2,200 um2 within the macro
halos) hold the estimator, next to the memories that it and the cell
filter write, and the lanes keep the band over the pairs. West of the
pairs it would sit under the ingress, whose cells take 310 um2.

Global placement keeps each unit in a region that follows the data flow
from the west pins to the east pins. Every edge of a region is taken
from the core, from the placed edges of the memories (found by name in
the database) or from the ``clk`` pin, and the regions of the egress and
of the AXI4-Lite registers are as large as their cells need at a fill of
40%. The regions are inclusive, so other cells may stand in them, and
they are dropped after global placement, so that every repair and clock
buffer stands where its net needs it. A cell with a flat name from
synthesis belongs to the unit of the nearest named register or memory
that it drives, as in the power breakdown. The table below gives the
regions of run 53.

=============  =======================================  ====================  ===================
Region         Units                                    x                     y
=============  =======================================  ====================  ===================
ingress        ``u_ingress``                            core edge to the      band to the core
                                                        first pair's east     top
                                                        edge, 2.16 to
                                                        41.65 um
lanes          ``g_lane[*]``, ``u_sweeper``,            first pair's east     band to the core
               ``u_sample_buffer``                      edge to ``clk``,      top, and to
                                                        and on to the last    149.69 um east of
                                                        pair's east edge,     ``clk``
                                                        239.09 um
results        ``u_estimator``, ``u_cell_filter``       the gap within the    core edge to the
                                                        halos, 242.33 to      row's top, 86.16 um
                                                        268.31 um, and the
                                                        band from 239.09 to   band to 149.69 um
                                                        303.37 um
egress         ``u_egress``                             303.37 um to the      band to 149.69 um
                                                        core edge
AXI4-Lite      ``u_lite_regs``                          ``clk`` (156.59 um)   149.69 um to the
                                                        to the core edge      core top
=============  =======================================  ====================  ===================

The band starts at the row's top (86.16 um). The ingress takes the whole
band over the first pair, which leaves most of it empty: narrowed to
its cells' need, it put every ingress register on the west edge, whose
clock lags the input ports' reference at FF, and the sample inputs took
hold delay cells that cost their setup slack (run 51).

Every pin keeps release 1.1's layer, shape and edge and its place in the
order along that edge (flow/release_1_4/pin_order.txt, written by ``make
pin-order``). The pins of each edge are spread evenly over its stretch,
on the layer's tracks, as the table below gives. West and east take the
band above the memory row up to the corner keep-out of 4.32 um, and
north takes the whole edge, with ``clk`` at its centre and the pins on
either side of it filling that half.

=================  =====  ===================  =========
Edge               Pins   Stretch              Pitch
=================  =====  ===================  =========
west (samples)     84     87.24 to 154.44 um   0.800 um
east (results)     83     87.24 to 154.44 um   0.810 um
north, west half   2      4.32 to 156.59 um    76.13 um
north, ``clk``     1      156.59 um            ..
north, east half   122    156.59 to 308.88 um  1.248 um
=================  =====  ===================  =========

14.6 Scan chains
----------------

The block holds 11,470 flops. Chains 0 to 14 hold the 11,377 ``clk``
flops, within one flop of each other at ceil(11,377 / 15) = 759, and
chain 15 the 93 ``lite_clk`` flops. A chain of odd length inverts.

========================================  ============  ========  ==========
Chains                                    Clock         Flops     Polarity
========================================  ============  ========  ==========
0, 1, 3, 5, 7, 9, 11, 13                  ``clk``       758 each  true
2, 4, 6, 8, 10, 12, 14                    ``clk``       759 each  inverting
15                                        ``lite_clk``  93        inverting
========================================  ============  ========  ==========

A load takes 759 shift cycles, the longest chain.

14.7 Sizes and margins
----------------------

The limits of release 1.4 are those of the specification at six lanes,
with the full-load power goal and the idle design target set from the
account (section 5 there) before the first routed run. The table below
gives each figure that changed with its derivation.

======================  ====================================  ================
Figure                  Derivation                            Limit or target
======================  ====================================  ================
latency                 176 x 86 + 1,024 cycles               16,160 cycles
full-load cell power    release 1.2's units at six lanes by   54.0 mW
                        work per cycle (49.2 mW) plus a
                        tenth; at most 60.0 mW
idle cell power         13.0% of the predicted full load,     6.4 mW
                        2 points under the 15% bound
idle, quarter load      share of full load                    15%, 40%
placed timing           5% of the period, before routing      -37.0 ps
scan chains             ceil(11,377 / 15) on ``clk``          759 longest
placed cells            twice the plan's 72,000               144,000
======================  ====================================  ================

The margins of the routed layout are those of release 1.3's flow: hold
is repaired to 6 ps at FF, and setup to 5 ps at SS.

14.8 RTL freeze
---------------

Release 1.4's RTL is frozen at commit ea69d4a, whose synthesis gives
57,812 cells (57,797 as sign-off counts them), 11,470 flops and 27,803 um2 with the macros, with the
outline of section 14.4 (core 308.88 x 154.44 um, die 313.20 x
158.76 um, 49,723.6 um2). A later RTL change of release 1.4 needs a
reason from a report, a review or a failing test.

14.9 Bench patch
----------------

Release 1.4's bench is release 1.1's, with release 1.4's bench patch
(eco/tests_1_4.patch) on top, which the build and the six-lane copy of
the port comparison both apply. It keeps every run's rule and assertion
and leaves the workload, quarter and idle runs as they were, so their
port dumps and FIGURE lines equal those of the locked bench.

The resets and capture_irq runs check that an access taken at once after
a lite reset that cut a results read waits for that read, and they see
the wait as an access one ``lite_clk`` cycle longer than the quickest.
The estimator holds the results memory for 2 x ``LANES`` cycles of each
sweep. Because ``lite_rst_n`` lasts at least 4 ``lite_clk`` cycles and
the cut read must reach the ``clk`` side before the reset is sampled, the
access behind it reaches the ``clk`` side 13 cycles after the read's
request at the earliest. A wait of one ``clk`` cycle ends between
``lite_clk`` edges and does not lengthen the access, so the wait shows
only where the stretch reaches past that point by a whole ``lite_clk``
cycle. The bench derives this from ``LANES`` in the package and starts
the job that holds the memory at the ``lite_clk`` phase at which the
wait shows. The resets run drops its waiting capture with a core reset
and sends it again after ARM at that phase, and the capture_irq run
gives its second ARM behind a cut read the other phase only where both
phases show the wait. The table below gives the outcome at each legal
lane count.

=====  ===========  ======================  ===================================
Lanes  Stretch      capture_irq phases      Wait behind a cut read
=====  ===========  ======================  ===================================
4      8 cycles     0 and 2                 none possible, both runs fail
6      12 cycles    0 and 2                 seen at phase 0
8      16 cycles    0 and 1                 seen at both phases
10     20 cycles    0 and 1                 seen at both phases
=====  ===========  ======================  ===================================

The patch also adds three stimuli for mutant survivors of release 1.4's
draws that no run reached, given in the table below.

============  ========================================================  ==============
Run           Addition                                                  Survivors
============  ========================================================  ==============
offsets       the steps case, two jobs whose pilot changes its Q         s11 7, s12 19
              amplitude from symbol to symbol, so that aligned
              fingers step the Q component by up to 2,243 and
              partial difference energies cross bit 22 between
              reads; the run's watchdog is 260,000 cycles
cells         ``tready`` low for one cycle after record 500 of each     s12 29
              job, so that the newest Ec/Io quotient waits an odd
              number of cycles for the first cell record
============  ========================================================  ==============

