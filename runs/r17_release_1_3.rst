r17: release 1.3, rail vias at a 0.54 um pitch and detailed routing in 65 minutes
================================================================================

``make signoff RECORD=1`` of commit 3483da9 in a fresh clone with an empty
build folder, every stage on 8 threads. The one change to the flow since r16
is the power grid's M1-M2 connection, which now places one V1 cut every
0.54 um along the rails instead of the grid generator's default of one every
36 nm. The make ended ``SIGNOFF PASS uplink_dfe: 28 passed`` (the record
check not applicable while it writes the figures) and then ``sign-off
failed: own-checks`` for utilization alone (55.19%), after 7,533 s with a
25.7 GB peak. ``signoff run --release`` on the same database ended
``SIGNOFF PASS uplink_dfe: 29 passed`` with release true in 759 s. It is the
release run of 1.3, at commit 3483da9.

The run was made on another build machine than r16's (the machine had been
replaced again, with no build folder kept). This one is faster: stages whose
inputs did not change ran 1.4 to 2.4 times faster than in r16 (synthesis 208
against 314 s, the clock trees 635 against 1,406 s). To separate the rail
vias from the machine, the control run described below repeated r16's flow
on this machine through detailed routing.

Nothing ran beside the make, apart from CI of 3483da9 (in a 9 GB memory
cgroup, from synthesis to detailed placement). The control run's stages before
routing ran beside the release check, and its detailed routing ran alone.

What the rail vias cost
-----------------------

The grid's M1 and M2 rails overlap along every row. pdngen fills the overlap
with V1 arrays at the smallest cut pitch, which gave 3,238,212 V1 cuts in r16
against 289,292 V1 vias of the signals. The router loads every fixed cut of a
region into the cost grid of each worker, and a profile of r16's fourth pass
spent about 30% of its time in that spacing bookkeeping (r16's record). With
``-cut_pitch {0.54 0.54}`` the same stage writes 216,522 cuts (counted on r17's
``2_5_pdn.odb``), still two for every 1.08 um of each rail, and
``check_power_grid`` finds both nets connected.

=========================  ==============  ==============  ==============
figure                     r16             control         r17
=========================  ==============  ==============  ==============
machine                    r16's           r17's           r17's
V1 cuts in the grid        3,238,212       3,238,212       216,522
power grid stage           167 s           74 s            19 s
detailed placement         180 s           103 s           30 s
clock trees                1,406 s         664 s           635 s
=========================  ==============  ==============  ==============

The control run is a clone at r16's commit (f1771c5) with a copy of r17's
build folder, so that make rebuilt every stage from the power grid on with the
dense rail vias, on r17's machine and alone on it. Its tree and global route
gave the same counts and slacks as r17's. The dense cuts slow the power grid
stage and detailed placement too (74 and 103 s against 19 and 30 s), but not
the tree. The router's first pass, against r17's:

========  ====================  ====================
progress  control               r17
========  ====================  ====================
10%       1:21 min, 15.0 GB     1:15 min, 10.3 GB
30%       3:25 min, 25.1 GB     3:12 min, 16.4 GB
50%       6:41 min, 26.9 GB     6:26 min, 17.9 GB
70%       11:17 min, 28.1 GB    11:02 min, 19.6 GB
========  ====================  ====================

Both left the same violations at every step (3,848 at 30%, 7,030 at 60%). The
control then routed in full, alone on the machine:

=======  ==================  ==================  ==================
pass     r16                 control             r17
=======  ==================  ==================  ==================
access   9 min               4.0 min             3.5 min
0        44 min, 21,379      21.5 min, 21,379    18.8 min, 21,379
1        62 min, 1,878       30.4 min, 1,878     25.4 min, 1,878
2        26 min, 1,037       11.8 min, 1,037     11.4 min, 1,037
3        16 min, 9           5.8 min, 9          4.9 min, 9
4        0.3 min, 0          0.1 min, 0          0.1 min, 0
stage    9,630 s, 35.8 GB    4,489 s, 35.5 GB    3,913 s, 25.7 GB
cpu      \-                  8:48:27             7:43:31
=======  ==================  ==================  ==================

Every pass left the same violations in all three. On one machine the sparser
cuts save 13% of the stage's time (576 s) and 28% of its peak memory (9.8 GB).
The rest of the difference between r16's 2 h 40 min and r17's 65 minutes is
the machine: the control, with r16's grid, took 75 minutes. So the two-hour
aim is met on this machine with either grid, and the change in the flow is
worth its memory more than its time.

Detailed routing
----------------

The sparser cuts did not change what the router had to repair, only what each
repair cost. The stage took 65 minutes against the aim of two hours, and its
25.7 GB peak leaves about 20 GB of the machine free, room for CI or a sign-off
run beside it (a second detailed route still does not fit). The router's
closing lines in r17 and in the control:

::

    r17      [INFO DRT-0267] cpu time = 07:43:31, elapsed time = 01:00:35, memory = 22738.80 (MB), peak = 25097.10 (MB)
    control  [INFO DRT-0267] cpu time = 08:48:27, elapsed time = 01:09:37, memory = 30808.88 (MB), peak = 34654.82 (MB)

Stages
------

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              208 s       88,695 cells
floorplan to scan      72 s        utilization 55.19% with scan flops
global placement       195 s
register cloning       14 s
scan stitching         12 s        16 chains by placement
repair                 43 s
detailed placement     30 s
clock trees            635 s       4,234 hold buffers
global routing         1,063 s     no overflow; 2,480 slew buffers; setup +4.87 ps,
                                   hold +13.82 ps on global-route wires
detailed routing       3,913 s     5 passes to 0 violations, 25.7 GB peak
ECO                    237 s       18 slew, 17 port-skew and 184 hold swaps; FF hold
                                   +5.36 ps by its own timing
fill                   66 s
GDS                    27 s
=====================  ==========  ==================================================

From an empty build to GDS took 1 h 43 min (stage times added), and the whole
``make signoff`` 2 h 6 min. Up to global routing the figures equal r14's and
r16's.

Sign-off
--------

====================  ======================  ======================
figure                r14 (release 1.2)       r17 (release 1.3)
====================  ======================  ======================
setup at SS           +20.2 ps                +20.2 ps
hold SS, TT, FF       +11.1, +16.3, +5.5 ps   +11.2, +16.0, +5.5 ps
port skew SS, TT, FF  33.0, 33.1, 33.8 ps     33.1, 33.2, 33.9 ps
clock slew at TT      40.1 ps                 39.2 ps
data slew at SS       302.9 ps                302.9 ps
static IR drop        0.66% VDD, 0.64% VSS    0.83% VDD, 0.69% VSS
power at TT           50.1 mW                 50.1 mW
wire length           522,554 um              522,522 um
DRC, LVS              3 of 3, 7 of 7          3 of 3, 7 of 7
====================  ======================  ======================

With one rail cut in fifteen the static drop rises from 0.66% to 0.83% on
``VDD`` (5.8 mV of 0.7 V, worst at a clock buffer at x = 186.8 um, y = 61.3 um)
and from 0.64% to 0.69% on ``VSS``, well inside the limit of 3% per rail.

The deck's markers on r17's GDS are all of the classes that a stock block
has, and the sign-off's DRC check passes. None of the 6,562 M1 and V1 markers
lies on a row's rail (each was placed by its centre against the 0.27 um row
pitch), so the sparser rail cuts added no marker of their own. r14's marker
counts were not kept, so the totals are not compared.

Our own scripts on r17's final database: stage balance 76.4 ps, largest
fanout 24, SLVT 6.67% of 95,184 cells, no unloaded output among 94,793 cells,
scan shift on all 16 chains, the four-state start, the views and their bad
inputs pass. Utilization fails at 55.19%, as before.

Not compared: r17's databases with r16's (gone with the old machine). The
route repeats r16's violation counts pass by pass but differs from r14's, as
r16's did.
