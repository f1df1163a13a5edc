r19: release 2.0, the frozen RTL at 56% utilization, signed off
==============================================================

``make signoff RECORD=1`` of commit 8efcbba in a fresh clone with an empty
build folder, every stage on 8 threads, on the machine of r17 and r18. The
flow differs from release 1.3 (r17) in two ways: the outline, core 220.158 by
183.600 um sized from the frozen RTL's netlist (r18), and the ECO's slew guard,
which now reads every pin of a swapped cell's nets after the swap. The make
ended ``SIGNOFF PASS uplink_dfe: 28 passed`` (the record check not applicable
while it writes the figures), and every one of our own scripts passed,
utilization included, so the make itself exited 0 after 7,710 s with a 26.1 GB
peak. ``signoff run --release`` on the same database ended ``SIGNOFF PASS
uplink_dfe: 29 passed`` with release true in 681 s. It is the release run of
2.0, at commit 8efcbba, and the first run in which the design is signed off in
full.

CI of commit adbfcb6 ran before r19 started. Beside r19 ran only the release
check and the views report, both after the make had ended.

Stages
------

=====================  ==========  ==========  ==================================================
stage                  r17         r19         r19 result
=====================  ==========  ==========  ==================================================
synthesis              208 s       197 s       88,695 cells
floorplan to scan      72 s        68 s        utilization 56.00% with scan flops
global placement       195 s       178 s
register cloning       14 s        16 s
scan stitching         12 s        13 s        16 chains by placement
repair                 43 s        43 s
detailed placement     30 s        29 s
clock trees            635 s       635 s       3,971 hold buffers; setup +4.11 ps, hold +4.06 ps
global routing         1,063 s     658 s       no overflow; 2,348 slew buffers, 25 hold buffers;
                                               setup +1.21 ps, hold +7.84 ps on global-route wires
detailed routing       3,913 s     4,486 s     7 passes to 0 violations, 26.1 GB peak
ECO                    237 s       249 s       21 slew, 47 port-skew and 294 hold swaps, none
                                               taken back for slew; FF hold +4.81 ps by its own
                                               timing
fill                   66 s        74 s
GDS                    27 s        35 s
=====================  ==========  ==========  ==================================================

From an empty build to GDS took 6,680 s (1 h 51 min, stage times added), and
the whole ``make signoff`` 2 h 8 min. Up to global routing every figure equals
r18's, which ran the same flow in another build folder.

The router's passes:

=======  ==================  ==================
pass     r17                 r19
=======  ==================  ==================
access   3.5 min             3.5 min
0        18.8 min, 21,379    17.6 min, 21,862
1        25.4 min, 1,878     24.6 min, 1,971
2        11.4 min, 1,037     11.4 min, 936
3        4.9 min, 9          6.0 min, 20
4        0.1 min, 0          3.1 min, 4
5        \-                  2.1 min, 4
6        \-                  5.5 min, 0
stage    3,913 s, 25.7 GB    4,486 s, 26.1 GB
=======  ==================  ==================

::

    [INFO DRT-0267] cpu time = 08:22:28, elapsed time = 01:10:14, memory = 22991.52 (MB), peak = 25512.88 (MB)

The first three passes cost what they cost in r17. Passes 4 and 5 worked on a
handful of markers with one thread, and pass 6 cleared the last four, so the
stage took 75 minutes against r17's 65, still inside the two hours aimed at.

Sign-off
--------

Figures from the sign-off command's report of the make (the release check gave
the same), against r17:

==========================  ==========================  ==========================
figure                      r17 (release 1.3)           r19 (release 2.0)
==========================  ==========================  ==========================
die                         225.774 x 189.540 um,       224.478 x 187.920 um,
                            42,793 um2                  42,184 um2
core                        221.454 x 185.220 um        220.158 x 183.600 um
utilization (own script)    55.19%, fails               56.00%, passes
setup at SS                 +20.2 ps                    +21.2 ps
hold SS, TT, FF             +11.2, +16.0, +5.5 ps       +14.1, +16.7, +4.4 ps
worst hold at FF            ``frm_ready`` to            register to register,
                            ``skid_hold_q[0]``          ``even_line[757]`` to
                                                        ``pre_a[22]``, stream 2
port skew SS, TT, FF        33.1, 33.2, 33.9 ps         47.5, 37.4, 33.7 ps
mean clock arrival at SS    643.9 ps                    693.3 ps
clock slew at TT            39.2 ps                     41.8 ps
data slew at SS             302.9 ps                    286.7 ps
static IR drop              0.83% VDD, 0.69% VSS        0.41% VDD, 0.38% VSS
power at TT                 50.1 mW                     50.0 mW
wire length                 522,522 um                  525,998 um
vias                        936,519                     935,858
hold buffers (tree, route)  4,234, 5                    3,971, 25
placed cells                95,184                      94,977
cell area                   15,455 um2                  15,432 um2
DRC, LVS                    3 of 3, 7 of 7              3 of 3, 7 of 7
==========================  ==========================  ==========================

Our own scripts on the routed database: stage balance 92.6 ps from ``gain_``
to ``acc_`` (limit 150, r17 76.4), largest fanout 24, SLVT 6.68% of 94,977
cells, no unloaded output among 94,569 cells, utilization 56.00%, the
four-state start with every control output known in 11,977 cycles, the scan
shift on all 16 chains, and the bad inputs of the restitch and the view checks
all passed.

The slew guard kept the data slew under its 288 ps: the worst pin at SS is a
queue 0 entry register's ``D`` at 286.7 ps, where r17 had 302.9 ps behind a
hold swap.

Hold between registers at FF was measured on r19's views in bare OpenSTA with
``runs/r15/clock_driver_hold.tcl``, as r15 measured it:

::

    == BUFx4 driver (SDC)
    worst slack min 4.40
    g_stream[2].u_hb_filter.pre_a[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  425.93  430.33    4.40 (MET)
    u_framer_out.skid_hold_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  445.97  461.11   15.14 (MET)
    == BUFx16f driver
    worst slack min 4.40

So hold between registers at FF is +4.4 ps in release 2.0 (r15: +7.1 ps), and
it is also the block's worst FF hold, equal to sign-off's. The path from
``frm_ready`` has +15.1 ps with the SDC's driver and +24.4 ps with a
``BUFx16f``. The ECO's own FF figure was 0.4 ps above sign-off's (+4.81 against
+4.40 ps); 14 FF paths stayed under its 10 ps margin because no data cell on
them had 20 ps of setup slack to spare.

What moved, and why
-------------------

The tree is about 50 ps later than r17's at every register (port registers'
mean at SS 693.3 against 643.9 ps). The clock stage delays every region to the
deepest subtree, a stream gate's, and at the new placement its first round put
five delay buffers ahead of the stream gates instead of four (``u_stream_gate``
at 601.8 against 585.3 ps in round 0). The chip's tree must balance to the new
insertion, which the integration notes give.

Port skew at SS is 47.5 ps against the 50 ps limit, 14 ps more than r17's. The
ECO's port-skew loop pulled a late group of registers in by 3 to 6 ps a round
and ran out of its eight rounds with the deviation still falling (79.6 ps in
round 0, 47.5 ps in round 7 by its own timing). By sign-off's timing the register
furthest out is an early one, ``even_line[161]`` of stream 0, at 645.9 ps
against the mean of 693.3 ps, while the ECO's last report had every register
within -33.8 to +42.2 ps of its mean. The two measure different arrivals. The
ECO takes each register's late (derated) arrival at SS, and sign-off the
midpoint of its early and late arrivals. For ``even_line[161]`` OpenSTA on
r19's final database and SPEF at SS gives 602.5 ps early and 689.2 ps late, so
its midpoint (645.9 ps, sign-off's figure) lies 43.3 ps below its late arrival,
while the port registers' mean midpoint (693.3 ps) lies about 30 ps below
their mean late arrival (about 723 ps by the ECO's last report). The wider
early-to-late spread of this register's clock path puts it 14 ps further out by
sign-off's measure than by the ECO's. Port skew passes, with 2.5 ps to spare.
An ECO that measured the midpoint, as sign-off does, and that was not cut off
after eight rounds would have kept more margin; neither change was made after
r19, so the release's flow is the one that passed.

Static IR drop halved. The worst point moved from an SRAM column's edge (x =
186.8 um in r17) to a clock buffer in the west part (x = 64.5 um), and the
columns now sit 1.3 um further west against the same 10.8 um strap pitch. The
cause was not analysed further; both figures are far inside the 3% limit.

Not run or not checked
----------------------

- No flat timing of a chip with these views was run.
- The route was not repeated on another machine; r19 and r18 repeat each other
  through global routing on this one.
- The ECO was not changed to measure port skew as sign-off does, so the
  margin at SS stays 2.5 ps in this release.
