.. ==========================================================================
.. clock_skew.rst
.. Clock skew within clk brought under 40 ps
.. ==========================================================================

==========================
Clock skew within clk
==========================

Routed skew within ``clk`` was 48.4 ps at SS against the plan's 40 ps
(run 6), and 50.3 ps once the RTL of commit eaef892 was routed (run 7).
A post-route tree repair and a tighter skew bound for the tree builder
had changed nothing. Reading the tree gave two causes, each setting one
end of the spread.

Memory clock buffers on the finished tree
=========================================

The memory clock pins were taken off before the tree and hung back on
the finished tree, each through a BUFx12f. Six of the fifteen landed on
one net, ``clknet_5_0__f_clk``, whose pin load rose to 14 to 18 fF
against 16 fF of wire. Every register below that net came late: the
ingress port registers and the sweeper's row-read selects. The flow's
clock report measured 35.8 ps at the tree stage, where the tree builder
had reported 22.9 ps. Each memory now gets its buffer beside its clock
pin before the tree is built, and the tree builder balances it with the
registers.

Trunks without a spacing rule
=============================

Only 56 clock nets carried the tree's non-default rule, and the other
661 trunk nets (16.5 mm, on M6 and M7) were routed at minimum spacing.
Their wire capacitance grew after routing, as the table below shows for
two trunks of fine gates and one ruled net.

==========================  ======  =============  ===========  =======
Net                         Rule    Estimate (fF)  Routed (fF)   Change
==========================  ======  =============  ===========  =======
``_018195_``                none    25.1           40.4         +61%
``clknet_0__017833_``       none    33.5           47.7         +43%
``clknet_0__016543_``       yes     37.8           37.7         0%
==========================  ======  =============  ===========  =======

Every level above the register nets now takes the rule (717 nets).

Results
=======

Each change alone left about 47 ps, because each fixes one end of the
spread. The table below gives the runs on the RTL of commit eaef892,
with skew over the ``clk`` registers at SS after routing.

==============  ======  =========  ==============  =======  =======  =====  ===
Run             Skew    Insertion  lite_clk - clk  Setup    Hold     SLVT   DRC
==============  ======  =========  ==============  =======  =======  =====  ===
before (7)      50.3    340.3      +11.8           +3.4     +11.2    19.2%  0
rule only       47.3    340.9      +9.7            +4.1     +11.9    19.9%  0
buffers only    51.8    332.6      +5.1            +7.7     +11.7    20.1%  0
both (8)        36.1    313.2      +8.8            +9.4     +8.7     20.4%  0
==============  ======  =========  ==============  =======  =======  =====  ===

Setup in the first two rows is after the flow's repair stage on the
routed layout, which took -16.9 ps and -18.4 ps to the figures shown.
Both changes were kept (commit 8cfa0b9). Global-route estimates were a
poor guide here: they roughly double trunk delay and do not see the
coupling that the rule removes, so every verdict rests on detailed
routing. The remaining spread comes from fine gates whose 6 or 7
registers lie up to 250 um apart.
