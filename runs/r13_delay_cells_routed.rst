r13: hold repair with delay cells, routed and signed off
========================================================

``make signoff RECORD=1`` in a fresh clone of commit 12cc7a4, whose flow is that
of a52ddd4: hold repair takes the kit's delay cells first (r12), every stage on 8
threads. The build folder was a copy of r11's. Synthesis to detailed placement
have the same inputs in both commits, so their stamps matched by content and make
started at the clock tree. The stamps then held the absolute path of r11's clone
and were rewritten to the new clone's path by hand, with their hashes unchanged.
Commit 0dc7e75 writes the paths relative to the checkout, so that a build
folder matches from a checkout at any path.

The views step of the make read ``flow/scripts/views.tcl`` and
``scripts/report_views.tcl`` of commit 0869322, copied into the clone during
detailed routing. They write the Liberty models without the SDC's driving cells
(see Views below). No stage before the views reads them.

CI of 0869322 ran beside global routing and the first detailed pass, in a 9 GB
memory cgroup. Nothing else ran beside the later stages.

Stages
------

The tree and global routing gave the figures of r12's trials T3 and G3 to the
last buffer, so the trials repeat exactly from the same placement.

=====================  ==========  ===========  ==================================================
stage                  r11         r13          r13 result
=====================  ==========  ===========  ==================================================
synthesis to           1,617 s     (r11's)      88,695 cells, as r11
detailed placement
clock trees            1,726 s     1,509 s      4,234 hold buffers; setup -1.3 ps, hold +7.3 ps,
                                                estimated wires
global routing         2,113 s     1,869 s      no overflow; 2,480 slew buffers, 242 hold buffers;
                                                setup +4.9 ps, hold +13.8 ps
detailed routing       11,658 s    10,355 s     5 passes to 0 violations, 35.6 GB peak
ECO                    514 s       493 s        18 slew, 17 port-skew and 48 hold swaps
fill                   240 s       241 s
GDS                    56 s        52 s
=====================  ==========  ===========  ==================================================

From the tree to the GDS r13 took 4 h 02 min. With r11's 27 minutes of synthesis
to detailed placement, an empty build would take about 4 h 29 min to GDS.

Hold buffers
------------

Counted by instance name in the databases (r12 explains why the repair messages
undercount at global routing):

=====================  ============================  ======================================
stage                  r11                           r13
=====================  ============================  ======================================
clock trees            7,593 ``BUFx2``               4,234: 4,195 ``HB4xp67``, 33 ``BUFx2``,
                                                     6 ``BUFx4``
global routing         8,082 in all                  4,476 in all: 4,432 ``HB4xp67``,
                                                     38 ``BUFx2``, 6 ``BUFx4``
ECO hold swaps         136                           48
=====================  ============================  ======================================

The aim was fewer than 6,868 hold buffers, half of r06's 13,735. r13 has 4,476,
33% of r06's.

Detailed routing
----------------

=======  ==============  ==============  ==============
pass     r10             r11             r13
=======  ==============  ==============  ==============
access   \-              14 min          9 min
0        52 min, 21,455  63 min, 21,455  49 min, 21,516
1        66 min, 1,979   70 min, 1,979   59 min, 1,895
2        31 min, 1,027   29 min, 1,027   37 min, 1,069
3        14 min, 10      14 min, 10      15 min, 16
4 to 6   2 min, 1, 1, 0  2 min, 1, 1, 0  0 (pass 4 only)
passes   \-              \-              2 h 40 min, 34.8 GB
stage    10,637 s        11,658 s        10,355 s, 35.6 GB
=======  ==============  ==============  ==============

3,600 fewer cells left the router's work nearly as it was. The first pass finds
as many violations as before, and the first two passes still take close to two
hours. The stage missed the two-hour aim by 53 minutes.

Sign-off
--------

The make's sign-off ran beside ``make views``, alone on the machine, and ended::

    PASS  slack        36 of 36 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 1312 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS uplink_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``runs/signoff.csv`` written from it. Our own scripts then passed but for
utilization, as in r08 to r11::

    pass  stage spread            76.4 ps from gain_ to acc_ over mul_, acc_, rnd_, gain_ (limit 150 ps)
    pass  SLVT share              6.67% of 95184 cells (limit 32%)
    FAIL  utilization             55.19% (target 56% +-0.5)
    pass  unloaded outputs        0 of 94793 cells have an output that drives nothing
    scan shift PASS

and the make ended ``sign-off failed: own-checks`` after 16,544 s.

==========================  =====================  =====================
figure                      r11                    r13
==========================  =====================  =====================
setup at SS                 +34.7 ps               +20.1 ps
hold at SS, TT, FF          +10.0, +16.0, +3.2 ps  +11.1, +15.0, +3.7 ps
port skew at SS, TT, FF     36.8, 34.2, 32.1 ps    33.0, 33.1, 33.8 ps
slew at SS, worst           295.6 ps               274.7 ps
clock slew at TT            40.4 ps                40.1 ps
cells placed                98,767                 95,184
cell area                   15,587 um2             15,455 um2
wire                        524 mm                 523 mm
IR drop, VDD and VSS        0.66%, 0.63%           0.66%, 0.64%
power at TT                 50.4 mW                50.1 mW
stage balance               67.1 ps                76.4 ps
==========================  =====================  =====================

``signoff run --release`` was started on r13's database after the make, but by
mistake inside the 9 GB memory cgroup that CI had run in, and the
out-of-memory killer ended it after 104 s::

    Memory cgroup out of memory: Killed process 28180 (openroad.bin) total-vm:2664172kB, anon-rss:2436344kB

It was not run again in this session, so r13 has no release check and is not a
release.

The worst setup path at SS is now ``scan_in[0]`` into a scan input of stream 0's
filter, +20.1 ps, 14.6 ps less than r11's; the ECO's own timing gave +20.2 ps.
The worst hold at FF is inside stream 1's filter, +3.7 ps, with the ECO's 5 ps
margin on its own timing (+5.0 ps).

Views
-----

The Liberty models of releases 1.0 and 1.1 carried the SDC's driving cell
(``BUFx4_ASAP7_75t_L``) at every input, the clock pins too. The views session
called ``set_drive 0`` to take the drivers off, but in OpenSTA that leaves a
driving cell in place, and ``write_timing_model`` counts the driver into every
arc. On r11's database at SS, the models written with and without the driving
cell differed by up to 23 ps in clock to output, by -16 to +19 ps in the hold
arcs and by -18 to +17 ps in the setup arcs, and the clock pins' earliest and
latest sink by 7 to 23 ps. A chip timed with those models would see hold at the
block's inputs up to 16 ps better than it is. From 0dc7e75 the model sessions
read the SDC without its driving cells, and from 0869322 the ideal-edge mean
arrivals of the integration notes are measured in those sessions too (r11's
``clk`` at SS: 606.4 ps against 614.1 ps with the driver, ``ring_clk`` 122.7 ps
against 144.8 ps).

``make views`` of r13 wrote all ten views with the new model sessions, and their
checks passed. ``make views-report`` read them at SS and FF, one corner a
session, and its bad inputs failed as they must. The ``clk`` pin's mean arrival
with ideal edges is 613.8 ps at SS and 366.7 ps at FF, 7.4 and 5.4 ps later than
on r11's database with the same scripts, and the worst hold slack of the SDC
timing at FF is +6 ps on ``frm_ready``, as in r11.

.. image:: r13/routed.png
