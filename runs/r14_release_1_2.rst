r14: release 1.2, make signoff from an empty build
==================================================

``make signoff RECORD=1`` in a fresh clone with an empty build folder, every
stage on 8 threads. The make was started at 02:11 UTC at commit f040172. At
02:57, while it ran the clock-tree stage, the clone was moved by a fast-forward
pull to commit 0f297b2, which changes two files: ``flow/scripts/eco.tcl`` (hold
margin 10 ps in place of 5, tried as r15 on r13's route) and
``doc/specification.rst``. Make reads ``eco.tcl`` only when the ECO stage
starts, which was at 06:13, and no other file that the flow reads differs
between the two commits, so every stamp in the build folder holds 0f297b2's
hashes and the run is the one that ``make signoff`` of 0f297b2 gives from an
empty build. It is the release run of 1.2, at commit 0f297b2.

The databases repeat earlier runs byte for byte (sha256 of the ``.odb`` files):
synthesis, the scan-flop swap, detailed placement, the tree, global routing and
detailed routing are r13's (whose stages before the tree were r11's), and the
ECO's and the final database (``6_final.odb``) are r15's. So the flow of 0f297b2 gives the same layout from an
empty build as from r13's copied stages, and the counts below are r13's where
the stage is the same.

Beside the run: r15 (its ECO, sign-off and own scripts on a copy of r13's build)
and r15's clock-driver timing in bare OpenSTA during synthesis to the tree, CI of 0f297b2 in a 9 GB memory cgroup during the
tree and global routing, two views reports of r15 on two threads during global
routing, and the layout picture during the sign-off. Detailed routing ran alone.

Stages
------

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              377 s       88,695 cells (r13's database)
floorplan to scan      248 s       utilization 55.19% with scan flops
global placement       443 s       density 0.62
register cloning       31 s
scan stitching         24 s        16 chains by placement
repair                 120 s
detailed placement     233 s
clock trees            1,666 s     4,234 hold buffers (r13's database)
global routing         1,749 s     no overflow; 2,480 slew buffers, 4,476 hold
                                   buffers in all (r13's database)
detailed routing       9,619 s     5 passes to 0 violations, 35.5 GB peak (r13's
                                   database)
ECO                    558 s       18 slew, 17 port-skew and 179 hold swaps; FF hold
                                   +5.33 ps by its own timing (r15's database)
fill                   299 s
GDS                    61 s
=====================  ==========  ==================================================

The stage times add up to 4 h 17 min from an empty build to GDS (r11: 4 h 58
min, with work beside it).

Detailed routing
----------------

=======  ==============  ==============
pass     r13             r14
=======  ==============  ==============
access   9 min           9 min
0        49 min, 21,516  39 min, 21,516
1        59 min, 1,895   64 min, 1,895
2        37 min, 1,069   31 min, 1,069
3        15 min, 16      14 min, 16
4        0               0
passes   2 h 40 min      2 h 29 min
stage    10,355 s        9,619 s, 35.5 GB
=======  ==============  ==============

The router repeats r13 to the last violation. Alone on the machine it took 2 h
40 min for the stage, 40 minutes over the two hours aimed at, with a 35.5 GB
peak. The violations that r13's router wrote after its second and third passes
(1,496 and 833 markers in its reports) lie two thirds on M2 and a quarter on
M3; they are re-check, end-of-line keep-out and end-of-line spacing markers
between signal nets, and only 83 and 55 of them touch a supply net. They are
spread over the logic, at most 69 in any 20 um square, rather than gathered at
the SRAM pins or the hold-buffer groups.

.. image:: r14/routed.png

Sign-off
--------

The make's sign-off ran beside ``make views`` from 06:29 to 06:56 and ended::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1606 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uplink_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``runs/signoff.csv`` written from it. Our own scripts then passed but for
utilization, as in every run since r08::

    pass  stage spread            76.4 ps from gain_ to acc_ over mul_, acc_, rnd_, gain_ (limit 150 ps)
    pass  largest fanout          24 loads on _004377_, nets above 24: 0 (limit 24)
    pass  SLVT share              6.67% of 95184 cells (limit 32%)
    FAIL  utilization             55.19% (target 56% +-0.5)
    pass  unloaded outputs        0 of 94793 cells have an output that drives nothing
    scan shift PASS

The four-state start passed (all seven control outputs known in 11,977 cycles),
and the bad inputs of the restitch and the view checks failed as they must. The
make ended ``sign-off failed: own-checks`` after 17,756 s (4 h 56 min, peak
35.5 GB).

==========================  =====================  =====================
figure                      r13                    r14
==========================  =====================  =====================
setup at SS                 +20.1 ps               +20.2 ps
hold at SS, TT, FF          +11.1, +15.0, +3.7 ps  +11.1, +16.3, +5.5 ps
port skew at SS, TT, FF     33.0, 33.1, 33.8 ps    33.0, 33.1, 33.8 ps
slew at SS, worst           274.7 ps               302.9 ps
clock slew at TT            40.1 ps                40.1 ps
cells placed                95,184                 95,184
cell area                   15,455 um2             15,455 um2
wire                        523 mm                 523 mm
IR drop, VDD and VSS        0.66%, 0.64%           0.66%, 0.64%
power at TT, leakage        50.09, 0.928 mW        50.09, 0.928 mW
stage balance               76.4 ps                76.4 ps
==========================  =====================  =====================

Every figure equals r15's, whose database r14's is. FF hold is worst on the
path from ``frm_ready`` to ``u_framer_out.skid_hold_q[0]``; the worst slew at SS
is on ``_137213_/A2``, behind a scan flop that a hold swap made slower (see r15).

Release check
-------------

``signoff run signoff/uplink_dfe.toml --release`` on the same database, in the
same clone, with an output folder of its own, from 06:56 while the make ran our
own scripts and then the views reports, in 1,702 s (12.6 GB peak)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS uplink_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and nothing left unrun. The record check
compared the figures with ``runs/signoff.csv`` as the make's sign-off had just
written it.

Views
-----

``make views`` wrote views equal to r15's, byte for byte but for the commit in
the SDC headers and the date in the SPEF. ``make views-report`` at SS and FF
(one session each, after the make) gave r15's tables to the last figure, and
``doc/integration.rst`` carries them. Against r13's views, the ECO's extra hold
swaps moved the reference register's arrivals by 0.1 to 0.2 ps, the bin return's
SDC hold slack at FF from 11 to 10 ps, and the symbol strobe's row at SS and
FF: used 186 and 76 ps to 202 and 81 ps, hold margin 118 and 45 ps to 131 and
49 ps, SDC slack 123 and 7 ps to 105 and 12 ps.
