.. ==========================================================================
.. mutant_draws_1_4.rst
.. Mutant draws of release 1.4 on its stand-in configuration
.. ==========================================================================

===========================
Mutant draws of release 1.4
===========================

Release 1.4 is release 1.1's function with ``LANES`` set to 6. Its RTL is
release 1.1's patched copy with release 1.4's patch on top, which also
holds the sample buffer's read selects at zero while no read is in flight
and packs the ingress words in fixed slots. The mutant check of release
1.4's own configuration (signoff/cpich_meas_1_4.toml) stops before it
draws, because that check needs every run to pass with no mutant on, and
the resets and capture_irq runs fail at six lanes on a bench assumption.
Both runs expect the estimator to hold the results memory for 13 cycles
or more of each sweep, and at six lanes it holds it for 12. Traced, the
RTL waits as required (record *Release 1.4 account, six lanes at 740.7
ps*, section 1).

The draws below therefore come from the stand-in configuration
signoff/cpich_meas_1_4_draws.toml, which draws from the same RTL with the
other ten runs of the same bench. Its design file differs from release
1.4's by those two runs alone. The tables are written by
scripts/draw_table.py from the draws' reports.

1 Draws
=======

The three draws ran on commit ea69d4a, before the stand-in's
configuration and its design file (design_1_4_draws.json) were committed
in 54916d9. The design file is the one that the draws' reports record,
and the RTL, bench and patches are the same on 54916d9. The patched copy
in build/cpich_meas_1_4/src was current, and ``make r14-src`` had nothing
to do. The draws ran as follows::

    signoff run signoff/cpich_meas_1_4_draws.toml --only mutants -j 3 --out build/draws14-stand-s1
    signoff run signoff/cpich_meas_1_4_draws.toml --only mutants -j 3 --seed 11 --out build/draws14-stand-s11
    signoff run signoff/cpich_meas_1_4_draws.toml --only mutants -j 3 --seed 12 --out build/draws14-stand-s12

Draw s1 has no seed and is the draw that a whole sign-off run makes.
Seeds 11 and 12 had not been drawn for any earlier release. Draws s1 and
s11 ran side by side and s12 after them, all three beside a layout run of
release 1.4 on the same machine. The table below gives their times.

=======  ====  =========  ==========
Draw     Seed  Wall time  Check time
                 (s)        (s)
=======  ====  =========  ==========
r14-s1   none  421        419
r14-s11  11    431        429
r14-s12  12    444        442
=======  ====  =========  ==========

The bar lines of each draw are given in the table below. Every draw is at
or over both bars (26 of 30 in all modules, 14 of 20 in control logic),
and r14-s12 meets the first with no margin.

=======  ========  ====  ========  ====
Draw     All       Bar   Control   Bar
=======  ========  ====  ========  ====
r14-s1   28 of 30  pass  17 of 20  pass
r14-s11  27 of 30  pass  19 of 20  pass
r14-s12  26 of 30  pass  19 of 20  pass
=======  ========  ====  ========  ====

Apart from the survivors, the check replaced the mutants that its proofs
showed equivalent (three in s1, two in s11 and one in s12). It also set
aside mutant 13 of s1, one address bit of the finger table inverted at
every access, and mutant 17 of s11, a sample buffer read that no output
uses.

2 Survivors
===========

The fourteen survivors of the three draws are listed in the table below.

=======  ======  =======  =======================  =============  =======================================================================================================================================================================================
Draw     Mutant  Group    Place                    Unit           Change
=======  ======  =======  =======================  =============  =======================================================================================================================================================================================
r14-s1   11      all      rtl/clock_gate.sv:13     clock_gate     g_lane[0].u_lane.u_clock_gate.clk inverted at pin CLK of u_lite_regs.u_enable_gate.u_icg
r14-s1   18      all      rtl/egress.sv:52         egress         u_egress.fill_slot stuck at 0 in 'pending_slot == fill_slot', in the logic of u_egress.fill_free
r14-s1   98      control  rtl/lite_regs.sv:126     lite_regs      u_lite_regs.s_axil_awready stuck at 1 as the condition of 'if (s_axil_awready) begin', in the logic of u_lite_regs.request_data
r14-s1   100     control  rtl/lane.sv:86           lane           'finger_row_q == 8'(FINGER_ROWS - 1)' stuck at 0, in the logic of g_lane[3].u_lane.row_final
r14-s1   110     control  rtl/estimator.sv:55      estimator      u_estimator.unit_enable_q stuck at 1
r14-s11  7       all      rtl/multiply_pipe.sv:54  multiply_pipe  u_estimator.u_square_q.row[41] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 16)
r14-s11  8       all      rtl/clock_gate.sv:13     clock_gate     g_lane[0].u_lane.u_clock_gate.test_enable inverted at pin SE of u_estimator.u_clock_gate.u_icg
r14-s11  26      all      rtl/cell_filter.sv:337   cell_filter    u_cell_filter.zero inverted
r14-s11  111     control  rtl/lite_regs.sv:561     lite_regs      u_lite_regs.register_write stuck at 1 in 'register_write && select_control', in the logic of u_lite_regs.arm_write
r14-s12  16      all      rtl/lane.sv:248          lane           u_core_reset.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_lane[3].u_lane.despread_tag_q
r14-s12  19      all      rtl/estimator.sv:328     estimator      u_estimator.difference_energy[80] inverted in 'difference_energy[lane] & {DIFF_W{square_tag[2][lane+2]}}', in the logic of u_estimator.energy_ahead (Yosys's $and, pin A, bit 22 of 29)
r14-s12  23      all      rtl/lane.sv:204          lane           g_lane[0].u_lane.running_q stuck at 1 in 'running_q && !phase_q', in the logic of g_lane[0].u_lane.select_phase0
r14-s12  29      all      rtl/cell_filter.sv:357   cell_filter    u_cell_filter.ecio_chain[507] inverted (Yosys's $dff, pin Q, bit 11 of 16)
r14-s12  109     control  rtl/sweeper.sv:309       sweeper        'step && fill_lane_q == 4'(lane)' inverted as the condition of 'end else if (step && fill_lane_q == 4'(lane)) begin', in the logic of u_sweeper.present_q
=======  ======  =======  =======================  =============  =======================================================================================================================================================================================

3 Answers
=========

Each survivor was run again in its own draw's mutated design. The draw's
bench build (mutants/bench0/build.log.cmd) was repeated with one more
file, which binds a monitor into the testbench that prints the block's
output ports at every falling ``clk`` edge where one of them has changed.
Each survivor then went through all twelve runs of the bench with
``+signoff_mutant=N``, beside the same runs with no mutant on (N = 150),
and the two port logs of each run were compared. The runs are the
stand-in's ten, resets and capture_irq. With no mutant on, resets ends
with one error and capture_irq with two, so both ran with
``+verilator+error+limit+50`` to reach their ends. A mutant is said to be
seen by one of them where it adds a BENCH FAIL line of its own. It is not
caught in the check's sense, because these runs fail without a mutant.

Three survivors were also measured on the unchanged RTL, with a probe
bound into the estimator or the cell filter in every run. Every survivor
but s1 98 and s11 111 gave equal ports in all twelve runs, and the
left-out runs gave exactly their own failures.

The answer to each survivor is given in the table below. The last column
says whether it rests on a run or on reasoning, and "ports equal" means
equal in all twelve runs.

========  ============================================================  =================
Survivor  Answer                                                        Rests on
========  ============================================================  =================
s1 11     The clock pin of the finger-enable gate is inverted, so the   reasoning, with
          enable register loads at the falling ``clk`` edge before the  ports equal
          edge at which the design loads it, with the same values,
          because the window registers hold through that cycle. Only a
          job start at the second edge after the grant of an
          upper-word table write can see it, since the job's copy then
          takes the new ENABLE where the design's takes the old one.
          No run writes the table there, and the interface, section
          4.4, says only that an ENABLE change during a job is used
          from the next job start.
s1 18     The same mutant as release 1.1's survivor 18, answered in     reasoning of
          the design review, section 7 (M1), and the record *Release    those answers,
          1.1.1, a stronger bench*, section Answers.                    ports equal
s1 98     The same mutant as release 1.1's survivor 99 (design review,  run
          section 7, M2). Both left-out runs see it ahead of their own
          failures. resets gives "SHIFT0 written after a cut results
          read, offset -6 (0040): expected 1715609d, got b143cb52",
          and capture_irq gives "STATUS with ARM performed behind a
          cut results read, phase 0 (0010): expected 00000007, got
          00000105". No run of the stand-in has a write that is
          performed late.
s1 100    Lane 3's ``row_final`` held at 0. It is the expression of     reasoning, with
          survivor 101 of draw 10 of releases 1.2.1 and 1.3, there in   ports equal
          lane 5, and that answer (design review, section 10.1, s10
          101) does not depend on the lane.
s1 110    The estimator's unit gate enable stuck at 1, so its clock     reasoning of that
          never stops. That is the effect of release 1.1's survivor 10  answer, ports
          of draw 3, answered in the record *Release 1.1.1, a stronger  equal
          bench*, section Answers.
s11 7     Bit 9 of the third row of the Q difference squarer held at    run (probe) and
          0. The bit is set by 1,606 of the 4,096 difference            reasoning
          magnitudes, the smallest 854, and the mutant then changes D
          and so B and RSCP (specification, section 3.6). The largest
          Q difference in any run is 516 (offsets), so no run sets the
          bit. This is a gap of the bench, since no case steps the Q
          component by 854 or more between symbols of one finger. The
          probe gives the same for the I squarer.
s11 8     The estimator gate's test enable inverted. Every run holds    reasoning, with
          ``scan_en`` at 0, so the clock never stops, as for s1 110.    ports equal
          With ``scan_en`` high the gate follows its enable, which no
          run reaches (design review, section 10.1, s9 12).
s11 26    The same mutant as release 1.1's survivor 29 of draw 4,       reasoning of that
          answered in the record *Release 1.1.1, a stronger bench*,     answer, ports
          section Answers.                                              equal
s11 111   ``arm_write`` then follows the last command's address and     run
          data alone, so it stays high after an ARM write until
          another access. The capture-waiting source is off while it
          is high, so ``irq`` stays low when a capture lands after the
          job start (interface, section 4.5). No run of the stand-in
          enables that source. capture_irq sees it at both phases with
          "irq low before the ARM with ARM performed behind a cut
          results read, phase 0" and the same line for phase 1, and
          resets adds no failure.
s12 16    Lane 3's ``despread_tag_q`` without its reset. During         reasoning, with
          ``rst_n`` the lane's clock gate is forced on and              ports equal
          ``input_tag_q`` is reset, so from the second edge of the
          reset the register loads 0, its reset value, within the
          shortest core reset. The answer is that of the design
          review, section 10, s7 107.
s12 19    Bit 22 of lane 2's partial D inverted where it is read back.  run (probe) and
          A finger reads its partial sum eight times, for symbols 2 to  reasoning
          9. While every partial sum stays below 2^22 the inversions
          alternate and cancel, so the final D is right. The largest
          partial D of lane 2 in any run is 666,955 (offsets), against
          4,194,304. D has 29 bits (specification, section 3.6), and a
          partial sum of 2^22 or more can leave D wrong by a multiple
          of 2^23. This is a gap of the bench, with the same cause as
          s11 7.
s12 23    Lane 0's phase-0 select without its ``running_q`` term. It    reasoning, with
          differs only while ``running_q`` is low, and then             ports equal
          ``row_valid_q`` is low too, so ``chip_q`` holds and no
          register takes the moved shifter outputs. The mutant changes
          no port and undoes only the power that the select saves. The
          check's proof did not decide it in its time.
s12 29    Bit 11 of the newest Ec/Io quotient inverted at the output    run
          of its chain register. The flop then toggles in every cycle
          that it holds, so a quotient leaves it right only after an
          even number of edges. During filtering each quotient stays
          there for 14 edges, but cell 31's waits until the egress
          takes the first cell record. With the sign-off seed that
          wait is even in every job of every run (64 edges in the
          other runs, 1,808 and 818 in backpressure). backpressure
          with ``+verilator+seed+2`` waits 1,441 edges in job 1, and
          the mutant fails with "job 1 record 543: expected
          7f00000003d70000, got 7f00000003d70800", where the design
          passes. This is a gap of the bench, since the runs' ready
          patterns never give an odd wait.
s12 109   Lane 4's ``present_q`` loads in every cycle but its own fill  reasoning, with
          step, so at the slot load it tells whether fingers are left   ports equal
          after lane 5's slot. Every antenna pass places all 256
          fingers in 43 sweeps, the last with four, so lane 4 is
          present exactly when fingers are left and the value is the
          design's. This holds at six lanes only. At ten lanes the
          last sweep of a pass holds six fingers, and the mutant would
          drop lane 4's record there.
========  ============================================================  =================

Of the fourteen survivors, s1 98 and s11 111 are seen by the runs that
the stand-in leaves out, and by no run of its own. Three are gaps of the
whole bench. Survivors s11 7 and s12 19 need symbol steps larger than
any case drives, and s12 29 needs a ready pattern that the runs' seed
does not give. Survivor s1 11 changes one edge that no run meets, and
s1 18 only a wait that the interface leaves open. The other seven change
no port, by the reasoning above.

4 Not checked
=============

No proof was tried with the equivalence tool, so the seven survivors that
change no port rest on reasoning and on equal ports in the twelve runs at
the sign-off seed. The gaps s11 7 and s12 19 were not shown at a port,
because no case with larger symbol steps was written. Their answers rest
on the probe's largest values and on the widths of the specification.
Survivor s12 29 was shown at one other seed only. The remark on ten lanes
for s12 109 was not run. No test was added, and the bench is unchanged.
The draws of release 1.4's own configuration stay undone until the resets
and capture_irq runs pass at six lanes.
