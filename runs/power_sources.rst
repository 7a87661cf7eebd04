.. ==========================================================================
.. power_sources.rst
.. Power ratios from two sources, and the idle breakdown
.. ==========================================================================

=============================
Power ratios from two sources
=============================

The project's power figures come from gate-level runs of the bench in
the simulator's two-state mode with a random start, dumped over each
run's printed power window and read with the final parasitics at the
typical corner. They had not been compared with another source. The
sign-off command's power check was therefore run alone on the current
layout (``build/cpich_meas/6_final.def``) for the workload, quarter and
idle runs, each over its own printed window. The check builds the
bench in Verilator on the final netlist with its own random start,
extracts its own parasitics and counts no glitches. Macro power is left
out of every figure below, so each is standard-cell power.

Runs
====

The first runs were made on the layout of commit deb2b3b, the last one
signed off. The power check's run is chosen by the configuration's
``power_run`` variable, so each load is timed with, for example::

    signoff run signoff/cpich_meas.toml --only power -j 4 -D power_run=idle \
        --out build/signoff-power-idle

``make power-signoff`` runs the three loads side by side and prints
their ratios. ``from_ns`` and ``to_ns`` name the window figures, which
every one of the three runs prints.

``--only power`` still exports the layout, extracts the typical
parasitics, flattens the netlist, builds the bench and runs it twice
(once for the window, once to count activity over it) before the power
analysis. Each run took 602 to 697 s on three cores, and its processes
together peaked at 7.6 GB. The report lines of the idle run are below.

::

    PASS  power        4 of 4 items passed, 602 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 5772 to 7854 ns of the run's 20451
    figures: power_mw=33.294

The project's own runs were repeated with ``make power_ratios`` in a
scratch checks folder and gave the committed figures exactly.

Figures
=======

The table below sets the two sources side by side. The sign-off cell
power is ``power_mw`` less ``macro_power_mw``.

========  ============  ========  ==========  ======  =========  ==========  =====
Run       Window (ns)   Own (mW)  Sign-off    Change  Own ratio  Sign-off    Limit
                                  (mW)                           ratio
========  ============  ========  ==========  ======  =========  ==========  =====
workload  18369-25622   80.67     79.26       -1.8%   ..         ..          ..
quarter   18369-25622   27.48     27.06       -1.5%   34.06%     34.15%      40%
idle      5772-7854     11.81     11.92       +0.9%   14.64%     15.04%      15%
========  ============  ========  ==========  ======  =========  ==========  =====

The idle ratio fails under the sign-off figures, by 0.03 mW against a
limit of 11.89 mW.

Where the sources differ
========================

To separate the parasitics from the activity, the project's power
session was run again with its own dumps and the sign-off check's
extracted parasitics. The results are in the table below.

========  ==========  ====================  ==========
Run       Own (mW)    Own activity,         Sign-off
                      sign-off parasitics   (mW)
========  ==========  ====================  ==========
workload  80.67       79.25                 79.26
quarter   27.48       27.07                 27.06
idle      11.81       11.61                 11.92
========  ==========  ====================  ==========

At full and quarter load the activity of the two simulators agrees to
0.02%, and the whole difference is the extraction. The place-and-route
tool's extraction gives 210.2 pF of wire capacitance and the check's
gives 194.1 pF, from the same rules file, with a median net 9% lower in
the check's. Neither extraction was compared with a third one. The
difference moves every run by about the same share, so it leaves the
ratios within 0.1 points.

In idle the activity differs by 0.31 mW, almost all of it in the
sweeper. The
sample buffer's read-bank select (``read_bank_q``, 24 copies) has no
reset and is not loaded before the idle window, so each copy keeps its
random start value. A copy that selects bank 0, the bank being written
in idle, passes that bank's read outputs into the sweeper's row path,
and those outputs change at every write. In the check's run all 24
copies selected bank 0, and in the project's run 11 of 24. Two more
starts of the project's idle run gave the spread in the table below.

=============  ==========  ======
Start seed     Idle (mW)   Ratio
=============  ==========  ======
1 (committed)  11.81       14.64%
2              11.54       14.30%
3              11.89       14.73%
=============  ==========  ======

Each of these starts is as well founded as the others, because a chip
can power up in any of them. The idle ratio of 15.04% is therefore a
miss of the design, to be fixed in the RTL and not by choosing a start.
The project's own check passes only because its one start puts fewer
copies on the written bank.

Idle breakdown
==============

``make power_breakdown`` splits the cell power of one run by kind, by
threshold class and by unit. It reads a table of instance power on the
final netlist, by default the project's idle run, and
``BREAKDOWN_INSTANCES`` names another table. The clock tree is traced
from the clock ports through buffers, inverters and the clock pins of
clock gates, and its kinds agree with the power report's clock,
sequential and combinational groups to 1 uW. A cell with a flat name
takes the unit of the nearest named register or macro that it drives.
The tables below come from the sign-off check's idle table.

The first table splits the idle power by kind of cell.

=============  ======  ========  =========  =======  ======  ======
Kind           Cells   Internal  Switching  Leakage  Total   Share
                       (mW)      (mW)       (mW)     (mW)
=============  ======  ========  =========  =======  ======  ======
clock buffers   1,229  1.023     1.613      0.044    2.679    22.5%
clock gates     2,003  0.388     0.203      0.032    0.624     5.2%
registers      14,741  1.170     0.173      0.015    1.358    11.4%
combinational  78,560  1.620     5.381      0.259    7.260    60.9%
total          96,533  4.200     7.370      0.351    11.921  100.0%
=============  ======  ========  =========  =======  ======  ======

The next table gives the leakage by threshold class.

=====  ======  ============  ===========
Class  Cells   Leakage (mW)  Of leakage
=====  ======  ============  ===========
L      30,110  0.046         13.3%
R      46,772  0.009          2.4%
SL     19,651  0.296         84.3%
=====  ======  ============  ===========

The last table gives each unit, with the ten lanes in one row. Clock
buffers that feed more than one unit form a row of their own.

==================  ======  =====  =========  =============  =======  ======  =====
Unit                Cells   Clock  Registers  Combinational  Leakage  Total   Share
                            (mW)   (mW)       (mW)           (mW)     (mW)
==================  ======  =====  =========  =============  =======  ======  =====
u_sample_buffer      2,943  0.339  0.000      4.278          0.003    4.617   38.7%
u_ingress            2,759  0.708  1.114      1.973          0.009    3.796   31.8%
u_sweeper            9,266  0.585  0.109      0.666          0.039    1.360   11.4%
clock tree, shared      86  1.179  0.000      0.000          0.002    1.179    9.9%
u_lite_regs          3,044  0.150  0.081      0.114          0.005    0.344    2.9%
g_lane[*]           59,606  0.083  0.010      0.208          0.248    0.301    2.5%
u_egress             1,341  0.134  0.027      0.000          0.003    0.161    1.3%
u_cell_filter        7,901  0.081  0.009      0.011          0.022    0.101    0.9%
u_estimator          9,572  0.044  0.005      0.010          0.020    0.059    0.5%
u_core_reset             9  0.000  0.002      0.000          0.000    0.002    0.0%
u_lite_reset             6  0.000  0.001      0.000          0.000    0.001    0.0%
==================  ======  =====  =========  =============  =======  ======  =====

The leakage column is part of the other three. Most of the sample
buffer's power is its write data. ``write_data`` of each of the six
positions is a multiplexer of ``buffer_data0`` and ``buffer_data1``,
and it drives the write-data pins of both banks. In the ingress both
buses take the newest word and the shifted ``hold0_q`` and ``hold1_q``
at every beat. Every write-data pin of all twelve macros therefore
toggles 6.8e8 times a second in idle, while each macro is written
1.1e8 times a second. The ingress's own share is the packing
registers (0.58 mW), the pin register and the beat power logic, which
the wideband power needs.

Recovering idle margin
======================

The following changes were weighed, with estimates from the tables
above. The first was made (next section), and the other two were not.

* Change the write data only at a write, by packing each word into a
  fixed slot of the hold registers and presenting the 128-bit word from
  registers, or by holding each position's multiplexer while its write
  select is low. This recovers most of the sample buffer's 4.3 mW and
  part of the ingress's 0.58 mW. Full load streams the same capture and
  drops by about as much, so idle would come to roughly 11%.
* Hold the sample buffer's read data while no read is in flight, with a
  registered read valid on the bank multiplexers. This removes about
  0.55 mW at the sign-off start, and the dependence of the idle figure
  on the start of ``read_bank_q``.
* Swap SL cells that have setup slack to L. SL cells hold 0.30 mW of
  the 0.35 mW idle leakage, and the lanes leak 0.25 mW of it, so at most
  about 0.3 points of ratio are in leakage.

The shared clock trunk (1.18 mW) and the ingress clock, which opens at
every beat, run as long as a capture streams in.

After the write-data gating
===========================

Commit 0c7f5a3 gates each position's write data with its write select,
so a macro's data pins change only in a cycle that writes it. The
layout of that RTL was built and both sources were run again on it, as
the table below gives.

========  ========  ==========  =========  ==========  =====
Run       Own (mW)  Sign-off    Own ratio  Sign-off    Limit
                    (mW)                   ratio
========  ========  ==========  =========  ==========  =====
workload  77.63     76.32       ..         ..          ..
quarter   26.31     25.94       33.9%      34.0%       40%
idle      8.80      8.96        11.3%      11.7%       15%
========  ========  ==========  =========  ==========  =====

Idle cell power fell by 3.0 mW and full load by 2.9 mW, so both ratios
now pass under both sources, idle with 3.3 points to spare under the
sign-off figures. The sources still differ in idle by the start of
``read_bank_q``, now 0.16 mW. The idle breakdown of the sign-off run is
below, by kind.

=============  ======  ========  =========  =======  ======  ======
Kind           Cells   Internal  Switching  Leakage  Total   Share
                       (mW)      (mW)       (mW)     (mW)
=============  ======  ========  =========  =======  ======  ======
clock buffers   1,132  1.215     1.624      0.043    2.881    32.2%
clock gates     2,003  0.431     0.201      0.041    0.673     7.5%
registers      14,741  1.173     0.188      0.018    1.379    15.4%
combinational  77,116  0.874     2.903      0.246    4.024    44.9%
total          94,992  3.692     4.916      0.348    8.957   100.0%
=============  ======  ========  =========  =======  ======  ======

The leakage by class is 0.044 mW in L, 0.008 mW in R and 0.295 mW in SL
cells (84.8%). By unit, the table below gives the largest shares.

==================  ======  =====  =========  =============  ======  =====
Unit                Cells   Clock  Registers  Combinational  Total   Share
                            (mW)   (mW)       (mW)           (mW)
==================  ======  =====  =========  =============  ======  =====
u_ingress            2,729  0.744  1.133      1.714          3.592   40.1%
u_sample_buffer      2,430  0.341  0.000      1.424          1.765   19.7%
u_sweeper            9,525  0.702  0.109      0.561          1.372   15.3%
clock tree, shared     112  1.224  0.000      0.000          1.224   13.7%
u_lite_regs          3,275  0.173  0.081      0.115          0.370    4.1%
g_lane[*]           58,498  0.102  0.012      0.188          0.302    3.4%
==================  ======  =====  =========  =============  ======  =====

The ingress now leads, with its packing registers and beat power logic,
which a streaming capture needs. The remaining margin lies in the
ingress's clock and in the shared trunk, which run while a capture
streams in, and in the read data of the sample buffer.

Not checked
===========

The extraction difference was not traced to a setting of either
extractor. The breakdown's unit of a cell that feeds several units is
the nearest one, not a share. The read data of the sample buffer were
not gated, so idle still depends by about 0.2 mW on the start of
``read_bank_q``. The project's own check runs one start, and the
sign-off check another.
