.. ==========================================================================
.. release_1_1_1.rst
.. Release 1.1.1, a stronger bench
.. ==========================================================================

=================================
Release 1.1.1, a stronger bench
=================================

Release 1.1.1 changes the testbench alone. The RTL, constraints,
netlists, layouts and views are those of release 1.1. The signed-off
mutant draw of release 1.1 caught 29 of 30 and 19 of 20, but other
draws of the same bench fell to 25 and 23 of 30 in the ``all`` group,
below the bar of 26. Release 1.1.1 answers every survivor of six draws
of each configuration, with a new check where a port can show the
mutant, and with the reason where none can.

Draws before the change
=======================

The signed-off draw (s1) and the draws ``--seed 2`` to ``--seed 6``
(s2 to s6) ran on commit c92f046 for both configurations, each with its
own ``--out``, as ``signoff run CONFIG --only mutants -j 1 --seed N``.
Their summary lines are below, and every survivor is listed in the
document *Mutant draws of release 1.1.1* (runs, section 1)::

    base-s1  29 of 30  pass  19 of 20  pass
    base-s2  29 of 30  pass  17 of 20  pass
    base-s3  25 of 30  fail  18 of 20  pass
    base-s4  24 of 30  fail  17 of 20  pass
    base-s5  29 of 30  pass  19 of 20  pass
    base-s6  30 of 30  pass  20 of 20  pass
    eco1-s1  29 of 30  pass  19 of 20  pass
    eco1-s2  29 of 30  pass  17 of 20  pass
    eco1-s3  25 of 30  fail  18 of 20  pass
    eco1-s4  23 of 30  fail  17 of 20  pass
    eco1-s5  29 of 30  pass  19 of 20  pass
    eco1-s6  30 of 30  pass  20 of 20  pass

The two configurations draw the same mutants at the same places, since
the RTL patch touches only ``lite_regs`` and the package. The ECO
configuration differs in draw 4, where it also draws the ``!arm_write``
term of release 1.1 (survivor 28, design review E9) and numbers the
cell filter's ``zero`` flop 30 instead of 29.

Answers
=======

Each survivor was rebuilt into its draw's mutated design with the new
bench and run with ``+signoff_mutant=N``, as the draw's
``mutants/bench0/build.log.cmd`` and ``mutants/runs/N.log.cmd`` give.
Each new check fails on its mutant and passes with none (N = 150). For
the survivors without a check, each output port was also compared cycle
by cycle against the design in every run. None differed but s4 111,
whose one difference, a response in the resets run, is one that the
check and the interface allow. The table below gives each distinct
survivor once, with the draws that hold it.

=============  =====================================  ======  =======================================================
Draws          Mutant                                 Answer  Check, or why it stays
=============  =====================================  ======  =======================================================
s1 18          egress.sv:52, ``fill_slot`` stuck at   stays   The compare is false whenever a read is pending. The
               0 in the read-slot compare                     mutant delays the fill of slot 1 by a cycle at the
                                                              start of egress, which slot 0's two records cover,
                                                              so the stream is the same for any ready pattern. A
                                                              results-window read waiting in that cycle is
                                                              answered a cycle earlier, a wait that interface 4.3
                                                              bounds but does not give. The proof at the block
                                                              ended without an answer (document *Mutant proofs*).
s1 99          lite_regs.sv:126, ``request_data``     caught  resets: writes of SHIFT0 taken right after a lite
               loads on every ``lite_clk`` edge               reset that cut a results read, at 19 offsets around
                                                              the estimator's hold; each must read back
                                                              (interface 4.1, specification 4). "SHIFT0 written
                                                              after a cut results read, offset -2: expected
                                                              8ff34781, got abd0cea5"
s2 0           estimator.sv:89, bit 0 of lane 5's     stays   Rounding adds 16 and drops bits 0 to 3 of every
               symbol inverted in the grant                   symbol (specification 3.6), so no output sees it.
s2 97          estimator.sv:576, ``writer_start``     stays   ``writer_busy`` matters only together with a bit of
               stuck at 1                                     ``writer_select``, which stays zero outside a write,
                                                              and the path registers it loads are read only under
                                                              ``path_valid``.
s2 101         sweeper.sv:495, the datapath gate      stays   The gate opens outside reset too, and no flop behind
               enable with reset inverted                     it has a reset. The rows it loads then are never
                                                              used. The proof ended without an answer.
s2 108         sweeper.sv:390, ``load_now_q``         stays   The lane gate opens more often. In the one cycle it
               inverted in the lane gate enable               drops, the lane's busy term covers it. The proof
                                                              ended without an answer.
s3 0           estimator.sv:492, bit 1 of lane 2's    stays   The inverted flop toggles between loads, and every
               ``current_finger`` inverted                    copy of it falls an even number of cycles after a
                                                              load (176 or 240), where the two inversions cancel.
s3 10          clock_gate.sv:13, the estimator        stays   The estimator clock then never stops. Every register
               gate's test enable stuck at 1                  behind it loads under a valid flag that is low
                                                              outside jobs. The proof ended without an answer.
s3 21          estimator.sv:101, ``taken_valid``      stays   The stray value flushes out within 12 cycles of the
               reset to 1                                     next job's start, into lane state that the job sets
                                                              again before reading it.
s3 25          estimator.sv:492, bit 2 of lane 1's    stays   As s3 0: copies fall on even rows, and lane 1's
               ``previous_cell`` inverted                     record is written on row 69, where the two
                                                              inversions cancel.
s3 29          lite_regs.sv:100, ``s_axil_awvalid``   caught  registers: address and data offered up to 3 cycles
               stuck at 1 in the write offer                  apart in either order, the idle channel carrying
                                                              noise; no ready may rise before both valids
                                                              (interface 4.1). "write ready with awvalid 0 and
                                                              wvalid 1"
s3 94          lane.sv:380, lane 0's                  stays   The estimator grants the lowest lane first, so lane
               ``symbol_index`` loads every cycle             0 is taken in the first cycle that it is full, when
                                                              its index still holds the loaded value.
s3 101         sweeper.sv:316, ``step`` stuck at 1    stays   The extra writes of a lane's finger register fall in
               in a lane's finger load                        the restart cycle or while the fill is frozen, and
                                                              the next fill overwrites them before they are read.
s4 1           cell_filter.sv:104,                    caught  cells: a quiet job before the case, whose capture
               ``total_power[2]`` stuck at 0                  gives P = 5 and zero RSCPs, and whose records, IO0,
                                                              IO1 and IIR words follow from the IIR state and P
                                                              alone (specification 2.4, 3.7). "job 3 record 514:
                                                              expected 6200000000011687, got 62000000000170a3"
s4 2           sweeper.sv:111, the disabled-chunk     stays   A fully enabled chunk 3 wastes one slot, so a
               summary of chunk 3 stuck                       disabled finger's zero record is written a slot later.
                                                              Only a results-window read during the job could see
                                                              it, and interface 4.4 lets it return either record.
s4 3           lite_regs.sv:105, ``lite_reset``       caught  resets: the write offered as a lite reset ends
               stuck at 0 in the reset of                     (interface 4.1, both readys rise together). "awready
               ``s_axil_awready``                             1 and wready 0 differ"
s4 6           multiply_pipe.sv:39, the bias          stays   The bias product then follows its row on every edge,
               multiplier's row valid stuck at 1              with the same value that the wave gives it, and a
                                                              mixed value after a reset lands only in lane state
                                                              that the next job writes first.
s4 18          cell_filter.sv:387, an extra IIR       stays   It reads the same word once more. Only an IIR-window
               read in step 2                                 access waits a cycle longer, which interface 4.3
                                                              allows.
s4 29, eco1    cell_filter.sv:337, ``zero``           stays   The flop toggles after step 5 and is right again at
s4 30          inverted                                       step 13, the only step that reads it.
s4 100         cell_filter.sv:66, the filter gate     stays   The extra edges fall outside jobs, where every gated
               enable stuck at 1                              register loads under a low condition.
s4 108         egress.sv:151, ``m_axis_tready``       caught  backpressure: each job's last record held back, with
               stuck at 1 in the job end                      BUSY set and JOB_DONE clear until it is accepted
                                                              (interface 4.2). "STATUS with the last record of job
                                                              0 held: expected 00000001, got 00000300"
s4 111         lite_regs.sv:366, ``!core_reset``      stays   A finger-table write at the first edge of a core
               stuck at 1 in the table request                reset is performed and answered OKAY, where the design
                                                              answers SLVERR without writing. Interface 4.1 does
                                                              not say at which edge an access counts as overtaken,
                                                              so both outcomes meet it.
s5 6           multiply_pipe.sv:40, a square's        stays   As s3 21: the stray valid flushes out before any
               ``out_valid`` reset to 1                       state that it touches is read.
s5 110         cell_filter.sv:340, the remainder      stays   Steps 0 to 3 are overwritten at step 4, and step 5
               loads in every step                            writes the same value, because the filtered value
                                                              changes only at step 3.
eco1 s4 28     lite_regs.sv:562, ``!arm_write``       caught  capture_irq: ARM written behind a cut results read,
               stuck (design review E9)                       on both ``lite_clk`` phases, while a capture waits
                                                              with ``irq`` high from its source; ``irq`` must be
                                                              low from the cycle of the write's response
                                                              (interface 4.5). "irq changed 2 clk edges after the
                                                              write response with ARM performed behind a cut
                                                              results read, phase 1, at most 0 allowed"
=============  =====================================  ======  =======================================================

Six mutants are caught by new checks, and 19 stay. Of those, 15 change
no port in any input sequence by the reasoning in the table, and three
(s1 18, s4 2, s4 18) change only the wait or the order of a window
access within what the interface allows. The mutant s4 111 changes an
outcome that the interface leaves open. The equivalence tool was given
s1 18, s2 101, s2 108, s3 10 and E9 at their units and at the block
(document *Mutant proofs*). Each unit differs at an output that feeds
another unit, and no proof at the block finished within 600 s, so none
of them counts as proved. No proof was tried for the other survivors.

The late access that catches s1 99 and E9 also shows that the
interface's sentence "an access is performed at a ``clk`` edge that is
also a ``lite_clk`` edge" did not hold: an access taken right after a
lite reset that cut a window access waits for it and is performed at
the edge where that access closes. The interface and design review E9
are corrected. The RTL is right to keep the ``!arm_write`` term.

Draws after the change
======================

The same twelve draws on commit 9cf3c4c give the lines below. Every
draw reaches 26 of 30 in ``all`` and 14 of 20 in ``control``, and the
remaining survivors are those of the table above that stay::

    base-s1  29 of 30  pass  20 of 20  pass
    base-s2  29 of 30  pass  17 of 20  pass
    base-s3  26 of 30  pass  18 of 20  pass
    base-s4  26 of 30  pass  18 of 20  pass
    base-s5  29 of 30  pass  19 of 20  pass
    base-s6  30 of 30  pass  20 of 20  pass
    eco1-s1  29 of 30  pass  20 of 20  pass
    eco1-s2  29 of 30  pass  17 of 20  pass
    eco1-s3  26 of 30  pass  18 of 20  pass
    eco1-s4  26 of 30  pass  18 of 20  pass
    eco1-s5  29 of 30  pass  19 of 20  pass
    eco1-s6  30 of 30  pass  20 of 20  pass

Draws 3 and 4 reach the bar with no margin, because the mutants that
stay in them change no port, or only what the interface leaves open.

Draws that no test was written for
===================================

After the twelve draws passed, ``--seed 7`` and ``--seed 8`` ran once on
each configuration, and no test was written from them. Their lines are
the bench's measured strength on draws that it was not written
against::

    base-s7  29 of 30  pass  17 of 20  pass
    base-s8  28 of 30  pass  20 of 20  pass
    eco1-s7  29 of 30  pass  18 of 20  pass
    eco1-s8  28 of 30  pass  20 of 20  pass

Their survivors stay open for a later job, as the table below lists.
None of them was analysed, so whether a port can show each is not
known. The ECO configuration's draw 7 drew another mutant as its 97.

=========  ==============================================================
Draws      Mutant
=========  ==============================================================
s7 16      estimator.sv:470, bit 29 of the clamped RSCP stuck at 0
s7 92      cell_filter.sv:387, the engine's IIR read enabled in every step
s7 97      lite_regs.sv:549, ``interrupt_level`` reset to 1 (base)       
s7 107     lane.sv:96, lane 2's ``row_valid_q`` without its reset
s8 4       clock_gate.sv:13, lane 5's gate test enable stuck at 1
s8 27      lane.sv:267, bit 2 of lane 1's compare with -128 stuck at 0
=========  ==============================================================

Run time
========

The bench's runs were timed on the build machine, each run's processor
time the least of three, with the bench of commit c92f046 and that of
commit f9d9ebe interleaved, built the same way (``make bench``). The
sign-off command allows 40 s for all runs together.

The table below gives each run's simulated ``clk`` cycles, which do not
depend on the machine, and its processor time in seconds. The
``capture_irq`` row is the patched bench's, and the totals are those of
each configuration's runs.

============  ========  ========  ======  =====
Run           Cycles    Cycles    Before  After
              before    after     (s)     (s)
============  ========  ========  ======  =====
workload      51,886    51,886    0.30    0.38
quarter       48,540    48,540    0.25    0.23
idle          27,636    27,636    0.12    0.13
offsets       44,648    44,648    0.19    0.21
cells         61,692    80,926    0.31    0.43
malformed     57,156    57,156    0.25    0.25
collide       39,192    39,192    0.24    0.25
backpressure  51,512    51,744    0.28    0.31
resets        77,706    77,706    0.49    0.42
registers     16,848    17,546    0.06    0.06
xcheck        534       534       0.00    0.00
capture_irq   305,774   321,602   1.11    1.16
all, base     477,350   497,514   2.49    2.67
all, ECO      783,164   819,148   3.45    3.51
============  ========  ========  ======  =====

Runs whose cycles did not change differ by the machine's load alone,
since sign-off runs and proofs shared it. The sign-off command's bench
check, which also builds the bench, took 131 s for the base and 111 s
for the ECO configuration on that loaded machine.

The cells run grows by its quiet job and the registers run by the
channel orders. The resets run keeps its time, because its new writes
fill the wait for the job's end, and the backpressure run holds only
the last record of each job. No check was dropped.

Both releases
=============

The patch of release 1.1's bench applies to the new bench without
offsets (regenerated in commit f9d9ebe), and its ``capture_irq`` run
still covers every row of the interface's section 4.5, with the late
ARM write added. Coverage stays at 100% of lines and branches in both
configurations (1,121 lines and 474 branches, 1,127 and 477 with the
patch). The new runs also pass on both netlists from the sign-off
command's random and all-ones starts (gatesim).

Sign-off
========

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` on commit f93e8f3, in a
clean checkout whose build folder was empty, in 90 minutes (5,424 s),
beside the draws of ``--seed 7`` and ``--seed 8`` and a CI run. Both
databases came out byte for byte those of release 1.1's run 19 (final
DEF, database, netlist and parasitics, and the synthesized netlists),
and both GDS files equal apart from the dates that the merge writes.
Every own check of both builds passed, and both configurations gave
SIGNOFF PASS. The lines of release 1.1's configuration are below::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): egress.sv:52: u_egress.fill_slot stuck at 0
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    figures: setup_slack_ns=0.008328 hold_slack_ns=0.011641 power_mw=99.253
             latency_slack_cycles=375 synth_cells=79059
    SIGNOFF PASS cpich_meas_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS cpich_meas: 30 passed; not applicable: frozen, antenna, levels, record

The mutants check of the signed-off draw caught 29 of 30 and 20 of 20
in both configurations. Its gate-level runs took 937 s and 1,204 s on
that loaded machine, against 759 s and 1,034 s in run 19. The own
checks of release 1.1's layout gave the lines of run 19 again::

    eco1-scope: PASS, the ECO differs from release 1.0 at the 5 listed compare points alone
    PASS  skew within clk 34.7 ps (under 40)
    vt_share: SLVT 21.0% of 95,123 standard cells, at most 35%: PASS
    gated_flops: 14,614 of 14,742 flops (99.1%) behind clock gates, at least 90%: PASS
      chain  2:  977 flops, inverting,  985 bits checked, 0 wrong
    power_ratios: quarter / workload = 33.9%, at most 40%: PASS      (own runs)
    power_ratios: idle / workload = 11.3%, at most 15%: PASS
    power_ratios: quarter / workload = 34.00%, at most 40%: PASS     (sign-off power check)
    power_ratios: idle / workload = 11.75%, at most 15%: PASS

The recorded figures equal run 19's, but for the power of each
configuration, which rose by 0.1 uW in the fourth decimal.

On commit a632ce6 the patched copy of the bench differs from f93e8f3's
by the proof cases in tests/cases, so the ECO's synthesis ran again on
run 22's build, in 8 s, with the same netlist, and nothing after it
changed. Both release runs then judged that build.

Run 23 is ``signoff run signoff/cpich_meas_eco1.toml --release`` on
that build, with the figures recorded by run 22, in 27 minutes. It
passed, with its fault planted and the figures within the record's
tolerance::

    PASS  rebuilt      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cpich_meas_eco1: 32 passed; not applicable: antenna, levels

Release 1.0's release run started beside it was ended by the machine's
out-of-memory killer after 344 s (exit 137), with every check that it
had finished passing, and ran again alone as run 24.

Run 24 is ``signoff run signoff/cpich_meas.toml --release`` on the same
build, alone, in 25 minutes. It passed, with its nine faults caught::

    PASS  rebuilt      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cpich_meas: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run``) passed on commit 60d9392 in a clean clone with an empty
HOME in 926 s, beside run 22 and the draws of ``--seed 7`` and ``--seed
8``. It runs the new checks in the base bench (the sign-off command's
function groups), the patched bench before the ECO, and the proof
step's own check.

After the release
=================

Commit 495b299, after release 1.1.1, lets the registers run take its
wideband power from the function that the quiet job added, instead of
its own copy of the same sum, and regenerates the ECO bench patch so
that it still applies without offsets. Every run of both benches gave
the same lines as before, cycle counts and records included, but for
the source line numbers and wall times. The sign-off command's design,
bench, coverage and mutants checks passed again on it for both
configurations (29 of 30 and 20 of 20, coverage 100%). Its gate-level
runs were not repeated.

CI (``.ci/run``) passed on commit 495b299 in a clean clone with an empty
HOME in 834 s.

Not checked
===========

The 15 survivors that change no port rest on the reasoning above and on
a cycle-by-cycle comparison of the ports in the bench's runs, not on a
proof, because the equivalence tool found no answer at the block. Three
survivors change only a window access's wait or order, and one an
outcome that the interface leaves open; no test can judge them while
the interface does not give them. Draws 3 and 4 reach the bar with no
margin. The late-access checks find the estimator's hold on the
results memory by timing reads, and fail when no write waited, so a
change of the sweep's timing would stop them rather than pass them.
