r18: the 2.0 outline through global routing, and the ECO's slew guard on r17's route
===================================================================================

The flow of commit 5c43394, whose only change to the stages is the outline in
``flow/stages.mk`` (core 220.158 by 183.600 um in place of 221.454 by
185.220 um), ran from synthesis to global routing in an empty build folder on
8 threads, on the machine of r17. The outline was to be judged here, before
any detailed route, against r17 (release 1.3). Beside it, the ECO stage of
commit adbfcb6 ran on r17's routed database on 4 threads, to check the new
slew guard. Detailed routing was not run in r18; the release run r19 routes
the new outline from a clean checkout.

The outline
-----------

The floorplan step logs the same synthesized area as the issue that sized the
outline, and the utilization script passes on the scan database:

::

    synthesized area with scan flops: cells 14205 um2, macros 8427 um2
    core 220.158 x 183.600 um, aspect 1.199, utilization 55.99%
    pass  utilization             56.00% (target 56% +-0.5)
    pass  core aspect ratio       1.199 (limits 1.0 to 1.4)

The script counts the netlist after the scan swap (88,789 cells, 14,210 um2),
which is why it reads 56.00% where the floorplan step reads 55.99%. r17's
database gives 55.19% in the same script. CI of commit adbfcb6 (``.ci/run`` in
a clean clone with an empty HOME, 748 s) ran the floorplan check on the new
outline and passed.

The density per 20 um square comes from ``runs/r18/density.tcl`` on the
detailed placement, the congestion from ``runs/r18/congestion.tcl`` (the
GUI's routing heat map of the global-route database, 0.57 um gcells) and
``runs/r18/congestion_map.py``:

==================================  ======================  ======================
figure                              r17 (release 1.3)       r18 (outline 2.0)
==================================  ======================  ======================
core                                221.454 x 185.220 um    220.158 x 183.600 um
die                                 225.774 x 189.540 um    224.478 x 187.920 um
utilization, scan database          55.19%                  56.00%
rows above the SRAM columns         59                      53
setup, hold at placement (SS)       +1.6, +2.8 ps           -5.9, +1.7 ps
densest 20 um square                63.1%                   64.4%
squares over 60%, over 65%          14, 0                   15, 0
hold buffers at the tree            4,234                   3,971
setup, hold after the tree          -1.3, +7.3 ps           +4.1, +4.1 ps
global route overflow               0                       0
global route usage                  19.94%                  20.44%
global route wire                   694,672 um              698,583 um
setup, hold at global route         +4.87, +13.82 ps        +1.21, +7.84 ps
hold buffers at global route        5                       25
gcells over 90%, over 100%          12,034, 0               11,471, 0
gcell usage, 99th percentile        97.1%                   97.2%
==================================  ======================  ======================

Slack after the tree and at global route is the stages' own, with SS and FF
loaded together, estimated wires and the flow's SDC. The densest square in
both runs is the same one, x 120 to 140 and y 140 to 160 um of the core, where
the compressor meets channel 0. The congestion maps (``runs/r18/congestion_r17.png``
and ``congestion_r18.png``, black below 50% usage, red at 100%) have the same
shape: the highest usage is over the SRAM columns, where only M5 to M7 are
free, and no gcell is over its capacity.

The one setup miss at placement is in the register file, from
``command_address`` to ``agc_word`` (-5.9 ps against +57 ps in r17), a
path from the south centre to the AGC registers that moved with the placement.
The tree stage's repair meets it, and its worst setup after the tree is better
than r17's. Hold at global route is 6 ps lower than r17's and setup 3.7 ps
lower, both positive. The stage times were within 40% of r17's (clock trees
851 s, global route 879 s).

The smaller core closes at placement and global routing as well as r17's did,
so no further attempt was needed, and r19 routes it.

Review of the outline
---------------------

The changed floorplan section was reviewed against the requirements, with
measurements on r18's floorplan and placement. The pins per edge, their
tracks, SRAM pin access, channel fill (45 to 50% at placement), the M6 crossing
(763 nets over column 1, 34% of the free tracks) and the power grid were
sound. Five minor faults in the specification's figures were fixed; they are
R16 to R20 in the design review.

The ECO's slew guard
--------------------

Until now the hold repair of the ECO read a cell's edge before making it
slower. In r15 and r17 one flop clone in queue 0 passed that guard at its QN
pin and, once made ``_R``, drove its loads at 302.9 ps at SS, over the 288 ps
that the guard keeps (90% of the 320 ps limit). The ECO of adbfcb6 swaps a
round's cells first, then reads every pin of their nets and takes back any
swap that put one over 288 ps, and does not try that cell again. On r17's
routed database:

::

    hold round 0: 237 paths under 10 ps, 155 cells made slower, 1 of them taken back for slew, ...
    hold_undone: g_queue\[0\].u_reorder_queue.inbox_low_nibble_q\[33\]$_DFFE_PP__clone1 SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L
    swaps: slew 18, port skew 17, hold 184 (1 of them taken back for slew)
    fast     setup   217.45 ps  hold     5.36 ps

The worst slacks after the ECO are r17's (SS, TT, FF hold +11.24, +16.01,
+5.36 ps), with 12 FF paths under 10 ps instead of 11. An OpenSTA session at
SS on the ECO's extracted wires, with a limit of 288 ps, lists pins over it:

======================================  ==================  ==================
pins over 288 ps at SS                  r17's ECO           ECO of adbfcb6
======================================  ==================  ==================
inside the block                        the flop's QN and   none
                                        its loads, 302.9 ps
output ports (``scan_out``, unbounded   4, up to 399 ps     the same 4
by sign-off, see the specification)
======================================  ==================  ==================

The stage took 388 s on 4 threads with a 4.1 GB peak.

Not done in r18
---------------

Detailed routing, the ECO on the new outline and sign-off of the new outline
were not run here. The release run r19 does them from a clean checkout.
