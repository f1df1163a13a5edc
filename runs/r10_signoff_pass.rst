r10: make signoff of main from an empty build, with the ECO stage
=================================================================

``make signoff RECORD=1`` of ``main`` in a fresh clone in the project's folder,
with an empty build folder, every stage on 8 threads. Against r08's flow it adds
the SRAM gate trials at the tree (each column gate tried on its five nearest
free-running nets with the timer) and the ECO stage after detailed routing, with
a 5 ps hold margin.

The run was not one uninterrupted make. It started at 7175a7d at 06:43 and was
stopped twice:

- at 07:18, during the clock-tree stage, its top-level make was stopped by
  mistake (a ``pkill`` meant for another run matched its command line). The
  tree stage's own OpenROAD process ran on to its end and wrote its database;
- at 08:35, 27 minutes into detailed routing, the kernel's out-of-memory killer
  ended the router (25.5 GB resident) while r09's sign-off and views ran beside
  it on the 47 GB machine.

Each time ``make signoff RECORD=1`` was started again on the same build, and the
stamps of the finished stages matched (the content hashes of their inputs). Between
the starts the checkout moved from 7175a7d to 427c110, 396208d and 78b284d; those
commits change the ECO script, the specification and ``signoff/pending`` only,
none of them an input of a stage before the ECO. Every stage therefore read the
inputs that one uninterrupted run of 78b284d gives it, and the stages repeat
their results at the fixed thread count.

Stages
------

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              460 s       as in r08
floorplan to scan      251 s
global placement       623 s       density 0.62
register cloning       42 s
scan stitching         37 s        16 chains by placement
repair                 117 s
detailed placement     189 s
clock trees            about       7,593 hold buffers (r08 9,064): 6,664 on data
                       1,450 s     inputs, 919 on scan inputs, 10 on SRAM inputs
                                   (r08 816); SRAM clock leads 80.0, 115.2 and
                                   162.6 ps at SS; setup +1.2 ps, hold +1.6 ps,
                                   estimated wires. The time file was lost with
                                   the stopped make; the log runs from 07:11 to
                                   07:35.
global routing         1,963 s     no overflow (M2 43.6%, M3 40.4%, M4 20.7%, M7
                                   2.3%); 2,457 buffers on 1,064 nets for slew,
                                   489 hold buffers (r08 656); setup +1.3 ps, hold
                                   +14.8 ps
detailed routing       10,637 s    7 passes to 0 violations, 524 mm of wire,
                                   953,558 vias, 35.6 GB peak
ECO                    434 s       19 slew, 14 port-skew and 136 hold swaps; FF
                                   hold -6.9 to +5.0 ps, port registers -64.2 to
                                   +58.3 ps from the mean at SS before, -34.1 to
                                   +34.4 ps after; setup at SS +36.0 to +35.2 ps
fill                   280 s
GDS                    63 s
=====================  ==========  ==================================================

Several stages ran beside CI and beside r09, so their times are a little longer
than on a free machine.

=======  ==============  ==============  ==============
pass     r08 time        r08 violations  r10
=======  ==============  ==============  ==============
0        55 min          21,417          52 min, 21,455
1        73 min          1,950           66 min, 1,979
2        34 min          1,077           31 min, 1,027
3        15 min          8               14 min, 10
4 to 6   under 1 min     0               2 min, 1, 1, 0
stage    11,416 s        36.2 GB         10,637 s, 35.6 GB
=======  ==============  ==============  ==============


Sign-off
--------

``make signoff RECORD=1`` ran the sign-off beside ``make views``, then our own
scripts. The sign-off took about 1,630 s and ended::

    SIGNOFF PASS uplink_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first ``SIGNOFF PASS`` from an empty build. The lock was compared
(pass), since the clone stood in the project's folder.

==========================  =====================  =====================  =====================
figure                      r08                    r09                    r10
==========================  =====================  =====================  =====================
setup at SS                 +41.2 ps               +40.0 ps               +34.7 ps
hold at SS                  +19.5 ps               +21.0 ps               +10.0 ps
hold at TT                  +4.2 ps                +12.6 ps               +16.0 ps
hold at FF                  -5.7 ps (36)           +0.9 ps                +3.2 ps
port skew at SS, TT, FF     64.6, 49.4, 40.7 ps    39.1, 35.8, 33.3 ps    36.8, 34.2, 32.1 ps
slew at SS, worst           364.6 ps (6 over)      284.2 ps               295.6 ps
clock slew at TT            40.0 ps                40.0 ps                40.4 ps
hold buffers, tree and GRT  9,064 and 656          as r08                 7,593 and 489
cells placed                100,399                100,399                98,767
cell area                   15,705 um2             15,705 um2             15,587 um2
wire, vias                  528 mm, 962,418        as r08                 524 mm, 953,558
detailed routing            11,416 s, 36.2 GB      as r08                 10,637 s, 35.6 GB
power at TT                 50.4 mW                50.4 mW                50.4 mW
IR drop                     0.67%                  0.67%                  0.66%
==========================  =====================  =====================  =====================

The SRAM gate trials took 1,471 hold buffers out of the tree stage and 167 out of
global routing, and 1,632 cells in all, and detailed routing ran 13 minutes
faster with 0.6 GB less. It still takes nearly three hours and 36 GB, against
the two hours aimed at. Setup at SS is 6.5 ps lower than r08's; the worst path
is still ``scan_in[2]`` to a filter's scan input.

Our own scripts on the final database: stage balance 67.1 ps (limit 150), fanout
24 at most, SLVT 6.40% of 98,767 cells, no cell with an unused output (0 of
98,376), the four-state start, the scan shift on all 16 chains (1,129 to 1,246
flops, chain 15 on ``ring_clk``) and the bad inputs of the restitch and view
checks pass. Utilization (55.19% on the frozen outline) fails, as in r08 and r09,
so ``make signoff`` ended ``sign-off failed: own-checks``. The last start of make
ran 13,669 s (detailed routing to the end of our own scripts) with a peak of
35.6 GB.

Not run: ``signoff run --release``, while our utilization check fails; the
integration notes were not renewed from r10's views.

.. image:: r10/routed.png
