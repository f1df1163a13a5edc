r16: make signoff on a replaced machine, and the M1-M2 rail vias in detailed routing
====================================================================================

``make signoff`` of commit f1771c5 in a fresh clone with an empty build folder,
every stage on 8 threads, on a build machine that had replaced r14's (no earlier
build folder). It ended ``SIGNOFF PASS uplink_dfe: 29 passed`` and then
``sign-off failed: own-checks`` for utilization alone (55.19%), after 18,154 s
with a 35.8 GB peak. Every own script but utilization passed, with r14's
figures (stage balance 76.4 ps, largest fanout 24, SLVT 6.67% of 95,184 cells,
0 unloaded outputs, scan shift on all 16 chains).

Up to global routing the figures equal r13's and r14's (4,234 hold buffers at
the tree, 2,480 slew buffers, setup +4.87 ps and hold +13.82 ps on global-route
wires). Detailed routing did not repeat r14's route: its passes left 21,379,
1,878, 1,037, 9 and 0 violations against r14's 21,516, 1,895, 1,069, 16 and 0.
r14's databases went with the old machine, so nothing was compared byte for
byte, and the cause of the difference was not found.

=================  ==============  ==============
stage              r14             r16
=================  ==============  ==============
synthesis          377 s           314 s
power grid         \-              167 s
clock trees        1,666 s         1,406 s
global routing     1,749 s         1,646 s
detailed routing   9,619 s         9,630 s, 35.8 GB
pass 0             39 min          44 min
pass 1             64 min          62 min
pass 2             31 min          26 min
pass 3             14 min          16 min
ECO                558 s           723 s
=================  ==============  ==============

Where detailed routing goes
---------------------------

The power grid joins the M1 and M2 rails with V1 arrays at the smallest cut
pitch (18 nm cuts, 18 nm apart). r16's grid holds 3,238,212 V1 cuts in 2,568
arrays, against 289,292 V1 vias that the router places for the signals, and
every worker of the router loads the fixed cuts of its region into its cost
grid. A 60 s profile (``perf record``, cpu-clock, 23,520 samples) of r16's
fourth pass put 22.4% of the time in ``frLayer::getMinSpacingValue``, 5.2% in
``FlexDRWorker::modMinSpacingCostViaHelper`` and 2.2% in
``modMinSpacingCostPlanarHelper``, which is that cost bookkeeping. The process
map during the same pass held 6.6 GB in the main heap and 25.7 GB in 606
anonymous maps of the worker threads.

With ``-cut_pitch {0.54 0.54}`` on the M1-M2 connection the power-grid stage
writes 216,522 V1 cuts instead, takes 34 s instead of 167 s, and both supply
nets stay connected. The other layers' cuts are unchanged.

As a trial, r16's global-routed database got the same rail vias (each array
rebuilt at a 0.54 um pitch by a throw-away script, both nets connected) and the
router ran its first pass alone. It ran beside r16's last passes, ECO and
sign-off, so its times are not comparable. The memory is:

=========  ===============  ===============================
progress   r16, pass 0      trial, 0.54 um rail-via pitch
=========  ===============  ===============================
70%        28.4 GB          20.1 GB
80%        30.7 GB          21.8 GB
90%        30.8 GB          22.0 GB
=========  ===============  ===============================

The violation counts at each step were the same as r16's (7,030 at 70%, 9,691
at 80%). The trial's pass had not ended when this record was written, and
its time, the full route, IR drop and DRC with the sparse rail vias are not
measured. That change is the third attempt at the two-hour routing aim. It is
not in the flow yet.

Not run: the release check and the layout picture of r16.
