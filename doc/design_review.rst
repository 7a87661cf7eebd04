.. ==========================================================================
.. design_review.rst
.. Findings against the plan and their fixes
.. ==========================================================================

=====================
Design review results
=====================

1 Plan review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below came with a concrete failing case, and each fix is in
the specification. The last column names the testbench run (``+test=``)
or flow run that covers the case.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
R1     high      At 8 lanes a capture that ends while the     The last beat is held until the job     workload (latency of
                 previous job runs waits a whole job: about   can start, and the job starts on that   every job, back-to-back
                 21,500 cycles against the bound of 12,288.   beat.                                   captures)
R2     high      A waiting job starts a few cycles after the  Jobs are armed by the firmware after    workload, collide
                 previous one with the old finger table and   the table is written. TABLE_FREE and
                 carrier, so all 544 records are wrong.       ``irq`` mark the last table read.
R3     medium    A table state taken at the finger's offset   The table holds the state for capture   offsets (offsets 0, 15,
                 instead of capture chip 0 misaligns the      chip 0, and code rows pass through      16, 37, 240, 255 at
                 code by the offset, and the path reads       the samples' offset shifter.            both phases)
                 zero.
R4     medium    I = Q = -128 with both code chips -1 gives   Samples are saturated to -127..127 at   offsets (job 1, samples
                 +256, which wraps 9 bits; the row and        the lane input. Io uses raw samples.    at -128 and 127)
                 symbol sums overflow as well.
R5     medium    A gated lane writes nothing, so disabled     The estimator writes a zero, invalid    quarter (full job then
                 fingers repeat an older job's result or      record for every disabled slot.         scattered 64)
                 SRAM contents.
R6     high      The sweeper's gate closes with the counters  Sequencing, prefetch and gate enables   quarter, offsets (offset
                 that would reopen it, and a lane gated at    stay outside their gates; a lane's      255 followed by an idle
                 the next sweep freezes a finger at offset    gate closes only after its last symbol  slot)
                 255.                                         has drained.
R7     high      Gate enables start unknown, so the           Every gate enable is forced on during   xcheck (four-state),
                 synchronous reset never reaches the gated    its domain's reset; the minimum reset   resets
                 flops and outputs stay unknown.              length counts both gate levels.
R8     medium    A core reset clears an accepted AXI4-Lite    ``lite_regs`` completes every accepted  resets (core reset in
                 read in the clk domain and ``rvalid`` never  access, with SLVERR where a core reset  each cycle of an access)
                 rises.                                       overtook it.
R9     medium    The kit's macro Liberty adds about 3.7 mW a  The sign-off configuration uses         sign-off power and ir
                 macro, so IR analysis takes 77 mW of macro   run-time Liberty copies without power   checks
                 power against the specified 20 mW.           groups.
R10    medium    The locked cell ceiling of 176,000 would     Not adopted. The size rule sets LANES   runs table, cells column
                 pass a synthesis far beyond what sign-off    from the first synthesis, which keeps
                 fits on one level here.                      the design inside that range.
R11    medium    With 64 scattered fingers every sweep has    Enabled fingers are packed into the     quarter and its power
                 busy lanes, so no sweep gates and the        first sweeps of each antenna.           ratio
                 quarter-load ratio is unbudgeted.
=====  ========  ===========================================  ======================================  =====================

2 Second review
===============

A second reading of the plan gave the cases below. Each held for the
plan and is fixed in the specification.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
C1     high      The firmware loads the next job's table,     The job copies the enables, carrier     collide (next setup
                 enables and carrier after TABLE_FREE while   and shifts at its start and uses only   loaded during a job)
                 the running job still needs them for its     the copies.
                 disabled slots and its IIR words.
C2     high      A cell's frame boundary inside a finger's    RESTART gives the symbol of the         offsets (RESTART 1, 5
                 ten symbols changes the code, so later       boundary. The lane moves its code back  and 9)
                 symbols despread to noise and RSCP reads     by 38,400 chips there.
                 6 dB low.
C3     medium    Skew between the ``clk`` and ``lite_clk``    A port skew of at most 15 ps is         sign-off timing of
                 ports is checked nowhere, and the crossing   specified, added to the uncertainty     paths between the
                 paths are inside the block.                  between the clocks, and required of     clocks
                                                              the top.
C4     medium    Cells with no enabled finger have their      The IIR state is updated only for       cells
                 filtered RSCP halved each job.               cells with an enabled finger, and the
                                                              cell record's valid bit tells which.
C5     medium    A job with no enabled finger makes no table  TABLE_FREE is set when no table read    cells (job with no
                 read, so TABLE_FREE never rises and the      remains, which is at the start of such  enabled finger)
                 next capture hangs.                          a job.
=====  ========  ===========================================  ======================================  =====================

3 Findings after the freeze
===========================

Work on the testbench after the RTL freeze gave the findings below.

=====  ========  ============================================  ======================================  =====================
ID     Severity  Failing case                                  Fix                                     Covered by
=====  ========  ============================================  ======================================  =====================
F1     medium    A lite reset in the lite_clk cycle after a    The clk side takes no request while     resets (lite reset
                 write was performed cleared the answer        the lite reset is asserted.             during accesses)
                 before the request, so the clk side took
                 the same write again. A STATUS event between
                 two such clearing writes would be lost.
F2     low       With the engine busy, beat 2,814 of the       None in the RTL: the ready output is a  backpressure
                 next capture can wait one cycle, where the    register. The specification states the
                 plan said that only the last beat waits.      one-cycle wait, which the latency does
                                                               not see.
F3     low       Mutant 18 (egress read slot compare)          None: its term is always false while a  mutants (listed
                 changes only an internal read cycle and       read is pending, so the mutant is a     survivor)
                 never the stream, for any ready pattern.      survivor by design of the buffer.
=====  ========  ============================================  ======================================  =====================


4 Findings of a reading of the signed-off block
===============================================

A reading of the block that was signed off at commit ad1773d (its
README, documents, run records, constraints, flow and bench) gave the
cases below. Each ends in a test, an assertion or a run, named in the
last column, and run 14 is the whole sign-off of the result.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
G1     medium    The outline frozen at RTL freeze stood in    The limits hold a goal of at most       run 14, goal
                 the specification alone, so a larger die     56,406 um2 on ``die_area_um2``.         ``die_area_um2``
                 would have passed sign-off.
G2     medium    The memories' Liberty is typical only, but   Paths at memory pins are reported       run 14,
                 the slack figures did not say which of them  apart at SS and FF and marked as        ``memory-paths``
                 rest on it.                                  estimates. No port arc passes a
                                                              memory.
G3     high      Under the sign-off command's own activity,   Each sample macro's write data is zero  run 14,
                 idle cell power was 15.04% of full load,     outside its write cycles (0c7f5a3):     ``power_ratios`` and
                 over the 15% limit. The write data of all    idle 11.3% under the project's runs,    ``power-signoff``
                 twelve sample macros changed at every beat.  11.7% under the sign-off check's.
G4     low       From random register values the design's     The bench holds the assertions off      ``bench-random-start``
                 assertions fired before the first reset, in  until both resets have been applied     and the fault
                 18 of 30 random-start runs.                  for their minimum length.               ``grant_without_request``
G5     low       The equivalence job treated an x of the      No array is read past its end. The      run 14, equivalence, and the run record on array reads
                 reference as any value, for array reads      job keeps the reference's x free, and
                 past their end.                              the routed netlist still passes.
G6     low       The README's size row gave 1.5 times the     The row states the bar that sign-off    run 14, ``size``
                 planned 88,000 as the bar, where sign-off    applies, 264,000, and a second row
                 applies 1.5 times the limits' 176,000.       compares placed cells with the plan.
=====  ========  ===========================================  ======================================  =====================

5 Findings on the hand-off views
================================

Reading each hand-off view back as the top reads it gave the cases
below.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
V1     high      The abstract left 6,000 to 28,800 um2 of     One obstruction a layer over the whole  ``views-check``
                 each layer from M1 to M7 open, so a top      block on M1 to M7, opened over each
                 could route through the block, and it        signal pin, and none on M8 and M9.
                 covered 284 of the 294 pins.
V2     medium    The M8 straps were obstructions and not      The grid makes its pins on M8 and M9.   ``views-check``
                 pins, so a top strap on M8 had nothing to
                 join.
V3     medium    The Liberty's clock-to-output arcs leave     None in the views. The integration      ``views-check`` (probe
                 out the 5% OCV derate that its input checks  notes require the top to derate the     with the top's
                 hold, 21 to 25 ps at SS.                     block as any cell.                      derate)
V4     low       The own checks' failures on bad inputs were  Each is a fault of the sign-off         release run, faults
                 on record nowhere.                           configuration.
V5     medium    No view modelled shift, so ``scan_en`` had   Shift-mode Liberty views at SS and FF,  ``views-check`` (arcs
                 no arc and the top could not time the        written with ``scan_en`` free.          and probe in shift)
                 chains through the block.
V6     low       The GDS view held the DEF's placement        The GDS view keeps the kit's layers     ``views-check`` (GDS)
                 blockage on layer 31/0, which the kit does   alone.
                 not have.
V7     low       The func SDC view lacked the driving cell,   Each SDC view is written from its       ``views-check`` (SDC)
                 because it was written from the copy that    mode's whole constraints, in a session
                 the timing views use.                        of its own.
=====  ========  ===========================================  ======================================  =====================

6 Findings on release 1.1's change
==================================

A reading of the capture-waiting interrupt and of its ECO on release
1.0's layout gave the first five cases below. The next three were seen
in trials of the ECO stage, E9 in a mutant draw, whose answer came with
release 1.1.1, and E10 in CI during release 1.2, whose fix came with
release 1.2.1. The runs named are in the records of releases
1.1 and 1.1.1 in runs/ and the bench run ``capture_irq``.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
E1     high      A source of CAPTURE_READY alone stays high   The source is CAPTURE_READY with        ``capture_irq``
                 for a whole busy job while ARM is set, and   ARMED low, and an ARM write in the      (armed idle, armed
                 lasts one clk cycle when the engine is idle  same cycle counts as armed.             busy, ARM at the rise)
                 and armed.
E2     medium    The IRQ_ENABLE flops are ungated. A fourth   The ECO's synthesis keeps all four      ECO stage, frozen
                 bit reaches the four-bit gating minimum,     IRQ_ENABLE registers off clock gates,   ``clock_tree``,
                 so the patched synthesis would add a clock   and the new flop joins the released     ``gated_flops``
                 gate that the ECO must not copy.             clock leaf with a hold multiplexer.
E3     medium    CAPTURE_READY marks the held last beat,      The interface gives the outcome: the    ``capture_irq``
                 also a malformed one, so the source rises    ARM write lowers ``irq``, the beat is   (malformed last beat)
                 before the beat is judged.                   discarded with CAPTURE_ERROR and ARM
                                                              stays set.
E4     medium    The router reroutes neighbouring nets and    nets_rerouted is bounded from a trial   trial and sign-off,
                 clock trunks, which changes skew and the     (461), and the clock targets are        ``check-clocks`` on the
                 timing of unchanged paths.                   measured on the ECO's layout.           ECO's layout
E5     medium    One added inverting flop flips its chain's   The flop goes into a chain of 976, so   ``check``, ``scan_shift``
                 polarity and may lengthen the longest        chain 2 becomes 977 and inverting; the  on the ECO's layout
                 chain.                                       integration notes give both.
E6     high      The new flop's clock pin, taken from the     The ECO stage takes the clock from the  trial, ``check-clocks``
                 patched netlist, reached the clock root      released IRQ_ENABLE flops' leaf, never
                 through the port buffer: the router          from the patched netlist.
                 rerouted the root and nine other clock
                 nets, and skew rose to 245.6 ps.
E7     high      The cones run 280 um from the beat counter   A first repair on placement estimates   trial, ``check-route``
                 to the register file on small gates: setup   buffers new wires over 60 um and sizes
                 missed by 240 ps after the first route.      the new cells, released cells held.
E8     low       Repair moved one released cell by a site     The stage puts released cells back in   frozen ``placement``
                 beside a new one.                            their places before legalizing.
E9     medium    Without the ``!arm_write`` term the level    The term stays. Release 1.1.1's bench   ``capture_irq`` (ARM
                 stays high one ``clk`` cycle after an ARM    performs ARM behind a cut results read  behind a cut results
                 write. Most accesses are performed at a      on both ``lite_clk`` phases and checks  read), which catches
                 ``lite_clk`` edge, where ``irq`` misses      that ``irq`` is low from the cycle of   mutant 28 of draw
                 that cycle, but one taken after a lite       the write's response, and the           ``--seed 4``
                 reset that cut a window access is            interface no longer says that every
                 performed between the edges, and ``irq``     access is performed on a ``lite_clk``
                 then stays high one ``lite_clk`` cycle too   edge.
                 long.
E10    medium    The changed-register finder lists 3 or 5 of  The finder's default search stopped at  finder record of
                 the 5 changed compare points from run to     the first difference, so the list held  release 1.2.1 (180
                 run on the same netlists, its list flagged   what its threads had reached. It now    runs, one list a set);
                 as cut, and its script takes a cut list      sweeps every compare point and takes a  ``eco1-scope`` and its
                 whose count matches. CI's ECO then lacked    list only with a verdict for each, the  fault in the whole
                 two cones.                                   exit status and no point left out       sign-off (release
                                                              (release 1.2.1).                        1.2.1)
=====  ========  ===========================================  ======================================  =====================

7 Survivors of the signed-off mutant draw
=========================================

Release 1.1.1 answers each survivor of the signed-off draw, which is
the same in both configurations, as the table below gives. The record
of release 1.1.1 in runs/ answers the survivors of the other draws.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
M1     low       Mutant 18 (egress, ``fill_slot`` stuck at 0  None: the compare is false whenever a   mutants (listed
                 in the read-slot compare) blocks a slot      read is pending, and the one-cycle      survivor); the
                 fill for one cycle after a read into slot    delay of slot 1 at the start of egress  proofs of the record
                 0. No ready pattern shows it at the result   is met before slot 0 drains. The        of release 1.1.1 did
                 stream, and a results-window read waiting    equivalence tool decided no proof of    not finish
                 in that cycle is answered a cycle earlier,   it within its budget, so it stays
                 a wait that the interface leaves open.       listed.
M2     medium    Mutant 99 (``request_data`` loads on every   None in the RTL. The resets run now     resets (writes behind
                 ``lite_clk`` edge) survived because the      performs writes behind a results read   a cut results read)
                 clk side takes an access at the edge after   that a lite reset cut while the
                 its acceptance, before the data changes.     estimator holds the results memory,
                 An access that waits for a cut window        and the mutant then writes noise.
                 access takes its data late.
=====  ========  ===========================================  ======================================  =====================

8 Findings on release 1.2's plan
================================

The plan of release 1.2 was reviewed before the first run. Each finding
came with a failing case, and the table below names the run or check
that covers it. The runs are in the record of release 1.2 in runs/.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
P1     high      The delay cells are barred by the dont-use   Release 1.2 has its own settings file   ``make signoff``
                 list of the shared setup script. Freeing     and its own copies of the stages that   rebuilds releases 1.0
                 them there, or moving the scan stitching in  differ, and the Makefile chooses        and 1.1 byte for byte;
                 the stage scripts, changes release 1.0's     settings, RTL copy, configuration and   own checks run on
                 database, from which release 1.1's ECO and   own checks by build folder. No          build/cpich_meas_1_2
                 its 46 frozen exceptions start; the          released flow script, settings file or  with the patched RTL
                 Makefile ran the base configuration for      synthesis script is edited.
                 every build folder but the ECO's.
P2     high      With the tree's spacing rule on the 56 root  The rule stays on every clock net       clock figures of every
                 nets alone, routed skew was 51.8 ps; it      above the registers, and every tree or  routed run (runs 25 to
                 took the rule on all 717 nets above the      chain change is judged on the routed,   35)
                 registers to reach 36.1 ps. Estimates on     extracted layout.
                 global routes cannot show it.
P3     high      Run 6 held 88,316 cells before the tree      The cell goal is 92,100, checked        account of release
                 and hold repair; with the tree a goal of     against an account that splits out      1.1's layout; goal
                 90,640 leaves about 1,180 cells for all      placement repair and names the counts   ``placed_cells``
                 repair, against about 5,000 then.            that each lever assumes.
P4     medium    Hold cells are not SLVT, so fewer cells      The goal is on the SLVT count, and      SLVT count check
                 raise the SLVT share with the same count;    flavour changes are held on global      (``vt_share``); routed
                 swaps cost about 7 ps of setup a point of    routes but for the paths that still     setup in every run
                 share against +8.3 ps of slack.              fail, with setup measured after         record
                                                              routing.
P5     medium    The worst setup path is ``scan_in[6]`` to    Chains keep their heads and tails, the  chain check and its
                 the head of chain 6. Stitching after the     flops nearest their pins; the scan      fault on 4_cts.def;
                 tree can move a head away from its pin, and  port paths are timed after the          sign-off timing of the
                 the chain check and its fault read the       reordering; the chain check and its     scan ports
                 placed DEF, which then holds stale chains.   fault read the tree stage's DEF.
=====  ========  ===========================================  ======================================  =====================

9 Findings on release 1.2.1's plan
==================================

The plan of release 1.2.1 was reviewed before the first change. Each
finding came with a failing case, and the table below names the run or
check that covers it. The runs are in the record of release 1.2.1 in
runs/.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
B1     high      The equivalence report flags its list of     Completeness is judged by the exit      finder record (ten
                 differences as cut even when it is           status, every compare point common to   runs at 1, 4 and 8
                 complete, so a rule that a flagged list      both designs and a verdict for each     threads, three inputs,
                 fails would fail release 1.1's own           listed point. The cause of the varying  each with and without
                 netlists. Two runs cannot show a flake of    count was found and removed. Point      a planted register);
                 unknown rate gone.                           names and format are unchanged, and     ``eco1-scope`` and its
                                                              the scope check prints FAIL on any      fault in the whole
                                                              failure of the finder.                  sign-off
B2     high      The ECO's design file already lists twelve   New checks go into existing runs other  design check of all
                 runs, the most that sign-off takes. A new    than the three power runs, the run      three configurations
                 run fails the design check of releases 1.1   lists stay equal, and CI runs the       in the whole sign-off;
                 and 1.2, and one in the bench's list alone   design and bench groups of release      ``signoff-eco1-function``
                 never reaches sign-off.                      1.1's configuration too.                in CI
B3     high      One more random draw on a path of the power  tests/cases/full, quarter and idle      ``power-gate`` and its
                 runs changes every AXI4-Lite value of the    stay locked, new cases get their own    fault in CI; power
                 workload window, so release 1.2's port       folders and generators, and a gate      figures and databases
                 dump and every later stage change, and CI    compares the three runs' port dumps     of the whole sign-off
                 still passes. A sign-off run with            and FIGURE lines with run 36's after    against run 36
                 ``--record`` then compares new figures with  every bench change. The release's
                 themselves.                                  sign-off run is made without
                                                              ``--record``.
B4     medium    Sign-off's gate-level runs start from        Every new check is armed after the      ``random-start`` in CI
                 random and all-ones states. A reset-value    resets have acted, every new bench      (every run of both
                 check armed by ``rst_n`` alone, or a         variable has an initializer, and CI's   bench copies, random
                 counter without an initializer, passes CI    random-start target takes every run of  and all-ones starts);
                 and fails gate-level runs in sign-off.       both bench copies.                      gate-level check of
                                                                                                      the whole sign-off
=====  ========  ===========================================  ======================================  =====================

10 Survivors of draws 7 and 8
=============================

The draws ``--seed 7`` and ``--seed 8`` of release 1.1.1 left six
survivors, and draw ``--seed 4`` left mutant 111, which changes the edge
at which ``rst_n`` overtakes an access. Release 1.2.1 answers each as the
table below gives. A caught mutant is caught in both configurations,
except 97, which the ECO configuration's draw 7 does not hold (it draws
another mutant there). The draws were run with ``--only mutants -j 4``
on the bench of release 1.2.1 before its last registers-run addition, and
the record of release 1.2.1 in runs/ gives every draw again on the
released bench.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
s4     medium    Mutant 111 (``!core_reset`` stuck at 1 in    The resets run checks the edge of       resets (caught in
111              ``table_request``) lets a finger window      interface 4.1 for every kind of         both configurations)
                 write go ahead after ``rst_n`` is sampled,   access, each first made without a
                 and answers OKAY.                            reset at both ``lite_clk`` phases.
s7 16  low       Bit 29 of the clamped RSCP stuck at 0. No    None: samples saturate to 127 in        offsets (the large
                 run reached large RSCP values.               magnitude and a symbol sums 256 chips,  case reaches the
                                                              so r_k is at most 2,032, the path sum   largest E and the
                                                              at most 20,320 and E at most            clamps); survivor
                                                              412,902,400 (0x189C6400), below 2^29.   listed
                                                              RSCP = max(E - B, 0) never sets bit
                                                              29. The large case reaches exactly
                                                              that bound, with expected values from
                                                              the model.
s7 92  medium    ``step == STEP_READ`` stuck at 1 in the      IIR window reads during egress must     collide (both
                 cell filter's ``engine_read`` holds the IIR  complete within the wait of interface   configurations)
                 memory, so firmware reads wait far longer    4.3; the mutant took 222 ``lite_clk``
                 than the interface allows.                   cycles against at most 40.
s7 97  medium    ``interrupt_level`` resets to 1, so          Every run checks ``irq`` low during     xcheck and every run
                 ``irq`` is high during a reset.              ``rst_n`` and ``lite_rst_n`` once the   (base draw 7)
                                                              first resets have acted, and the
                                                              registers run applies a lite reset
                                                              alone while ``irq`` is high.
s7     low       Lane 2's ``row_valid_q`` without its         None: during ``rst_n`` the lane's       survivor listed
107              reset.                                       clock gate is forced on and
                                                              ``running_q`` is reset, so from the
                                                              second edge of the reset the flop
                                                              loads 0, its reset value, and its
                                                              readers are flushed inside the
                                                              minimum reset of 8 cycles. No port
                                                              comparison or proof was made.
s8 4   low       Lane 5's clock gate test enable stuck at 1   None: every lane register loads under   survivor listed
                 keeps its clock running.                     its own condition, all low while the
                                                              lane is gated, as for release 1.1.1's
                                                              s3 10. No port comparison or proof
                                                              was made.
s8 27  medium    ``sample == 8'h80`` in lane 1's input word   The large case drives near-full-scale   offsets (large case,
                 stuck at 0, so a sample of -128 is not       samples that reach -128, whose          both configurations)
                 saturated.                                   saturation the model's records show.
=====  ========  ===========================================  ======================================  =====================

10.1 Survivors of draws 9 and 10
--------------------------------

Draws ``--seed 9`` and ``--seed 10`` of release 1.2.1 left six
survivors, the same mutants in all three configurations (the ECO
configuration numbers mutant 29 as 30). Each mutant was written into a
copy of the RTL as the record *Mutant draws of release 1.2.1* describes
it, and ``make bench`` ran every run on that copy. Mutant 94 lies in the
only file that release 1.1's patch changes, so it also ran with the
patched RTL and bench. A second build of each copy logged every output
port at each ``clk`` and ``lite_clk`` edge, and the logs of every run
were compared with those of the unchanged RTL. The table below gives
each answer.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
s9 12  low       Mutant 12 (lane 6's clock gate test enable   None: as for s8 4, every lane register  survivor listed
                 inverted) keeps lane 6's clock running       loads under its own condition, all low  (every run passes,
                 while ``scan_en`` is 0, and gates it by its  while the lane is idle, or shifts row   ports equal)
                 enable while ``scan_en`` is 1.               tags that are not valid, and the load
                                                              of an idle lane writes the 0 that
                                                              ``running_q`` holds. The RTL ties
                                                              ``scan_out`` to 0, so no run sees the
                                                              gate in shift. The next bench release
                                                              adds a case that holds ``scan_en``
                                                              high with the lanes idle and checks
                                                              through the hierarchy that each lane's
                                                              gated clock runs.
s10 3  low       Mutant 3 resets the I coherent square's      None: the square's own valid output is  survivor listed
                 ``row_valid`` to 1, so the multiplier loads  unconnected, and its product is read    (every run passes,
                 a stray pair and product at the estimator's  only under the bias multiplier's        ports equal)
                 first clock edge after ``rst_n``.            valid, which resets to 0. The pair and
                                                              product registers have no reset in the
                                                              design either, and the job's first
                                                              finish, at least one sweep after its
                                                              start, overwrites them. The next bench
                                                              release adds a check, bound in the
                                                              bench, that every multiplier's valid
                                                              chain is low after the first resets.
s10    low       Mutant 29 (30 in the ECO configuration)      None: samples saturate to 127 in        survivor listed
29               drops the saturation of +2,048 to +2,047 in  magnitude and a symbol sums two terms   (every run passes,
                 the rounding of the Q symbol, so a Q symbol  over 256 chips, so its magnitude is at  ports equal)
                 of 65,520 or more would round to -2,048.     most 65,024 and it rounds to at most
                                                              2,032 (specification, sections 3.5 and
                                                              3.6). The saturation never acts, and
                                                              the large case of offsets reaches that
                                                              bound. No port can show the mutant, so
                                                              the next bench release adds a unit
                                                              case that rounds symbols of 65,520 to
                                                              65,535.
s10    low       Mutant 94 inverts the load condition of      None: a window read selects its word    survivor listed
94               ``window_word`` in the register file, so it  only in its closing cycle, at least     (every run of both
                 follows the captured address in every cycle  two cycles after the start, and the     benches passes, ports
                 but that of a window access start.           captured address cannot change while    equal)
                                                              the window is busy, so the word then
                                                              equals the design's. Writes do not use
                                                              it. The next bench release adds an
                                                              assertion, bound in the bench, that
                                                              ``window_word`` holds from a window
                                                              start to its close.
s10    medium    Mutant 99 inverts the output of the cell     None in this release. The egress takes  survivor listed
99               filter's ``sending`` flop. Cell records are  cells only after its 512 path records,  (latency 9,831
                 offered every other cycle, and               which take at least 512 cycles against  against 9,801 cycles,
                 ``cell_valid`` toggles while the filter's    the filter's 449, so the records and    within the bound of
                 clock runs.                                  their order are right and only their    10,176)
                                                              pace changes. The next bench release
                                                              adds a check that with
                                                              ``m_axis_tready`` held high the 32
                                                              cell records leave in consecutive
                                                              cycles, as the latency budget of
                                                              specification section 3.9 assumes.
s10    low       Mutant 101 holds lane 5's ``row_final`` at   None: the rows after finger row 159     survivor listed
101              0, so the lane's ``running_q`` stays set     are never valid, because the row index  (every run passes,
                 after the finger's last row until the next   only rises until the sweep ends, and    ports equal)
                 load.                                        the load at the start of the next
                                                              sweep sets ``running_q`` again before
                                                              a row of that sweep can end a symbol.
                                                              The lane's gate closes once its last
                                                              symbol is taken. The next bench
                                                              release adds a check, bound in the
                                                              bench, that no lane's ``running_q`` is
                                                              set after its finger's last row.
=====  ========  ===========================================  ======================================  =====================

Five mutants pass every run with every output port equal to the
design's. That they change no port in any run rests on the reasoning in
the table, since no proof was made. Mutant 99 changes the pace of the
cell records alone. Its runs print a latency of 9,831 cycles where the
design gives 9,801. In every run with a job its port logs first differ
at the third cell record of the first job, which leaves a cycle late,
except in backpressure, whose ready pattern hides the pace until the
last cell record. In the edited copy its run ``backpressure`` also stops
on the cell filter's own assertion ``no_path_while_filtering``, because
``sending`` toggles while paths arrive. The sign-off command draws its
mutants into a netlist that holds none of the RTL's assertions, so that
assertion took no part in the draw.

11 Findings on release 1.3's plan
=================================

The plan of release 1.3 and its proposed limits were reviewed before the
first change. Each finding came with a failing case, and the table below
names the run or check that covers it. The runs are in the record of
release 1.3 in runs/.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
S1     high      Periods of 666.7 and 1,333.3 ps never        The limits hold 666.6 and 1,333.2 ps,   sign-off timing of
                 realign, so the timer takes a setup          and the SDC writes ``lite_clk`` as      ``cpich_meas_1_3``
                 relation of 0.1 ps between the clocks and    twice ``clk``.                          (run 43); the
                 every request register into ``clk`` fails                                            account's crossing
                 by about 100 ps.                                                                     report, both
                                                                                                      directions over
                                                                                                      666.6 ps
S2     high      A ``+period_ns`` in each run of the design   The design file states both periods     power, IR-drop and
                 file renames the runs, so the power check    and keeps release 1.1's twelve runs;    ratio checks at the
                 finds no ``test=workload`` run and the       the project's own bench targets take    three loads in run
                 power, IR and ratio checks fail.             the period by build folder.             43
S3     high      A change that moves a port event fails the   Every change keeps each port's          ``port-compare``
                 locked bench, the gate-level check on both   behaviour cycle by cycle, and the       (12 of 12 runs equal)
                 netlists, the mutant check and the release   twelve runs' port dumps of release      and its fault; bench,
                 run.                                         1.1's and release 1.3's RTL must be     gate-level and mutant
                                                              equal. No such change is used.          checks of run 43
S4     medium    One more copy of the rows or a skid buffer   16 chains, 15 on ``clk`` within one     chain check and its
                 lengthens the ``clk`` chains past 977        flop of each other, one on              fault on the stitched
                 flops, so a bound of 977 cannot hold and     ``lite_clk``; the specification and     stage (1,044 and
                 would mislead the top's test program.        integration notes give lengths,         1,045 flops);
                                                              polarities and shift cycles.            integration notes
S5     medium    A goal of 84.8 mW leaves about 1.3 mW for    Every candidate is priced in flops,     the account's
                 the row copies, data registers, repair and   cells and power at 666.6 ps, and the    sections 4 and 5;
                 SLVT of the shorter period; release 1.2      goal is set from that account before    the 90.0 mW goal of
                 missed a cut of that size in five            the first routed run, with its counts,  ``cpich_meas_1_3``
                 attempts.                                    at most 93.3 mW, and is not loosened.
=====  ========  ===========================================  ======================================  =====================

12 Findings on release 1.4's plan
=================================

The plan of release 1.4 was reviewed before the first change. Each
finding came with a failing case, and the table below names the run or
check that covers it. The runs are in the record of release 1.4 in
runs/. Finding L6 comes from run 47's power breakdown by unit, after the
first pass.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
L1     high      Scaling only the lanes by 6/10 gave about    The account scales each unit by its     the account,
                 54 mW and an idle ratio of 13.7%. With the   work per cycle, prices idle levers,     sections 3 to 5;
                 estimator and the per-job units scaled too,  and sets an idle target with margin     the ratio checks of
                 full load is about 49 mW and idle sits at    before the first routed run; full load  ``cpich_meas_1_4`` at
                 the 15% bound.                               is never raised to meet the ratio.      three loads (run 48:
                                                                                                      11.11% sign-off,
                                                                                                      11.0% own)
L2     medium    The only idle figure under the bound at      The first pass measures idle from       run 48's idle,
                 740.7 ps came from release 1.2's flow,       release 1.3's flow, priced from         5.96 mW against the
                 while the pass starts from release 1.3's,    release 1.2's breakdown (run 45, the    account's 5.9 mW
                 tuned at 666.6 ps.                           layout of run 36).
L3     low       Removing four lanes removes about 3,340      The account and the trial synthesis     own gated-share check
                 gated flops while the ungated sequencing     count the share.                        on run 47's netlist
                 stays, so the 90% share is not obvious.                                              (98.6%)
L4     medium    A port-activity dump from the ten-lane       Release 1.4's settings read its own     the power_test rule
                 runs gives the placer wrong toggle rates,    dump from its six-lane runs.            of release 1.4's
                 since the records leave later.                                                       build (run 47), named
                                                                                                      in its record
L5     medium    A fourth flow and runs 65% longer can push   CI takes release 1.4's flow through     ``.ci/run`` times in
                 CI past 30 minutes beside a sign-off.        detailed routing, with each part's      release 1.4's record,
                                                              depth and time measured.                section 6
L6     high      Run 47's sweeper drew 14.79 mW against the   Each unit keeps a region along the      ``make
                 account's 10.02 mW: unguided, the lanes      data flow during global placement,      r14-place-power`` on
                 spread east and down the gap, and the row    from the outline, the memories' edges   runs 47 and 51 to 53;
                 registers followed them to x = 194.9 um.     and ``clk`` (specification, section     the own power check
                                                              14.5).                                  at three loads (run
                                                                                                      54, 49.91 mW at full
                                                                                                      load)
L7     high      The locked bench's resets and capture_irq    Release 1.4's bench patch starts the    bench of
                 runs fail at six lanes: they see a wait      job that holds the memory at the        ``cpich_meas_1_4``;
                 behind a cut results read only as a longer   phase that the stretch of 2 x           ``make bench-lanes``
                 access, which needs a results stretch of     ``LANES`` cycles lets the wait show     (passes at 6, 8 and
                 13 cycles or more, and six lanes give 12.    at (specification, section 14.9).       10 lanes, fails at 4,
                                                                                                      where no access can
                                                                                                      wait, listed) and
                                                                                                      ``make
                                                                                                      bench-lanes-fault``
=====  ========  ===========================================  ======================================  =====================

13 Findings on the reset edge and the clock check
=================================================

The table below gives the findings on releases 1.3 and 1.4 after their
first release, with the fix of each and the check that covers it.

=====  ========  ===========================================  ======================================  =====================
ID     Severity  Failing case                                 Fix                                     Covered by
=====  ========  ===========================================  ======================================  =====================
R1     high      With both streams at full rate, a beat and   The ``s_axis_tready`` and               the port check of
                 a record were transferred at the first       ``m_axis_tvalid`` flops also clear at   both bench patches in
                 ``clk`` edge under the core reset, since     the edge that first samples ``rst_n``   every run, the xcheck
                 both outputs cleared one edge after the      low, from the pin's own sample, in      run's resets in
                 entry register. The beat was lost, and a     each release's own RTL patch.           traffic, ``make
                 capture starting there ended in                                                      reset-traffic-fault``
                 CAPTURE_ERROR.                                                                       and ``make
                                                                                                      port-compare``
R2     medium    ``check-clocks`` read the route stage's      It reads the final layout's report in   ``check-clocks`` and
                 clock report, while the repair stage can     every configuration, the routed one     its late-clock-leaf
                 move clock buffers of the layout that is     copied where the repair is skipped,     fault in each
                 signed off.                                  and the repair runs on a missed clock   configuration
                                                              target too.
R3     high      Release 1.3's new layout kept hold cells     The routed repair takes the smallest    sign-off slack of
                 with 42 to 58 ps of hold slack on its        hold cell off each such input path      run 61 (+3.4 ps)
                 s_axis input paths, and setup repair does    that keeps 45 ps, and aims at 10 ps.
                 not remove them: sign-off read -2.3 ps.
R4     medium    Release 1.4's new tree left three SLVT       The routed repair slows the clock       ``check-clocks`` on
                 clock gates 40 ps early of the latest        cells of the earliest sinks by one      run 60 (36.9 ps)
                 sink: skew 44.8 ps against 40 ps.            threshold voltage, which keeps their
                                                              footprint and wires.
=====  ========  ===========================================  ======================================  =====================
