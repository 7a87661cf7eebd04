.. ==========================================================================
.. mutant_proofs.rst
.. Equivalence proofs of surviving mutants
.. ==========================================================================

========================
Mutant proofs
========================

Some survivors of the mutant draws may change no port of the block under
any input sequence. For those, a proof replaces a test: the mutated RTL
must equal the design at every output from reset, under the clocks as the
block receives them. ``make mutant-proofs`` runs one proof for each case
of ``tests/cases/mutants``, and ``make mutant-proof-check`` shows that the
step passes an edit that keeps every output and fails one that does not.
The tools that run the proofs, and their settings, are given in tools/.

1 Method
========

A case names an RTL unit, the file, line, original text and mutated text
of the mutant, the unit's reset, its level and length, and the unit's
clock. A stuck pin of the kit's clock gate is written as an edit of the
connection of ``clock_gate`` in the unit that instantiates it, because the
wrapper passes ``test_enable`` to ``SE`` unchanged. The mutated copy is
written to ``build/mutants/CASE/inputs/src``, never to ``rtl/``.

The equivalence tool takes RTL only as its golden. The mutated unit is
therefore synthesized with every register kept, and two jobs run: the
mutated RTL against that netlist, then the design's RTL against the same
netlist. Both must end equal, so the mutant equals the design. Each job
starts both designs from one power-up, holds the reset asserted for the
case's cycles (8, the minimum of ``rst_n`` in the specification's section
4, and 4 ``lite_clk`` cycles of ``lite_rst_n``), and leaves every other
input free in every cycle, ``scan_en`` included. The memories are
compared at their pins, and their read data is free in every cycle, so a
proof holds for any contents, while a difference may be one that the real
memory would not show.

If a unit equals its mutant for every input sequence, the block equals
the mutated block too: the other units see the same values at the unit's
outputs in every cycle, so they take the same states, and the unit in
turn sees the same inputs. A unit whose mutant differs at an output that
only feeds other units proves nothing either way. The next larger unit is
the block, in the harness ``cpich_meas_clocks``.

The block and ``lite_regs`` have two clocks. Their harnesses
(``cpich_meas_clocks`` and ``lite_regs_clocks``) drive ``lite_clk`` from
the kit's clock gate, enabled on every second ``clk`` cycle, so that
``lite_clk`` is ``clk`` divided by 2 with rising edges aligned, as the
specification's section 5 gives. The divider's phase register has no
reset, so both phases are covered. The harness of ``lite_regs`` also
registers both resets on their own clocks, as the block does. Every
interleaving of free clocks is not covered.

2 Results
=========

The proofs ran on four threads with a budget of 600 s each. Time and
memory are those of the second job, and the first job ended equal in
every case.

===============  ======================================  =================  =============  ==========  ========
Mutant           Place and change                        Unit               Verdict        Time        Memory
===============  ======================================  =================  =============  ==========  ========
base-s1 18       egress.sv:52, ``fill_slot`` stuck at 0  egress             different      1 s         0.2 GB
base-s1 18       the same                                block              no answer      483 s       3.0 GB
base-s2 101      sweeper.sv:495, ``reset`` inverted      sweeper            different      2 s         0.2 GB
base-s2 101      the same                                block              no answer      439 s       3.1 GB
base-s2 108      sweeper.sv:390, ``load_now_q``          sweeper            different      2 s         0.2 GB
                 inverted
base-s2 108      the same                                block              no answer      440 s       2.8 GB
base-s3 10       ``SE`` of the estimator's gate stuck    estimator          different      2 s         0.2 GB
                 at 1
base-s3 10       the same                                block              no answer      464 s       2.8 GB
eco1-s4 28 (E9)  lite_regs.sv:562, ``arm_write`` stuck   lite_regs_clocks   no answer      498 s       1.0 GB
                 at 0 in ``!arm_write``
eco1-s4 28 (E9)  the same                                block              no answer      523 s       3.2 GB
eco1-s4 28 (E9)  the same, two free clocks               lite_regs          different      24 s        0.5 GB
===============  ======================================  =================  =============  ==========  ========

No mutant was proved equal, so each stays a survivor to be answered by a
test or listed. Each "no answer" is a failure of the proof and not a
pass: the tool found no relation between the registers of the two
designs within its budget, and named the registers without a reset as
the likely cause.

Mutant 18 of base-s1 differs at ``egress_read`` (frame 20 of the trace)
and ``cell_ready``, and the block gave no answer. In the design the term
``read_pending & (pending_slot == fill_slot)`` is always false, because
the fill slot toggles with every read. The mutant blocks a read in the
cycle after a read into slot 0 while slot 1 is free, which happens at the
start of each job's path phase, and the read follows a cycle later.
``egress_read`` also takes part in the estimator's arbitration of the
results memory (``results_grant``), so a window read of the results
memory that waits in that cycle is granted one cycle earlier in the
mutant. The read returns the same data, and the interface bounds the
wait of a window access but does not give it, so no test can judge that
cycle.

Mutants 101 and 108 of base-s2 and 10 of base-s3 open a clock gate more
often. At the unit they differ at once: 108 at ``lane_clock_enable``,
which is a port of the sweeper, 101 at ``row_cur``, whose registers load
free read data in cycles where the design holds them, and 10 at
``symbol_ack``. At the block each proof needs the fact that the extra
loads are never read, which is no equality between registers, and none
finished.

E9 (survivor 28 of eco1-s4) lets ``interrupt_level`` rise for one ``clk``
cycle at an ARM write. With ``lite_clk`` at half of ``clk`` the design
review holds that ``irq`` never samples it, but the proofs at
``lite_regs_clocks`` and at the block found no relation within their
budgets. With ``clk`` and ``lite_clk`` as two free clocks the mutant
differs at ``irq`` (frame 34), as the review expects. That job needs two
of the equivalence tool's guards on clock crossings relaxed, as the
proofs' log excerpts in tools/ note, and is refused without.

Because the equivalence tool gave no answer, E9 was also tried with
Yosys and SymbiYosys on ``lite_regs``. In that model every ``lite_clk``
process was rewritten as a ``clk`` process enabled in the cycles that end
at a ``lite_clk`` edge, which is the same 2:1 relation on one clock
(the unit's own clock gate was rewritten in the same way). Induction
over equal signals (``equiv_induct``, up to 32 cycles) proved 928 of 929
points but not ``irq``. The model fails an inverted ``irq`` and a
``lite_clk`` on every ``clk`` edge, as it must. An earlier model through
Yosys's ``clk2fflogic`` proved even the inverted ``irq``, because its
clock never toggled, and was dropped.

A bounded check of a miter from reset then found a difference at
``irq`` in cycle 34. Both copies started from an all-zero power-up with
8 reset cycles, and the AXI4-Lite inputs and ``lite_rst_n`` changed only
at ``lite_clk`` edges. In its trace an ARM write's ``register_write``
rises at a ``lite_clk`` edge with ``lite_rst_n`` pulsing around it and
``capture_ready`` rising in the same cycle. The write is performed at
the next ``clk`` edge, which is not a ``lite_clk`` edge, so the mutant's
one-cycle level is sampled by the following ``lite_clk`` edge and
``irq`` is high for one ``lite_clk`` cycle in the mutant. A replay of
the trace on the two harnesses in the simulator showed the same
difference at ``irq`` in the same cycle, but it also tripped the RTL's
``start_armed`` assertion: the trace starts a job while not armed,
which the sweeper never does. With that rule and the grant rules taken
as assumptions, the bounded check again found a difference at ``irq`` in
cycle 34, but the replay of that trace tripped ``start_armed`` as well,
so the two models disagree somewhere and the result is not confirmed.
These scripts are not part of the flow.

The bench settles E9 without them. An access taken right after a lite
reset that cut a window access waits for that access and is performed
between ``lite_clk`` edges, and release 1.1.1's ``capture_irq`` run
writes ARM in that way and catches the mutant at ``irq`` (runs,
document *Release 1.1.1, a stronger bench*). The same timing shows
mutant 18 at the pins only as a results-window read answered one cycle
earlier, a wait that the interface leaves open (its section 4.3).

3 Checks of the proof step
==========================

The two cases below check the step itself. Both end as expected.

======================  ==========================================  ==============================
Case                    Edit in egress                              Verdict
======================  ==========================================  ==============================
``check-fill-term``     the always-false term of line 52 removed    equal, 1 s
``check-tdata-bit``     bit 0 of ``m_axis_tdata`` inverted          different at ``m_axis_tdata[0]``
                                                                    in frame 24, exit 1
======================  ==========================================  ==============================

The first needs an invariant (a pending read never fills the fill slot)
and shows that the jobs prove more than equal next-state functions. The
second shows that a real change of an output ends as a difference.

4 Not checked
=============

The proofs do not cover every interleaving of free ``clk`` and
``lite_clk`` edges, only the 2:1 relation. The golden's clock and reset
controls are not judged for their form, glitches are not looked for,
and no clock crossing is signed off. The memories' contents are not
modelled. A side-by-side simulation of the egress unit and its mutant
18, with a results memory model and ``paths_done`` after each job's end,
gave the same stream in every cycle over 20 jobs, 5 seeds and three
traffic patterns, but it is no proof.
