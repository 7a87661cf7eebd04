.. ==========================================================================
.. release_1_1.rst
.. The ECO of release 1.1 on release 1.0's routed layout
.. ==========================================================================

=================
Release 1.1 ECO
=================

Release 1.1 adds the capture-waiting interrupt and ID 4350_4D02 by an ECO
on release 1.0's routed database (specification, section 10). The ECO
stage was written in trials on the build of release 1.0 (run 16), the
trial layout was judged by the sign-off command's logic, timing, layout
and deck groups (run 17), and ``make signoff`` then rebuilt both
releases from a clean checkout with an empty build folder and signed
off both configurations (runs 18 and 19), followed by a release run of
each configuration (runs 20 and 21).

Trials of the ECO stage
=======================

The comparison of the two syntheses found that 5 of 37,558 compare
points differ, in 4 s, and the cones that they give are::

    changed u_lite_regs.answer_data[0]$_DFFE_PP_ D
    changed u_lite_regs.answer_data[1]$_DFFE_PP_ D
    changed u_lite_regs.answer_data[2]$_DFFE_PP_ D
    changed u_lite_regs.interrupt_level$_DFF_P_ D
    added u_lite_regs.capture_irq_enable$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R
    summary changed_registers 4 added_registers 1 cone_cells 153

A first attempt compared the cones by structure and found 16,734
changed register pins, because synthesis draws the gates anew after any
change of the text. The comparison is therefore functional.

The first trial that routed gave setup -13.9 ps and hold -10.1 ps, with
violations on lane scan paths far from the change, and the clock
check failed with 245.6 ps of skew. The new flop's clock pin had been
taken from the patched netlist, where it is the ``clk`` port, and the
stage had joined it to the port buffer's output, the clock root. The
router then rerouted the root and nine other clock nets, and the root's
sinks moved by up to 22 ps. The stage now joins the new flop to the
clock leaf of the released IRQ_ENABLE flops and takes no clock from the
patched netlist (design review E6). The next trial left every clock
figure as released, but setup missed by 240 ps on the new cones, whose
small gates spanned the 280 um from the beat counter to the register
file, and a repair on the routed layout did nothing, because it set the
two far-behind ends apart. A first repair on placement estimates now
buffers each new wire over 60 um and sizes the new cells, with the
released cells held (E7). That repair moved one released inverter by a
site, so the stage puts released cells back before it legalizes (E8).
The last trial's lines are below::

    functional_eco: before, setup WNS 9.7 ps at ss, hold WNS 13.3 ps at ff
    functional_eco: 153 cone cells and 1 registers added, 46 cells removed
    functional_eco: 1 released cells put back in place
    functional_eco: first_route, 362 nets touched, 148 wires taken off
    functional_eco: first_route, setup WNS 9.6 ps at ss, hold WNS 13.3 ps at ff
    chain 2 after u_lite_regs.irq_enable\[0\]$_DFFE_PP_ before u_lite_regs.irq_enable\[1\]$_DFFE_PP_

The second repair did not run, because both slacks met the stage's
margins. The stage took 35 s on 8 threads.

Neighbours and clock trunks
===========================

A comparison of the released and the ECO's DEF, net by net, gave 238
released nets with other wires, 177 new nets and 46 removed ones, which
is the sign-off command's nets_rerouted of 461. Of the 238, 148 are the
released nets whose pins changed, and the router moved 90 neighbours.
Two clock nets are among them: ``clknet_leaf_85_clk``, the leaf that
took the new flop, and ``clknet_leaf_46__016535_``, a leaf of a gated
tree next to the new cells. No trunk moved, and the clock figures of
the ECO's layout are those of release 1.0 within 0.1 ps::

    PASS  skew within clk 34.7 ps (under 40)
    PASS  insertion of clk 321.3 ps (under 350)
    PASS  insertion of lite_clk 310.7 ps (under 350)
    PASS  lite_clk against clk 8.6 ps (under 20)

The worst setup path of the sign-off timing is a released one
(``scan_in[6]`` to a lane 8 scan input) with 1.5 ps less slack than in
release 1.0, and the cones' new loads on released nets delay
``scan_out[0]`` by up to 6.5 ps and ``s_axis_tready`` by up to 3.0 ps
at SS (integration notes, section 4).

Sign-off of the trial layout
============================

Run 17 ran ``signoff run signoff/cpich_meas_eco1.toml --only
logic,timing,layout,decks`` on the last trial's layout, in 27 minutes.
Every check that it ran passed::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 46 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 931 of 46501 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL cpich_meas_eco1 (not signed off): 22 passed; not applicable: antenna

An earlier ``--only frozen,goals`` run gave the figures of the change
and passed its bounds::

    pass cells_added: 177 (at most 200)
    pass cells_removed: 46 (at most 55)
    pass nets_rerouted: 461 (at most 600)

Whole sign-off of both releases
===============================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` on commit 6870610, in a
clean checkout whose build folder was empty, in 79 minutes. Release
1.0's database came out byte for byte that of run 14, and the ECO's
that of the last trial. Release 1.0's configuration gave SIGNOFF PASS
(30 passed; frozen, antenna, levels, record not applicable), and every
own check of both builds passed, with the scope check, which found 5 of
37,558 compare points that differ::

    eco1-scope: PASS, the ECO differs from release 1.0 at the 5 listed compare points alone

Release 1.1's configuration passed 30 checks but failed one::

    ERROR faults       0 of 1 items passed, 3 s
            error unrelated_register: the command fails without the fault
    SIGNOFF FAIL cpich_meas_eco1 (not signed off): 30 passed; failed: faults

The fault's clean copy lacked the ECO's netlist, because a copy of a
project over 3 GB holds only the large built files that the run reads or
that a fault names, and the base build had no rule for that netlist. The
fault now names the ECO's netlists and database, and the Makefile
gives the ECO's side files a rule. Run alone, the fault then passed: its
clean copy passed the scope check, and the planted patch, which also
changes the CARRIER register, failed it with 7 compare points that
differ::

    eco1-scope: FAIL, the compare points that differ are not those of eco/scope_points.txt

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` on commit bc7dde7,
which holds both fixes, again in a clean checkout whose build folder was
empty, in 84 minutes (5,015 s). Both databases came out byte for byte as
in run 18, every own check of both builds passed, and both
configurations gave SIGNOFF PASS. The lines of release 1.1's
configuration are below::

    PASS  rebuilt      5 of 5 items passed
    PASS  lock         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): egress.sv:52: u_egress.fill_slot stuck at 0
            note: survivor 99 (control): lite_regs.sv:126: u_lite_regs.s_axil_awready stuck at 1
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 46 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 931 of 46501 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: 71619 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    figures: synth_cells=79059 die_area_um2=56405 power_mw=99.253 setup_slack_ns=0.008328
             hold_slack_ns=0.011641 latency_slack_cycles=375
    SIGNOFF PASS cpich_meas_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS cpich_meas: 30 passed; not applicable: frozen, antenna, levels, record

The equivalence check proved the ECO's netlist equal to the patched RTL.
Release 1.1's other own checks on the ECO's layout gave these lines::

    eco1-scope: PASS, the ECO differs from release 1.0 at the 5 listed compare points alone
    check_floorplan: 0 failed                 (chains 976 to 977 flops, 16 chains)
    check_route: 4 passed, 0 failed           setup_wns_ss_ps 9.6, hold_wns_ff_ps 13.3
    PASS  skew within clk 34.7 ps (under 40)
    vt_share: SLVT 21.0% of 95,123 standard cells, at most 35%: PASS
    gated_flops: 14,614 of 14,742 flops (99.1%) behind clock gates, at least 90%: PASS
    chain  2:  977 flops, inverting,  985 bits checked, 0 wrong
    SCAN PASS
    power_ratios: quarter / workload = 33.9%, at most 40%: PASS      (own runs)
    power_ratios: idle / workload = 11.3%, at most 15%: PASS
    power_ratios: quarter / workload = 34.00%, at most 40%: PASS     (sign-off power check)
    power_ratios: idle / workload = 11.75%, at most 15%: PASS

Run 20 is ``signoff run signoff/cpich_meas_eco1.toml --release`` on run
19's build, with the recorded figures of commit 599db49, in 29 minutes.
It passed, with the fault planted and the figures within 2% of the
record::

    PASS  faults       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cpich_meas_eco1: 32 passed; not applicable: antenna, levels

Run 21 is ``signoff run signoff/cpich_meas.toml --release`` on the same
build, for release 1.0's configuration with its shift views under
[[rebuilt]] and its faults planted without ``make -t``. It passed, with
every fault caught::

    PASS  rebuilt      5 of 5 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cpich_meas: 31 passed; not applicable: frozen, antenna, levels

views-check passed every line on the ECO's views (LEF, GDS, both SDC
views, functional and shift Liberty at SS and FF, probes within
0.78 ps), and the memory paths gave +65.0 ps setup and +21.8 ps hold.

Before and after
================

The table below compares release 1.0 (run 14) with the ECO's trial
layout (runs 16 and 17). Slacks and power are the sign-off command's.

==================================  ==============  ==============
Figure                              Release 1.0     Release 1.1
==================================  ==============  ==============
cells added, removed                ..              177, 46
nets rerouted                       ..              461
placed cells                        94,992          95,123
setup slack, SS                     +9.8 ps         +8.3 ps
hold slack, FF                      +11.6 ps        +11.6 ps
flow's setup and hold slack         +9.7, +13.3 ps  +9.6, +13.3 ps
power, workload, with macros        99.24 mW        99.25 mW
IR drop, VDD and VSS                1.20%, 1.15%    1.20%, 1.15%
chain 2                             976, true       977, inverting
longest chain                       977             977
SLVT share                          21.0%           21.0%
flops behind clock gates            14,614 of       14,614 of
                                    14,741          14,742
==================================  ==============  ==============

Other mutant draws
==================

The signed-off draw of release 1.1's mutants holds no mutant on a line
that the RTL patch changed. Three more draws (``--only mutants --seed
N``, on run 16's build) gave the lines below::

    2 all pass 96.667 % (at least 85), 29 of 30 caught
    2 control pass 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
    3 all fail 83.333 % (at least 85), 25 of 30 caught
    3 control pass 90 % (at least 70), 18 of 20 caught
    4 all fail 76.667 % (at least 85), 23 of 30 caught
    4 control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Draws 3 and 4 fall below the bar of the ``all`` group. Their survivors
lie in the estimator, cell filter, sweeper, lanes, egress and the
AXI4-Lite accept logic of release 1.0, which the patch does not touch,
and no better test was written for them in this release. Three mutants
of these draws lie on changed lines. Two were caught: the reset of
``interrupt_level`` (draw 3, by ``registers``) and bit 1 of the
IRQ_ENABLE read (draw 4, by ``xcheck``). One survived::

    survivor 28 (all): lite_regs.sv:562: u_lite_regs.arm_write stuck at 0 in '!arm_write',
        in the logic of u_lite_regs.capture_waiting

Without that term, an ARM write in the cycle in which the source rises
lets the level rise for one ``clk`` cycle. The write is performed at a
``clk`` edge that is also a ``lite_clk`` edge, so ``irq`` samples the
level only at the edges before and after that cycle, and no port shows
the difference. The bench's ARM sweep reaches that cycle and sees
``irq`` stay low either way. The mutant stays listed.

Not checked
===========

The comparison of the two syntheses and the scope check pair registers
by name and hold ``scan_en`` at 0, and neither looks for glitches. The
``!arm_write`` term of the new source cannot be seen at the pins, as
above. The bench's sweeps put each write at 10 offsets and both
``lite_clk`` phases around the rise, not at every cycle. Mutant draws
other than the signed-off one fall below the bar, as above.
