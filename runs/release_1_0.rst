.. ==========================================================================
.. release_1_0.rst
.. Whole sign-off and release runs of release 1.0
.. ==========================================================================

==========================
Release 1.0 sign-off runs
==========================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` on commit 4c0064e, in a
clean checkout whose build folder was empty. It rebuilt the block to GDS
and views in under 4 minutes of flow, then ran every own check, the
whole sign-off command and the sign-off power check of each load, in 42
minutes in all. Its routed layout is byte for byte that of run 13. Run
15 is ``signoff run signoff/cpich_meas.toml --release`` on the same
build, after the checkout moved to commit 03ffd45, which adds the
recorded figures and the integration notes and nothing that the build
reads. It took 24 minutes.

Sign-off command
================

Both runs gave SIGNOFF PASS. The lines of run 15 are below, with the
notes that say what a check left out or estimated.

::

    PASS  rebuilt      3 of 3 items passed
    PASS  size         2 of 2 items passed
            note: the design has 79011 of the 176000 cells planned
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): rtl/egress.sv:52: u_egress.fill_slot stuck at 0 ...
            note: survivor 99 (control): rtl/lite_regs.sv:126: u_lite_regs.s_axil_awready stuck at 1 ...
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 917 of 46498 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 71552 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    figures: synth_cells=79179 die_area_um2=56405 power_mw=99.242 setup_slack_ns=0.009803
             hold_slack_ns=0.011643 latency_slack_cycles=375
    SIGNOFF PASS cpich_meas: 31 passed; not applicable: frozen, antenna, levels

Run 14 gave the same checks and figures, with ``record`` not
applicable, because it wrote runs/signoff.csv, and ``faults`` on the two
faults that need no layout. Run 15 planted all nine, and each failed its
check with the line that its entry names.

Own checks
==========

Every own check of run 14 passed. The lines below are from its log.

::

    check_floorplan: 0 failed
    check_route: 4 passed, 0 failed          setup_wns_ss_ps 9.7, hold_wns_ff_ps 13.3
    PASS  skew within clk 34.7 ps (under 40)
    PASS  insertion of clk 321.3 ps (under 350)
    PASS  lite_clk against clk 8.7 ps (under 20)
    Verdict: EQUIVALENT (exit 0)
    vt_share: SLVT 21.0% of 94,992 standard cells, at most 35%: PASS
    gated_flops: 14,614 of 14,741 flops (99.1%) behind clock gates, at least 90%: PASS
    SCAN PASS
    power_ratios: quarter / workload = 33.9%, at most 40%: PASS
    power_ratios: idle / workload = 11.3%, at most 15%: PASS
    PASS  probe        24 ports, 96 figures, largest difference 0.78 ps, tolerance 1.0 ps
    PASS  probe        24 ports, 96 figures, largest difference 0.45 ps, tolerance 1.0 ps
    workload     seed 2    exit 0  BENCH PASS   0 assertion messages
    power_ratios: quarter / workload = 33.99%, at most 40%: PASS    (sign-off power check)
    power_ratios: idle / workload = 11.74%, at most 15%: PASS       (sign-off power check)

Against the last release candidate
==================================

The table below compares run 14 with run 11, the whole sign-off of
commit ad1773d.

=====================================  ================  ================
Figure                                 Run 11            Run 14
=====================================  ================  ================
setup slack, SS                        +17.3 ps          +9.8 ps
hold slack, FF                         +12.8 ps          +11.6 ps
synthesized cells                      79,864            79,179
placed cells                           96,533            94,992
idle / full load, own                  14.6%             11.3%
idle / full load, sign-off check       15.04%            11.74%
quarter / full load, own               34.1%             33.9%
static IR drop, VDD                    0.79%             1.20%
sign-off power, with macros            68.78 mW          99.24 mW
=====================================  ================  ================

The setup slack fell when the grid's pins moved onto M8 as well (run
12), which changed the routed layout, and it stays positive. The power
and IR figures of run 11 were taken over the whole workload run, and
those of run 14 over its power window, where the engine is busy, so
the two are not alike.

Not checked
===========

The sign-off DRC deck ran on a sample of the die's windows. The
sign-off rtl check rests 917 of its compare points on random
simulation, and its equiv check compares with ``scan_en`` at 0 only.
Glitch power is not counted by either power source.
