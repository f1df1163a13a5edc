r11: release 1.1, make signoff from a clean checkout
===================================================

``make signoff RECORD=1`` in a fresh clone of commit 5ddffa1 with an empty build
folder, every stage on 8 threads, on a machine that had none of the project's
earlier build folders. It is the release run of 1.1. The flow is r10's, so r11
shows whether r10's databases come back from committed files alone: every count
that both runs print is equal, from synthesis (88,695 cells) through the tree
(7,593 hold buffers), global routing (489 hold buffers, 2,457 slew buffers), the
detailed router's violations after each pass and the ECO's swaps (19, 14 and
136), to sign-off's figures.

The stages ran start to end without a stop. Several ran beside other work: CI
of 5ddffa1 during synthesis to the tree, the trials of r12 during the tree,
global routing and the first detailed pass, and CI of a52ddd4 during the second
pass, so their times are longer than on a free machine.

The sign-off step of this make did not finish. ``signoff run --release`` was
started by hand on the same database once the GDS was written, beside the
make's own sign-off and views, and the two sign-offs together ran the machine
out of memory::

    [18830.616255] Out of memory: Killed process 9919 (python3) total-vm:12952668kB, anon-rss:8785672kB
    /bin/bash: line 12:  9919 Killed   signoff run signoff/uplink_dfe.toml --out /work/r11src/build/signoff --record

The make went on with the views and our own scripts and ended ``sign-off failed:
signoff own-checks`` after 5 h 31 min (19,872 s, peak 36.3 GB). The release run
went on alone and passed. ``make signoff RECORD=1`` was then started again in the
same clone and build; the stamps of every stage matched, so it ran only the
sign-off, the views and our own scripts, alone on the machine.

Stages
------

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              573 s       88,695 cells (beside CI)
floorplan to scan      256 s       utilization 55.19% with scan flops
global placement       456 s       density 0.62
register cloning       31 s
scan stitching         25 s        16 chains by placement
repair                 86 s
detailed placement     190 s
clock trees            1,726 s     7,593 hold buffers; setup +1.2 ps, hold +1.6 ps,
                                   estimated wires (beside CI and r12)
global routing         2,113 s     no overflow; 2,457 buffers on 1,064 nets for
                                   slew, 489 hold buffers; setup +1.3 ps, hold
                                   +14.8 ps (beside r12)
detailed routing       11,658 s    7 passes to 0 violations, 524 mm of wire,
                                   953,558 vias, 36.3 GB peak
ECO                    514 s       19 slew, 14 port-skew and 136 hold swaps; setup
                                   at SS +35.2 ps, hold at FF +5.0 ps by its own
                                   timing
fill                   240 s
GDS                    56 s
=====================  ==========  ==================================================

The stage times add up to 4 h 58 min from an empty build to GDS.

=======  ==============  ==============  ========================
pass     r10             r11 time        r11 violations, memory
=======  ==============  ==============  ========================
access   \-              14 min          \-, 2.1 GB
0        52 min, 21,455  63 min          21,455, 31.6 GB
1        66 min, 1,979   70 min          1,979, 33.3 GB
2        31 min, 1,027   29 min          1,027
3        14 min, 10      14 min          10
4 to 6   2 min, 1, 1, 0  2 min           1, 1, 0
stage    10,637 s        11,658 s        35.4 GB in the router
=======  ==============  ==============  ========================

The router's pin access alone takes 14 minutes before the first pass. Passes 0
and 1 ran about 10 minutes longer than in r10 because of the work beside them;
the violations are the same to the last one.

Sign-off
--------

``signoff run signoff/uplink_dfe.toml --release`` on the final database, alone
once the make's sign-off had been killed, took 1,938 s and ended::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS uplink_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, and the record check finds r11's figures equal to those
that r10 wrote to ``runs/signoff.csv``.

The second ``make signoff RECORD=1`` ran the sign-off beside ``make views``,
alone on the machine, in about 1,750 s, and ended::

    SIGNOFF PASS uplink_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then our own scripts, as below. The second make took 40 minutes and ended
``sign-off failed: own-checks``, for utilization alone. Its ``runs/signoff.csv``
equals r10's.

==========================  =====================  =====================
figure                      r10                    r11
==========================  =====================  =====================
setup at SS                 +34.7 ps               +34.7 ps
hold at SS, TT, FF          +10.0, +16.0, +3.2 ps  +10.0, +16.0, +3.2 ps
port skew at SS, TT, FF     36.8, 34.2, 32.1 ps    36.8, 34.2, 32.1 ps
slew at SS, worst           295.6 ps               295.6 ps
clock slew at TT            40.4 ps                40.4 ps
cells placed                98,767                 98,767
cell area                   15,587 um2             15,587 um2
wire, vias                  524 mm, 953,558        524 mm, 953,558
IR drop, VDD and VSS        0.66%, 0.63%           0.66%, 0.63%
power at TT                 50.4 mW                50.4 mW
==========================  =====================  =====================

Of the power, 13.0 mW are the six SRAMs (their typical view, an estimate), 9.8
mW the clock network and 0.9 mW leakage.

Our own scripts on the final database: stage balance 67.1 ps (limit 150),
fanout 24 at most, SLVT 6.40% of 98,767 cells, no cell with an unused output (0
of 98,376), the four-state start (all seven control outputs known in 11,977
cycles), the scan shift on all 16 chains (1,129 to 1,246 flops, chain 15 on
``ring_clk`` with 64) and the bad inputs of the restitch and view checks pass.
Utilization fails as in r08 to r10::

    FAIL  utilization             55.19% (target 56% +-0.5)

so the design is not signed off by the specification's own rule, although the
sign-off command passes.

Views
-----

``make views`` wrote all ten views and their checks passed. ``make views-report``
read them at SS and at FF, one corner a session, and the integration notes were
renewed from those reports: the clock pins' figures, the port tables and the
scan chains. The ``clk`` mean arrival is 636.7 ps at SS and 375.2 ps at FF in
``func``, 1.0 ps earlier than in r08's notes, and the worst hold in the SDC
timing at FF is +6 ps on ``frm_ready`` (r08: -3 ps).

.. image:: r11/routed.png
