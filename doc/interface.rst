.. ==========================================================================
.. interface.rst
.. Ports, registers and records of cpich_meas
.. ==========================================================================

==========================
cpich_meas interface
==========================

1 Ports
=======

Every port is a scalar or a packed vector. Inputs are timed as driven by
a BUFx4_ASAP7_75t_R and outputs as loaded with 5 fF. Budgets are in
functional mode and count from the mean clock arrival at the registers.
The ports are listed in the table below.

=======================  =====  ========  ====  ==================================
Port                     Dir    Clock     Edge  Budget (in and out)
=======================  =====  ========  ====  ==================================
``clk``                  in     ..        N     740.7 ps period
``rst_n``                in     clk       N     50% of the period
``lite_clk``             in     ..        N     1,481.4 ps period
``lite_rst_n``           in     lite_clk  N     50% of the period
``s_axis_tdata[63:0]``   in     clk       W     370 ps
``s_axis_tvalid``        in     clk       W     370 ps
``s_axis_tlast``         in     clk       W     370 ps
``s_axis_tready``        out    clk       W     370 ps
``m_axis_tdata[63:0]``   out    clk       E     300 ps
``m_axis_tvalid``        out    clk       E     300 ps
``m_axis_tlast``         out    clk       E     300 ps
``m_axis_tready``        in     clk       E     300 ps
``s_axil_awaddr[15:0]``  in     lite_clk  N     600 ps
``s_axil_awprot[2:0]``   in     lite_clk  N     accepted and ignored
``s_axil_awvalid``       in     lite_clk  N     600 ps
``s_axil_awready``       out    lite_clk  N     600 ps
``s_axil_wdata[31:0]``   in     lite_clk  N     600 ps
``s_axil_wstrb[3:0]``    in     lite_clk  N     600 ps
``s_axil_wvalid``        in     lite_clk  N     600 ps
``s_axil_wready``        out    lite_clk  N     600 ps
``s_axil_bresp[1:0]``    out    lite_clk  N     600 ps
``s_axil_bvalid``        out    lite_clk  N     600 ps
``s_axil_bready``        in     lite_clk  N     600 ps
``s_axil_araddr[15:0]``  in     lite_clk  N     600 ps
``s_axil_arprot[2:0]``   in     lite_clk  N     accepted and ignored
``s_axil_arvalid``       in     lite_clk  N     600 ps
``s_axil_arready``       out    lite_clk  N     600 ps
``s_axil_rdata[31:0]``   out    lite_clk  N     600 ps
``s_axil_rresp[1:0]``    out    lite_clk  N     600 ps
``s_axil_rvalid``        out    lite_clk  N     600 ps
``s_axil_rready``        in     lite_clk  N     600 ps
``irq``                  out    lite_clk  N     600 ps, level
``scan_en``              in     both      W     50% of the period in shift
``scan_in[15:0]``        in     both      W     50% of the period in shift
``scan_out[15:0]``       out    both      E     50% of the period in shift
=======================  =====  ========  ====  ==================================

``scan_en`` is held at 0 in functional mode. Chains 0 to 14 are clocked
by ``clk`` and chain 15 by ``lite_clk``.

2 Streams
=========

``s_axis`` and ``m_axis`` follow AXI4-Stream. A beat is transferred in a
cycle in which both valid and ready are high. ``s_axis_tready`` and
every ``m_axis`` output come from registers, so no port reaches another
through logic alone. The sample stream may pause at any beat, and the
result stream accepts any pattern of ``m_axis_tready``. Capture format
and the handling of malformed captures are given in the specification,
section 2.

3 Records
=========

3.1 Path record
---------------

Record 2 f + a carries finger f on antenna a, in the format below.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
31:0       RSCP         path RSCP, 0 for a disabled finger
39:32      FINGER       f
40         ANTENNA      a
41         VALID        the finger was enabled in this job
46:42      CELL         the finger's CELL, 0 for a disabled finger
63:47      ..           0
=========  ===========  ===================================================

3.2 Cell record
---------------

Record 512 + i carries cell i of the job's carrier, in the format below.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
15:0       ECIO         Ec/Io, unsigned 0.16
55:16      FILTERED     F'_i, the filtered RSCP sum
60:56      CELL         i
61         VALID        at least one enabled finger of the cell (N_i > 0)
63:62      CARRIER      the job's carrier
=========  ===========  ===================================================

4 AXI4-Lite
===========

4.1 Protocol
------------

The slave takes one access at a time. A write is taken when both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and both readys then
rise together for one cycle. When a read and a write are offered at
once, which goes first is not specified. Address bits 1:0 and the
protection inputs are ignored. A read of an unmapped address returns 0
and SLVERR, and a write to one is ignored and answers SLVERR. A write to
a read-only register or to the results window is ignored and answers
OKAY. A write without every bit of ``s_axil_wstrb`` set is ignored and
answers SLVERR at every address, read-only ones included.

The registers and memory windows lie in the ``clk`` domain. Each access
is passed across to it, performed there, and answered on the
``lite_clk`` side. A register access is performed at the second ``clk``
edge after the ``lite_clk`` edge that accepts it, and a window access is
then granted within 64 ``clk`` cycles. The response rises at the first
``lite_clk`` edge after the ``clk`` edge that performs the access (for a
window read, the edge that takes the data from the memory). An access
counts as overtaken by ``rst_n`` when the ``clk`` edge that would
perform it (for a window read, the edge that takes the data from the
memory) comes after the ``clk`` edge that first samples ``rst_n`` low.
Such an access completes with SLVERR and read data 0 and its write is
not performed, because from the ``clk`` edge after the sampling edge the
register file performs no write and starts no memory access. A window
write is performed at its grant, which can fall between ``lite_clk``
edges, so it can be overtaken by a sampling edge in the same
``lite_clk`` cycle as its grant. Both resets are described in the
specification, section 4.

4.2 Register map
----------------

The registers are listed in the table below, with their reset values.

=======  ===========  ======  =========  ===================================
Offset   Name         Access  Reset      Contents
=======  ===========  ======  =========  ===================================
0x0000   ID           RO      4350_4D02  block identifier (4350_4D01 in
                                         release 1.0)
0x0004   PARAMS       RO      ..         7:0 L, 15:8 S (sweeps a job)
0x0008   CONTROL      RW      0          0 ARM: write 1 to arm the next job;
                                         reads 1 while armed. Writing 0
                                         has no effect
0x000C   CARRIER      RW      0          1:0 carrier of the next job
0x0010   STATUS       RO/W1C  0          0 BUSY (RO), 1 ARMED (RO),
                                         2 CAPTURE_READY (RO), 8 TABLE_FREE,
                                         9 JOB_DONE, 10 CAPTURE_ERROR
                                         (bits 8 to 10 are sticky, cleared
                                         by writing 1)
0x0014   IRQ_ENABLE   RW      0          2 enables the capture-waiting
                                         source (release 1.1), 8 to 10
                                         enable the matching STATUS bit
                                         onto ``irq``
0x0018   IO0          RO      0          27:0 P_0 of the running or last
                                         job's capture
0x001C   IO1          RO      0          27:0 P_1, likewise
0x0040   SHIFT0..3    RW      0          four registers at 0x0040, 0x0044,
                                         0x0048, 0x004C; bits 4j+3:4j of
                                         SHIFT m give the shift of cell
                                         8 m + j (values above 8 act as 8)
0x0080   ENABLE0..7   RO      0          eight registers at 0x0080 to
                                         0x009C; bit j of ENABLE m is the
                                         enable of finger 32 m + j
0x1000   FINGER       RW      ..         finger table window, entry f at
                                         0x1000 + 8 f (bits 31:0) and
                                         0x1004 + 8 f (bits 63:32)
0x2000   RESULTS      RO      ..         results window, entry f at
                                         0x2000 + 16 f: words 0 and 1 hold
                                         the antenna 0 path record, words
                                         2 and 3 the antenna 1 record
0x3000   IIR          RW      ..         IIR state window, word e =
                                         32 n + i at 0x3000 + 8 e (bits
                                         31:0) and 0x3004 + 8 e (63:32)
=======  ===========  ======  =========  ===================================

BUSY is high from a job's start to the acceptance of its last record.
ARMED is CONTROL.ARM. CAPTURE_READY is high while the ingress holds a
capture's last beat (beat 2,815), from the ``clk`` cycle after beat 2,814
is counted to the cycle in which beat 2,815 is counted. An early
``s_axis_tlast`` on beat 2,814 raises no CAPTURE_READY. TABLE_FREE is set
when no finger-table read remains for the running job. JOB_DONE is set
when a job's last record is accepted. CAPTURE_ERROR is set when a
malformed capture is discarded. ``irq`` is high while any STATUS bit from
8 to 10 is set together with its IRQ_ENABLE bit, or while the
capture-waiting source of section 4.5 is high together with IRQ_ENABLE
bit 2. A STATUS event in the same cycle as a write that clears its bit
wins, and a write of ARM in the cycle of a job start arms the next job.
Unused bits of each register read as 0 and are ignored when written.

4.3 Memory windows
------------------

A memory word is 64 bits wide, or 128 bits for the results. A write of
the lower word of a finger entry or an IIR word is held in a staging
register of that window, and a write of the upper word writes the whole
entry, the staged lower word with it, to the macro. Each window has one
staging register, so the lower-word write and the upper-word write of an
entry must follow each other. A read of a lower word returns the macro's
contents, not the staging register. A write of a finger
entry's upper word also sets the entry's bit of the enable register to
bit 18 of the written data (ENABLE). Reads return the macro's contents.
The staging registers are cleared by ``rst_n`` only.

The engine's own accesses to a memory take precedence over the window,
and a window access waits for a free cycle. The engine never holds a
memory for more than 64 cycles in a row, which bounds the wait for the
grant of section 4.1.

4.4 Requests that meet
----------------------

Where the firmware and the engine use one resource, the outcome is as
given in the table below.

========================================  ===============================================
Case                                      Outcome
========================================  ===============================================
finger table write during a job           The sweeper reads each entry of an enabled
                                          finger once for each antenna, in table order.
                                          A write of an entry that is still to be read
                                          may or may not be seen by that read. Each
                                          path's record, N_i and S_i take the CELL of
                                          that path's own read. After TABLE_FREE every
                                          write is safe for the running job.
ENABLE, CARRIER or SHIFT change during    Used from the next job start only, because the
a job                                     job runs on copies.
ARM during a job                          Arms the next job. ARM is cleared when that
                                          job starts.
ARM without a complete capture            The job starts when the capture's last beat is
                                          accepted.
results window read during a job          Returns the memory's contents at that time,
                                          which may be the previous job's record for an
                                          entry not yet written.
IIR window access during a job            Returns or writes the memory at that time. A
                                          write to a word that the running job updates
                                          may be lost or kept, in either order.
capture during a job                      Streams into the free bank. Its last beat is
                                          held until the job can start.
malformed capture                         Discarded with CAPTURE_ERROR, as the
                                          specification's section 2.2 gives.
read and write offered together           Served one after the other, order not given.
========================================  ===============================================

4.5 Capture-waiting interrupt
-----------------------------

Release 1.1 adds an interrupt source that tells the firmware that a
capture waits for a job, so that it can write the finger table and arm
the job without polling STATUS. The source is high in a ``clk`` cycle in
which CAPTURE_READY is high, ARMED is low and no ARM write is performed.
The interrupt level is a ``clk`` register that is high in the cycle after
any enabled source was high, and ``irq`` is that level registered on
``lite_clk``, as for the other sources. ``irq`` therefore follows the
source 2 or 3 ``clk`` cycles later, and rises at most 4 ``clk`` cycles
after the edge at which beat 2,814 is accepted at the pins. Writing ARM is
the acknowledge: the level falls at the edge that performs the write, so
``irq`` is low from the ``lite_clk`` cycle in which that write's response
is valid, unless another enabled source holds it high.

The outcome of each case is given in the table below. A cycle is a
``clk`` cycle unless it is named otherwise.

========================================  ===============================================
Case                                      Outcome
========================================  ===============================================
capture lands, no job armed, IRQ_ENABLE   ``irq`` rises and stays high until ARM is
bit 2 set                                 written. The last beat is held meanwhile, and
                                          the job starts after the ARM write as section
                                          3.1 of the specification gives.
IRQ_ENABLE bit 2 clear                    The source does not reach ``irq``. STATUS
                                          still shows CAPTURE_READY.
capture lands while a job is armed and    CAPTURE_READY is high for one cycle and the
the engine is idle                        source never rises.
capture lands while a job is armed and    CAPTURE_READY stays high until the running job
the engine is busy with the previous job  ends and the last beat is taken. ARMED is high
                                          throughout, so the source never rises.
capture lands while the engine is busy    The source rises at once, before the running
and no job is armed                       job ends.
last beat without ``s_axis_tlast``        The held beat is judged only when it is taken,
                                          so the source and ``irq`` rise as for a good
                                          capture. The ARM write lowers them, the beat is
                                          taken and discarded with CAPTURE_ERROR, no job
                                          starts, and ARM stays set for the next capture.
ARM performed in the cycle in which the   The source stays low, so ``irq`` does not
source would rise                         rise. The job starts. Most accesses are
                                          performed at a ``clk`` edge that is also a
                                          ``lite_clk`` edge, but one taken right after
                                          a lite reset that cut a window access waits
                                          for that access and can be performed between
                                          ``lite_clk`` edges, where a level that rose
                                          for one cycle would reach ``irq``.
ARM performed while the source is high    The level falls at the edge that performs the
                                          write, as above.
IRQ_ENABLE bit 2 written in the cycle in  The level takes the enable's new value one
which the source rises                    cycle later. Written 1, the level rises one
                                          cycle later than otherwise. Written 0, the
                                          level is high for one cycle, so ``irq`` is
                                          high for one ``lite_clk`` cycle or stays low.
IRQ_ENABLE bit 2 cleared in the cycle in  The level is high for two cycles, so ``irq``
which the level rises                     is high for exactly one ``lite_clk`` cycle.
IRQ_ENABLE bit 2 set while a capture      The level rises one cycle after the edge that
waits and no job is armed                 performs the write, so ``irq`` is high by the
                                          ``lite_clk`` cycle after the one in which the
                                          write's response becomes valid.
IRQ_ENABLE bit 2 cleared while ``irq``    The level falls one cycle after the edge that
is high from the source                   performs the write, so ``irq`` is low by the
                                          ``lite_clk`` cycle after the one in which the
                                          write's response becomes valid.
write of 1 to STATUS bit 2                No effect, because CAPTURE_READY is read-only.
                                          A clear of bits 8 to 10 in the cycle in which
                                          the source rises or falls acts as it does
                                          alone, and neither changes the other.
``rst_n`` alone while ``irq`` is high     The core reset clears IRQ_ENABLE, ARM, the
from the source                           level and the held capture, so ``irq`` is low
                                          at most 3 cycles after the edge at which
                                          ``rst_n`` is first sampled low, and stays low
                                          until a new capture waits and bit 2 is set
                                          again.
``lite_rst_n`` alone while ``irq`` is     ``irq`` is low from the ``lite_clk`` edge after
high from the source                      the one that first samples ``lite_rst_n`` low,
                                          up to the edge after the one that first samples
                                          it high, and is then high again. IRQ_ENABLE,
                                          ARMED and the held capture are kept.
========================================  ===============================================
