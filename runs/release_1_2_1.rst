.. ==========================================================================
.. release_1_2_1.rst
.. The runs of release 1.2.1, flow and bench
.. ==========================================================================

============================
Release 1.2.1 flow and bench
============================

Release 1.2.1 changes no block. Its three layouts (release 1.0, release
1.1's ECO and release 1.2) are those of run 36, and each stage output is
compared with run 36's byte for byte. It mends the changed-register
finder of release 1.1's ECO, makes the flows' outputs repeat from run to
run, adds the bench's open checks, and runs the new parts in CI.

1 Changed-register finder
=========================

1.1 Cause
---------

The finder compares release 1.0's padded synthesis with the patched
synthesis register by register and lists the compare points that
differ, whose cones the ECO replaces. Its default search stops at the
first difference. The points that the report lists beside it are those
that the other threads had reached by then, and the report's own
diagnosis marks the rest as undecided. On run 36's netlists, one thread
listed 3 points with 37,555 undecided, four threads listed 5 with 1 to
10,070 undecided, and eight threads listed 3 or 5. The list's cut flag
is set whatever the count, and the released script took any list whose
length matched the count that the report gave, so a short list passed.

1.2 Fix
-------

The finder now runs the equivalence tool's points search, which decides
every compare point in one sweep and gives each a verdict (differs, or
open when undecided). A list is taken only when all of the following
hold, and the stage fails otherwise:

* the exit status is 0 (equal, every comparable point compared) or 2
  with one points-left reason, and no budget ran out;
* every collected compare point is common to both designs, and none is
  one-sided, open, broken or skipped;
* the reason lists as many points as it counts, and every listed point
  has the verdict differs.

The cut flag is no longer read. Point names and the list's format are
unchanged, so eco/scope_points.txt still applies. A failed run removes
the old list, and the scope check (``eco1-scope``) runs the finder itself
and prints its FAIL line when the finder gives no complete list. The
failure paths were each seen once on run 36's netlists: a candidate that
the tool refused (exit 3), a wall budget of 1 s (budget ran out), and a
step budget of 50 (10,932 points open, 5,094 listed), each ending in
the finder's FAIL line.

1.3 Repeat record
-----------------

``make finder-record`` runs the finder ten times at 1, 4 and 8 threads on
three inputs, each also with one planted register
(tests/cases/finder/planted_register.txt) whose data input is inverted
by ``scripts/plant_register.py``: release 1.1's synthesis against
release 1.0's padded synthesis (the ECO's finder), release 1.1's final
netlist against the same (the scope check), and release 1.2's final
netlist against its synthesis. Release 1.2's synthesis is not compared
with release 1.0's, because it holds a clock gate that release 1.0's
lacks and a register-by-register comparison has no answer for it. A set
passes when its ten runs give one list equal to the expected one (the
five points of eco/scope_points.txt, six with the planted register, none
and one for release 1.2), or a planted set fails every run.

The released finder, run by the same record on run 36's netlists, failed
every set:

=============================  =======  ====  =====  ==================  ======
Input                          Threads  Runs  Lists  Answer              Result
=============================  =======  ====  =====  ==================  ======
release_1.1_synthesis          1        10    1      3 points            FAIL
release_1.1_synthesis          4        10    2      3 points; 5 points  FAIL
release_1.1_synthesis          8        10    2      3 points; 5 points  FAIL
release_1.1_synthesis planted  1        10    2      4 points; 6 points  FAIL
release_1.1_synthesis planted  4        10    1      4 points            FAIL
release_1.1_synthesis planted  8        10    2      4 points; 6 points  FAIL
=============================  =======  ====  =====  ==================  ======

The planted input's four-point lists would have passed its script, with
the planted register or two released points left out. The new finder on
run 36's netlists gave one list in every set (180 runs, longest 9 s):

=============================  =======  ====  =====  ========  ========  ======
Input                          Threads  Runs  Lists  Answer    List sum  Result
=============================  =======  ====  =====  ========  ========  ======
release_1.1_synthesis          1        10    1      5 points  a2b7cdb8  pass
release_1.1_synthesis          4        10    1      5 points  a2b7cdb8  pass
release_1.1_synthesis          8        10    1      5 points  a2b7cdb8  pass
release_1.1_synthesis planted  1        10    1      6 points  5c9adf74  pass
release_1.1_synthesis planted  4        10    1      6 points  5c9adf74  pass
release_1.1_synthesis planted  8        10    1      6 points  5c9adf74  pass
release_1.1_final              1        10    1      5 points  a2b7cdb8  pass
release_1.1_final              4        10    1      5 points  a2b7cdb8  pass
release_1.1_final              8        10    1      5 points  a2b7cdb8  pass
release_1.1_final planted      1        10    1      6 points  5c9adf74  pass
release_1.1_final planted      4        10    1      6 points  5c9adf74  pass
release_1.1_final planted      8        10    1      6 points  5c9adf74  pass
release_1.2_final              1        10    1      0 points  e3b0c442  pass
release_1.2_final              4        10    1      0 points  e3b0c442  pass
release_1.2_final              8        10    1      0 points  e3b0c442  pass
release_1.2_final planted      1        10    1      1 points  679ac4a6  pass
release_1.2_final planted      4        10    1      1 points  679ac4a6  pass
release_1.2_final planted      8        10    1      1 points  679ac4a6  pass
=============================  =======  ====  =====  ========  ========  ======

``make finder-record`` on the build of run 38 (section 7), whose
netlists equal run 36's, gave the same table again, 180 runs with one
list in every set and the same list sums, the longest run 9 s.

A first try of this record read release 1.2's final netlist while a
picture run of this release wrote release 1.0's netlist through a link
into run 36's folder, and its release 1.2 sets failed on an unmatched
register. The file was put back, equal to the integrator's build of the
same commit, and the record was run again with run 36's folder set
immutable.

With the new finder, the patched synthesis gave release 1.1's
changed_points.txt, eco_cones.txt and eco_edits.tcl byte for byte as run
36's. The whole sign-off run of section 7 rebuilds the ECO's database
from them.

2 Bench
=======

2.1 New checks
--------------

The bench gains the checks below. None adds a run: the ECO's design
file already lists twelve, the most that sign-off takes, so each goes
into an existing run other than workload, quarter and idle, and the run
lists of tb/runs.txt and of both design files are unchanged. None draws
a random number or starts a process on the power runs' paths. Every new
check is armed after the first resets have acted, and every new
variable has an initializer.

==============================  ============  ==============================================
Check                           Run           Seen to fail on
==============================  ============  ==============================================
``rst_n`` edge of interface     resets        mutant s4 111: "FINGER_WRITE with a core
4.1, every kind of access                     reset 4 cycles in: overtaken by rst_n,
                                              response 00"
``irq`` low during ``rst_n``    every run     mutant s7 97: "irq 1 during rst_n"
``irq`` low during              every run     a scratch ``irq`` flop held through the lite
``lite_rst_n``                                reset: "irq 1 during lite_rst_n"
lite reset alone while ``irq``  registers     (drives the check above in the base bench)
is high
large case: RSCP, filtered      offsets       a scratch copy with RSCP bit 28 stuck at 0:
sums and Ec/Io at their                       "job 0 record 0: expected 00000200189c6400,
largest and at the clamps                     got 00000200089c6400"; mutant s8 27
IIR window reads during         collide       mutant s7 92: "IIR read during egress took
egress within 40 ``lite_clk``                 222 lite_clk cycles, at most 40 allowed"
cycles
==============================  ============  ==============================================

The edge check first makes each kind of access without a reset, at both
``lite_clk`` phases of the offer, to find the ``clk`` edge that performs
it, since that edge is not seen at the ports. It then applies ``rst_n``
at each offset and requires SLVERR with no write exactly when that edge
comes after the one that samples ``rst_n`` low. A window write is
performed at its grant, which falls between ``lite_clk`` edges; the
interface's earlier wording, by ``lite_clk`` edges, called such a write
not overtaken when the register file answers SLVERR and does not write,
so interface 4.1 now states the rule by ``clk`` edges. The earlier
checks of the resets run that took either outcome now take the one that
the edge gives.

The large case (tests/cases/large, written by ``large_jobs`` and
``large_iir_init`` in model/gen_cases.py, seed 109) holds three jobs: a
full-scale pilot on near-full-scale noise, 26 fingers whose RSCP clamps
at 0, filtered sums up to bit 37, Ec/Io clamped at 65,535 (one cell with
11 F' exactly 25 P) and IIR states near full scale. The offsets run
runs it after its own case. eco/tests.patch was made again for the new
bench and applies without offset or fuzz. ``make cases-check`` passes
with full, quarter and idle unchanged.

2.2 Measured
------------

=============  ============  =====================  ========================
Configuration  design,       Coverage, lines and    All runs, sign-off's
               bench         branches               bench check
=============  ============  =====================  ========================
release 1.0    pass          1,121/1,121, 474/474   3.5 s (run 36: 2.9 s)
release 1.1    pass          1,127/1,127, 477/477   4.5 s (run 36: 4.3 s)
=============  ============  =====================  ========================

Verilator runs from random starts (seeds 2 and 7 on the base bench, 2 on
the patched one) and from all ones passed every run of both benches
before CI's random-start target took every run.

3 Power-run gate
================

``make power-gate`` runs workload, quarter and idle on the RTL with the
base bench and with the patched one, in the simulator that makes release
1.2's port dump and again in Verilator, as sign-off runs the bench. Each
run is dumped at the block's ports over the window that it prints, as
the power_test rule does for release 1.2, and the dumps' sums and the
FIGURE lines are compared with tests/cases/power_gate/reference.txt
(written by ``make power-gate-reference``). Its FIGURE lines are those
of run 36's sign-off bench logs, and its sums were made by a gate run
of a bench equal to run 36's, except the patched workload dump, which is
run 36's release 1.2 dump itself.

Verilator is needed too: the simulator gives each process its own
random generator, so one extra draw in a test's own process left its
dumps unchanged there, while in Verilator it changed them. The first
Verilator dumps kept Verilator's identifier codes and every time step,
which shift when the bench gains a variable, and so failed the new bench
with its port activity unchanged. The gate now names each port and keeps
only the times at which a port changes, and its six Verilator sums were
made again with run 36's bench.

=======================================  ======================================
Gate run                                 Result
=======================================  ======================================
power-gate, bench of run 36 (7156ceb)    reference made, 88 lines
power-gate, bench of release 1.2.1       PASS, 24 of 24 items equal
power-gate-fault: extra draw in the      caught, 6 items differ
AXI4-Lite noise
power-gate-fault: extra draw in the      caught, 3 items differ (Verilator)
test's process
power-gate-fault: idle dump missing      caught (MISSING)
=======================================  ======================================

4 CI
====

``make ci`` now synthesizes release 1.0 and makes the patched copy, then
runs four lanes side by side at pinned thread counts, each part timed in
build/ci_times.txt. It also runs the design and bench groups of release
1.1's configuration (``signoff-eco1-function``), the power-run gate and
its fault, and ``random-start``, which takes every run of both bench
copies from a random seed and from all ones. Two stamps checked side by
side wrote one temporary file, so each stamp's new copy now carries the
process id in its name.

The table below gives each part's time in seconds for the two runs of
``.ci/run`` on commit cc1f81a, each in a clean clone with an empty HOME
and an empty build folder. The first ran beside the flow stages of the
whole sign-off of section 7, the second beside its sign-off checks and
two streams of mutant draws, with a load average near 30 on 15 cores.

=====================  ==================  ==========  ==========
Part                   Lane                First run   Second run
=====================  ==================  ==========  ==========
synth                  before the lanes    9           10
eco1-src               before the lanes    0           0
ci-flow                release 1.0, ECO    254         604
early                  release 1.0, ECO    163         384
ci-eco                 release 1.0, ECO    277         440
ci-r12                 release 1.2         772         1,485
signoff-function       function            419         1,033
model-test             function            8           15
cases-check            function            4           6
signoff-eco1-function  function            30          45
mutant-proof-check     function            7           15
power-gate             bench               245         730
power-gate-fault       bench               191         431
random-start           bench               241         339
whole ``.ci/run``                          783         1,513
=====================  ==================  ==========  ==========

Both passed all 14 parts. The release 1.2 lane is the longest, so the
whole run takes about its time. An earlier run on commit df1ff7a, alone
on the machine, took 701 s and failed ``cases-check``, because the
finder's planted register lies in tests/cases but no case generator
writes it; commit 303d399 leaves it out of that check.

5 Reproducibility
=================

``scripts/compare_builds.py`` compares two build folders stage by stage
for the three flows: synthesis netlists, every stage DEF and database,
SPEF, the changed-point lists and the ECO's edits, the port-activity
dumps, the power-run gate's dumps and every report that a later stage
reads. The two CI runs of section 4 gave 71 of 71 such files equal, and
CI's build of commit df1ff7a gave 59 of 59 equal to run 36's (CI builds
no GDS or views).

Every other file that differs between the two CI builds was read. None
is read by a later stage, and each differs only as listed below.

======================================================  ==============================================
Files                                                   Difference
======================================================  ==============================================
stage_times.txt, synth_results.txt, ci_times.txt        run time and peak memory
report.json of the equivalence runs (the RTL check,     wall time, processor time and memory of the
points and scope)                                       equivalence tool; verdicts and lists equal
logs of the bench, random-start, mutant and proof runs  wall time and speed lines
``mutants/check-*/`` (mutant-proof-check)               run time and memory of each proof step;
                                                        verdicts equal
simulator caches, Verilator objects and headers         compiled images, with build times inside
sign-off command's function folders                     its own logs, objects and proof times
======================================================  ==============================================

The GDS merge wrote the time of the merge into the library header and
every cell header, so two merges of one DEF differed. The merge and the
GDS view now write zero dates, which the GDS writer allows. Two merges of
run 36's release 1.0 DEF then gave identical bytes, and against run 36's
GDS the new file holds the same 19,902,087 records and 290 cells, equal
cell by cell, with only the date records changed (the library header
and 287 cell headers). The whole sign-off's GDS therefore differs from
run 36's by those dates alone.

6 Mutant draws
==============

The draws were run on commit cc1f81a, the bench of release 1.2.1, as
``signoff run CONFIG --only mutants -j 3 --seed N --out FOLDER``, two
streams side by side beside the whole sign-off of section 7, whose
mutants check gives the signed-off draw (s1) of each configuration. The
draws ``--seed 9`` and ``--seed 10`` ran first and were measured before
any test was written from them; none was written after. The record
*Mutant draws of release 1.2.1* gives every draw's figures and survivors.

Release 1.2's configuration reads the ECO's design file, so it draws
the mutants of release 1.1's configuration: its draws 9 and 10 gave the
same mutants with the same verdicts (only the run that first failed
differs in draw 10), and its other draws were not run again. Its draw 2
ran too, but its folder was removed by mistake before it was read, so it
is not reported.

Every draw reaches both bars (26 of 30 over all modules, 14 of 20 in
control logic). Draws 3 and 4 reach the first bar with no margin, as in
release 1.1.1. Of the six survivors of draws 7 and 8, s7 16, s7 107 and
s8 4 survive with the answers of the design review's section 10, and
the others are caught. Draw 9's only survivor is another lane's clock
gate test enable (answered as s8 4), and draw 10 leaves five, listed
without analysis.

7 Sign-off
==========

Run 38 is ``make signoff`` on commit cc1f81a in a clean checkout with an
empty build folder, without ``--record``, so that each configuration's
record check compares its figures with those that runs/signoff.csv holds
from run 36. It took 9,629 s beside the two CI runs and the mutant draws
of section 6, and exited 0.

============================  ===========================================
Configuration                 Result
============================  ===========================================
signoff/cpich_meas.toml       SIGNOFF PASS, 31 passed (the record check
                              among them)
signoff/cpich_meas_eco1.toml  SIGNOFF PASS, 32 passed
signoff/cpich_meas_1_2.toml   SIGNOFF OPEN, 30 passed, open: goals (the
                              listed full-load power goal alone)
============================  ===========================================

Every own check of the three builds passed as in run 36, among them the
scope check (``eco1-scope: PASS, the ECO differs from release 1.0 at the
5 listed compare points alone``), the random-start runs of every bench
run from a seed and from all ones, and release 1.2's power bounds, whose
full-load bound printed OPEN as listed (75.20 mW against 72.50 mW).

``scripts/compare_builds.py`` found 110 of the 116 stage files of the
three flows equal to run 36's, among them 1_synth.v and
6_final.def/.odb/.v/.spef of each release and release 1.1's changed
points, cones and edits. The other six are the merged GDS and the GDS
view of each release, which differ by their date records alone: read
into KLayout, each equals run 36's cell by cell (290, 294 and 308
cells). Every figure of the three whole sign-off runs equals run 36's
but the bench's run time (``rtl_simulation_s`` 3.6, 6.5 and 5.4 s
against 2.9, 4.3 and 4.1 s, on a loaded machine). The three loads'
power figures of every configuration equal run 36's:

=============  ==========  ==========  ==========
Cell power,    Full load   Quarter     Idle
mW (run 38)
=============  ==========  ==========  ==========
release 1.0    76.32       25.94       8.96
release 1.1    76.33       25.95       8.97
release 1.2    75.20       24.95       7.33
=============  ==========  ==========  ==========

The release runs followed on run 38's build, one at a time, each with
its own ``--out``. A first start of release 1.0's release run began
beside release 1.2's sign-off run, because its launcher read an echoed
recipe line for run 38's end; it was stopped after ten minutes, before
memory ran short, and started again after run 38.

===  ============================================  ==================================================
Run  Release run on run 38's build                 Result
===  ============================================  ==================================================
39   ``signoff run signoff/cpich_meas.toml         SIGNOFF PASS, 31 passed: faults 9 of 9, record
     --release --out build/signoff-release``       19 of 19, rebuilt 5 of 5, 1,550 s
40   ``signoff run signoff/cpich_meas_eco1.toml    SIGNOFF PASS, 32 passed: faults 1 of 1 (the
     --release --out build/signoff-eco1-release``  scope check's planted register, caught with the
                                                   new finder), frozen 7 of 7, goals 5 of 5, record
                                                   19 of 19, rebuilt 5 of 5, 1,872 s
===  ============================================  ==================================================

A third run of ``.ci/run``, on commit 35bcfa9 in a clean clone with an
empty HOME beside run 40, passed all 14 parts in 1,053 s. The commits
after cc1f81a change documents, the repeat record's thread variable and
the placement picture's LEF reader (its picture byte for byte the same),
none of which a stage or a sign-off check reads.
