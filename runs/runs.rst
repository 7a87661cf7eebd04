.. ==========================================================================
.. runs.rst
.. Table of the implementation runs
.. ==========================================================================

=====
Runs
=====

Each row is one run of the flow that decided something. Slack is in ps,
setup at SS (0.63 V, 100 C) in ``func`` mode and hold at FF. Overflow is
the global router's, DRC the detailed router's marker count, area the
standard-cell area. The record of each run is the file named in the last
column.

=====  =======  =======  ============  =======  =====  ======  ========  =====  ========  ======  ============================
Run    Lanes    Flow     Stage         WNS      TNS    Hold    Overflow  DRC    Area um2  Cells   Record
=====  =======  =======  ============  =======  =====  ======  ========  =====  ========  ======  ============================
1      8        362bf5a  placement     -160.5   -881   +5.5    504       ..     11,860    75,031  placement_8_lanes.rst
2      10       362bf5a  synthesis     ..       ..     ..      ..        ..     ..        79,648  trial_synthesis.rst
3      10       3cc8bdb  placement     -247.0   ..     ..      ..        ..     ..        ..      route_10_lanes.rst
4      10       3cc8bdb  routing       -5.8     ..     ..      0         0      ..        ..      route_10_lanes.rst
5      10       3cc8bdb  routing       +26.3    0      +11.4   0         0      14,865    96,796  route_10_lanes.rst
6      10       3cc8bdb  routing       +16.8    0      +12.6   0         0      ..        94,477  route_10_lanes.rst
7      10       494a3c9  repair        +3.4     0      +11.2   0         0      ..        ..      clock_skew.rst
8      10       8cfa0b9  sign-off      +17.3    0      -0.4    0         0      14,886    96,255  sign_off_full.rst
9      10       cd6de65  sign-off      ..       0      -0.07   0         0      ..        98,165  sign_off_full.rst
10     10       c50a814  sign-off      +17.3    0      +12.8   0         0      14,908    96,533  sign_off_full.rst
11     10       ad1773d  sign-off      +17.3    0      +12.8   0         0      14,908    96,533  sign_off_full.rst
12     10       e63eac6  sign-off      +8.4     0      +13.3   0         0      14,881    95,308  views_readback.rst
13     10       0c7f5a3  routing       +9.7     0      +13.3   0         0      14,665    94,992  power_sources.rst
14     10       4c0064e  sign-off      +9.8     0      +11.6   0         0      14,665    94,992  release_1_0.rst
15     10       03ffd45  release       +9.8     0      +11.6   0         0      14,665    94,992  release_1_0.rst
16     10       bda1c9b  ECO           +9.6     0      +13.3   0         0      14,677    95,123  release_1_1.rst
17     10       bda1c9b  ECO sign-off  +8.3     0      +11.6   0         0      14,677    95,123  release_1_1.rst
18     10       6870610  sign-off      +8.3     0      +11.6   0         0      14,677    95,123  release_1_1.rst
19     10       bc7dde7  sign-off      +8.3     0      +11.6   0         0      14,677    95,123  release_1_1.rst
20     10       599db49  release       +8.3     0      +11.6   0         0      14,677    95,123  release_1_1.rst
21     10       599db49  release       +9.8     0      +11.6   0         0      14,665    94,992  release_1_1.rst
22     10       f93e8f3  sign-off      +8.3     0      +11.6   0         0      14,677    95,123  release_1_1_1.rst
23     10       a632ce6  release       +8.3     0      +11.6   0         0      14,677    95,123  release_1_1_1.rst
24     10       a632ce6  release       +9.8     0      +11.6   0         0      14,665    94,992  release_1_1_1.rst
25     10       92a2915  routing       +16.6    0      +11.4   0         0      14,678    93,891  release_1_2.rst
26     10       f2c6b47  routing       +15.0    0      +13.1   0         0      14,447    92,007  release_1_2.rst
27     10       f2c6b47  routing       +18.5    0      +9.3    0         0      ..        91,968  release_1_2.rst
28     10       f2c6b47  routing       +16.1    0      +11.0   0         0      14,325    89,682  release_1_2.rst
29     10       f2c6b47  routing       +19.3    0      +5.8    0         0      14,446    89,993  release_1_2.rst
30     10       f2c6b47  routing       +4.4     0      +11.0   0         0      14,548    91,587  release_1_2.rst
31     10       f2c6b47  routing       +6.6     0      +6.1    0         0      14,488    90,176  release_1_2.rst
32     10       f2c6b47  global route  -37.2    -375   +9.2    0         ..     14,465    91,081  release_1_2.rst
33     10       f2c6b47  routing       +2.3     0      +9.0    0         0      14,580    91,597  release_1_2.rst
34     10       f2c6b47  routing       +18.2    0      +9.5    0         0      14,444    91,610  release_1_2.rst
35     10       f2c6b47  sign-off      +4.4     0      +11.0   0         0      14,548    91,588  release_1_2.rst
36     10       5ef784b  sign-off      +11.7    0      +10.6   0         0      14,548    91,588  release_1_2.rst
37     10       5ef784b  release       +11.7    0      +10.6   0         0      14,548    91,588  release_1_2.rst
38     10       cc1f81a  sign-off      +11.7    0      +10.6   0         0      14,548    91,588  release_1_2_1.rst
39     10       cc1f81a  release       +9.8     0      +11.6   0         0      14,665    94,992  release_1_2_1.rst
40     10       cc1f81a  release       +8.3     0      +11.6   0         0      14,677    95,123  release_1_2_1.rst
41     10       4f5f5e4  routing       -12.5    -34    +9.2    0         0      14,941    94,519  release_1_3.rst
42     10       22603d7  routing       +18.6    0      +5.8    0         0      14,952    91,569  release_1_3.rst
43     10       22603d7  sign-off      +25.8    0      +6.2    0         0      14,952    91,569  release_1_3.rst
44     10       0689217  routing       +18.1    0      +6.3    0         0      14,953    91,576  release_1_3.rst
45     10       38b7b73  sign-off      +25.5    0      +6.1    0         0      14,953    91,576  release_1_3.rst
46     10       38b7b73  release       +25.5    0      +6.1    0         0      14,953    91,576  release_1_3.rst
47     6        ea69d4a  routing       +24.9    0      +6.5    0         0      10,624    65,823  release_1_4.rst
48     6        ea69d4a  sign-off      +31.7    0      +5.6    0         0      10,623    65,823  release_1_4.rst
49     10, 6    54916d9  rebuild       ..       ..     ..      0         0      ..        ..      release_1_4.rst
50     6        3efa162  sign-off      +31.7    0      +5.6    0         0      10,623    65,823  release_1_4.rst
51     6        2063eee  routing       +6.1     0      +12.8   0         0      10,661    66,615  release_1_4.rst
52     6        05e5b6f  routing       +13.6    0      +8.2    0         0      10,658    65,323  release_1_4.rst
53     6        17ea88d  routing       +28.3    0      +9.3    0         0      10,510    65,167  release_1_4.rst
54     6        493bc23  routing       +28.3    0      +9.3    0         0      10,510    65,167  release_1_4.rst
55     6        98a8cd7  sign-off      +36.3    0      +9.1    0         0      10,510    65,167  release_1_4.rst
56     6        98a8cd7  release       +36.3    0      +9.1    0         0      10,510    65,167  release_1_4.rst
57     6        98a8cd7  release       +36.3    0      +9.1    0         0      10,510    65,167  release_1_4.rst
58     10       fdaeb66  repair        +2.9     0      +9.4    0         0      15,035    93,100  reset_edge.rst
58     6        fdaeb66  routing       +20.1    0      +6.6    0         0      10,460    65,001  reset_edge.rst
59     10       8025552  repair        +10.0    0      +9.4    0         0      15,033    93,073  reset_edge.rst
60     6        3b0aa29  repair        +20.1    0      +10.1   0         0      10,463    65,049  reset_edge.rst
61     10       7917004  sign-off      +3.4     0      +8.9    0         0      15,033    93,073  reset_edge.rst
62     6        a3c31d1  sign-off      +28.5    0      +10.0   0         0      10,463    65,049  reset_edge.rst
63     10       8d34336  release       +3.4     0      +8.9    0         0      15,033    93,073  reset_edge.rst
64     6        8d34336  release       +28.5    0      +10.0   0         0      10,463    65,049  reset_edge.rst
65     10       3b0aa29  rebuild       ..       ..     ..      0         0      ..        ..      reset_edge.rst
=====  =======  =======  ============  =======  =====  ======  ========  =====  ========  ======  ============================

Run 1 is before the row-read selects were copied per slice. Runs 3 to 6
were made while the flow of commit 3cc8bdb was written, so the commit
names the flow that holds their fixes. Run 6 is the layout that the
timing and layout groups of sign-off judged (sign_off_timing_layout.rst).
Run 7 is CI's clean build of commit 494a3c9, whose routed layout missed
setup by 16.9 ps and was repaired by the flow's repair stage on the
routed database. Run 8 adds the clock-tree fix; its slack figures are
the sign-off command's (the flow's own were +9.4 ps and +8.7 ps). Run 9
is a trial of a 20 ps hold margin at global route, in a separate
checkout, which was not kept. Runs 10 and 11 time the port paths after
extraction; run 11 is the whole sign-off that passed. Run 12 makes the
M8 straps supply pins of the abstract, and its slack figures are those of
the sign-off command's timing groups. Run 13 gates the sample macros'
write data, and its figures are the flow's; its power was timed by both
sources. Run 14 is the whole sign-off of a clean checkout, and run 15
the release run on its build. Runs 16 to 21 are release 1.1's ECO on
release 1.0's routed layout: the stage's trials, whose flow commit
holds their fixes (run 16), the sign-off command's logic, timing,
layout and deck groups on the trial layout (run 17), and the whole
sign-off of both releases from a clean checkout (runs 18 and 19), whose
layouts equal those of runs 14 and 16 byte for byte. Run 18's release
1.1 configuration failed its fault check, which run 19 passed, and run
20 and 21 are the release runs of release 1.1 and of release 1.0 on
run 19's build. Runs 22 to 24 are release 1.1.1, whose bench alone
changed: the whole sign-off of both releases from a clean checkout,
whose layouts equal those of run 19 byte for byte, and the release runs
of release 1.1 and of release 1.0 on its build. Their slack figures are
the sign-off command's, except run 16's, which are the flow's. Runs 25
to 35 are release 1.2's layout runs, whose record gives each one's
cause, change and figures; commit f2c6b47 holds the flow of the changes
that were kept, and run 25 ran the released stages on release 1.2's
netlist. Their slack figures are the flow's. None overflowed: the
record gives the tracks over the global router's adjusted capacity, all
with free tracks left. Run 35 is the committed flow's layout, which the
sign-off command judged as a whole, with its faults planted by hand.
Run 36 is the whole sign-off of all three releases from a clean
checkout, whose slack figures are the sign-off command's; its layouts
equal those of runs 22 (releases 1.0 and 1.1) and 35 byte for byte.
Run 37 is release 1.2's release run on run 36's build, which failed
only on its open power goal. Runs 38 to 40 are release 1.2.1, whose
flow's finder, bench and CI changed and no block: the whole sign-off of
all three releases from a clean checkout without ``--record``, whose
databases equal run 36's byte for byte (its row gives release 1.2's
figures), and the release runs of release 1.0 and of release 1.1 on its
build.
Runs 41 to 46 are release 1.3 at 1.5 GHz. Run 41 is a trial of the
unchanged RTL through release 1.2's flow at 666.6 ps in a scratch
checkout, not kept; runs 42 and 44 are release 1.3's flow, with one row
copy in the RTL, and run 43 the sign-off of run 42, whose slack figures
are the sign-off command's and which failed on the electrical limits
that run 44 mends. Run 45 is the whole sign-off of all four releases
from a clean checkout, whose row gives release 1.3's figures (its
databases of releases 1.0 to 1.2 equal run 38's byte for byte, and
release 1.3's equals run 44's), and run 46 release 1.3's release run on
its build.
Runs 51 to 54 are release 1.4's floorplan by data flow. Runs 51 to 53
each took one set of unit regions through detailed routing, and run 51's
row is after the repair stage. Run 54 is the committed floorplan, run
53's scripts, built from an empty build folder by ``make r14-layout``,
with ``make r14-checks`` on it. Run 55 is the whole sign-off of all five
configurations from a clean checkout, whose row gives release 1.4's
figures (its databases of releases 1.0 to 1.3 equal run 45's byte for
byte, and release 1.4's equal run 54's), run 56 release 1.4's
release run on its build, which failed on a full disk, and run 57 the
same run again.
Runs 58 to 64 are releases 1.3 and 1.4 with the stream reset edge
mended. Run 58 is the first layout of each release's mended RTL (two
rows, release 1.3's after the repair stage), runs 59 and 60 the repair
stages that close them, runs 61 and 62 their whole sign-off with
``--record``, and runs 63 and 64 their release runs. The rows of runs 61
to 64 give the sign-off command's slack. Run 65 rebuilds releases 1.0 to
1.2 and runs their clock checks on the final trees.
