r06: the frozen RTL routed, with the clock structure of the plan
================================================================

The frozen RTL (6b158c6) through the whole flow of commit 419e475, from an empty
build folder: synthesis, the floorplan with ``clk`` at the centre of the south
edge, placement, the clock trees with the SRAM clocks moved ahead, global routing
with slew repair, detailed routing, the new ECO stage, fill, GDS, views and the
whole sign-off. Synthesis and the stages from the clock trees on ran on 8 threads;
the stages from pin placement to detailed placement ran on 6, so a rebuild at
the Makefile's default of 8 threads may place cells differently.

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              503 s       93,630 cells, as in r05
floorplan to scan      270 s       utilization 56.02%, clk 0.02 um from the centre
global placement       423 s       timing driven, density 0.68
register cloning       25 s
scan stitching         22 s        16 chains
repair                 69 s
detailed placement     145 s
clock trees            443 s       12,352 hold buffers; setup +8.2 ps, hold +5.7 ps
global routing         1,651 s     no overflow; 2,319 buffers on 1,019 nets for slew,
                                   812 hold buffers; setup +11.0 ps, hold +8.0 ps
detailed routing       10,876 s    0 violations, 0 antenna violations, 36.8 GB peak
fill                   194 s       107,741 cells without taps, 16,164 um2
GDS and views          about 8 min GDS, SPEF, LEF, netlist, Liberty at SS and FF
=====================  ==========  ==================================================

Clock trees
-----------

The clock latency that r04's record gave as a 386 ps spread was misread: OpenSTA's
``report_clock_latency`` with two corners loaded takes the minimum at FF and the
maximum at SS. Measured one corner at a time on this run's clock-tree database,
the clk registers' arrivals are:

=========================  ==============  ==============
figure                     SS              FF
=========================  ==============  ==============
clk registers              503 to 650 ps   295 to 372 ps
standard deviation         34.9 ps         19.8 ps
SRAM clock pins            482 to 488 ps   292 to 297 ps
ring_clk registers         about 200 ps    about 114 ps
=========================  ==============  ==============

Most of the spread is the tree builder's balancing of the clock gates' subtrees
against the free-running registers. It inserted 138 delay buffers in strings of up
to eleven, and the latest registers (the coefficient bank, the queues' and the
framer's, 615 to 650 ps) sit at the east and north ends, furthest from the pin.

Each SRAM column gate was moved after the tree to the gate-tree net that clocks its
SRAMs ahead of the registers driving them::

    g_queue[0] ... u_sram_gate: registers from 549.2 ps, SRAM clock 570.4 ps, gate to delaybuf_109_clk
    g_queue[1] ... u_sram_gate: registers from 558.3 ps, SRAM clock 553.4 ps, gate to delaybuf_109_clk
    g_queue[2] ... u_sram_gate: registers from 556.0 ps, SRAM clock 574.1 ps, gate to delaybuf_46_clk
    SRAM clock pins afterwards: 485.5, 487.5 and 482.2 ps

so the SRAMs lead their registers by 64 to 74 ps at SS, but only by about 20 ps
at FF. Hold repair at the tree then needed 12,352 buffers, against 15,705 in r04.
Before repair, 1,975 of the hold misses at SS and 2,444 at FF were scan inputs,
where a chain ordered by placement joins registers of different subtrees.

Two attempts were left out of the flow. Placing the stream gates at the mean
position of their clock pins before the tree changed nothing, because TritonCTS
places the clock gates itself. Moving port registers, or whole leaf clusters, to
tree nets nearer the port registers' mean arrival made hold worse (to -194 and
-138 ps before repair), because the only candidate nets with an earlier arrival
near the east strip are trunks 40 to 80 um away.

A trial on the tree of the same placement (not a committed stage) restitched each
chain after the tree so that registers on one leaf net follow one another. Hold
misses before repair fell from 3,968 to 2,727 for 58% more chain wire (17.3 to
27.4 mm); ordering the leaf groups by falling arrival gave 2,474 for 3.3 times the
wire. The worst miss stayed at -105 ps. Neither is in the flow yet.

Global and detailed routing
---------------------------

The new slew repair at global routing found 1,041 nets over Liberty's slew limit
with its 20% margin and buffered 1,019 of them (2,319 buffers, 1.2% more area).
A first version of the stage also repaired hold with a 20 ps margin against the
global routes: it found 11,339 endpoints and had not finished after 15 minutes on
one thread, so it was stopped and the margin went back to 10 ps (754 endpoints,
812 buffers). Global routing used 30% of M2 and M3, 8 to 11% of M4 to M6 and 1.5%
of M7, with no overflow.

Detailed routing took three hours, against 101 minutes in r04, on 8 threads of the
same kind of machine. Its eight passes left 27,842, 3,221, 1,918, 54, 10, 7, 7 and
0 violations, and the antenna check found no violation. The first two passes took
46 and 57 minutes, where r04's whole run took 101; why this run routed so much
more slowly was not found.

.. image:: r06/routed.png

Sign-off
--------

``signoff run signoff/uplink_dfe.toml --record`` on the final database and GDS, in
the checkout of commit 711292e (the flow of 419e475 with documents only added),
both modes, every corner, 31 minutes::

    SIGNOFF FAIL uplink_dfe (not signed off): 21 passed; failed: equiv, rtl, grid,
    ir, electrical, record; open: slack, clocks

    figures: synth_cells=93624 die_area_um2=42793 core_area_um2=41018
    cell_area_um2=16164 wire_length_um=5.13e+05 power_mw=49.241 period_ns=1
    setup_slack_ns=0.023954 hold_slack_ns=-0.006305 timed_endpoints=74826

Grid, ir, electrical and record failed only because their pending rows from r04
no longer had anything under them; the rows are removed. The static drop is 0.54%
on VDD and 0.53% on VSS (limit 3%), slew and load are within Liberty's limits, and
``runs/signoff.csv`` now holds the recorded figures.

``equiv`` found a fault of the flow. After the tree, queue 2's SRAM column gate was
moved onto ``delaybuf_46_clk``, which TritonCTS had put inside stream 1's gate
subtree, so those two SRAMs are clocked only while stream 1's gate is open. The
delay buffers of every subtree are named after the clock, and the flow chose
candidates by name. Commit ae1f7f8 accepts only nets that lead back to the clk
port through buffers alone. The gate-level simulation passed all 18 runs on this
netlist and did not show the fault.

``rtl`` reports the same gate, and also cannot match 19 registers of the ring node
(``core_write_data``, ``answer[1]``, ``status``) to the netlist. The netlist has
a register ``agc_field`` that the check finds only there, and 16 ``law_pair``
registers of the gain units are found only in the RTL. r04's RTL passed this
check; the cause in the frozen RTL's synthesis is not traced yet.

=============  ==================================  ==================================
check          r04                                 r06
=============  ==================================  ==================================
setup at SS    +21.0 ps                            +24.0 ps
hold           -9.0 ps SS, -2.5 ps TT, -5.5 ps FF  -3.9 ps SS (1 endpoint), TT met,
                                                   -6.3 ps FF (8 endpoints)
port skew      83 of 447 over 50 ps, worst 96 ps   20 of 451 at SS, worst 82 ps;
                                                   4 at TT
clock slew TT  77.8 ps on 2 pins                   70.4 ps on 2 pins
slew           1,977 pins over 0.32 ns             none
IR drop        not computed                        0.54% VDD, 0.53% VSS
equiv, rtl     pass                                fail (above)
power          49.0 mW                             49.2 mW (typical SRAM view)
=============  ==================================  ==================================

Our own scripts on the routed database and its SPEF: stage balance ``mul_``
+193.8, ``acc_`` +231.5, ``rnd_`` +271.1 and ``gain_`` +179.6 ps, a spread of
91.5 ps (pass, limit 150); fanout 24 at most, 626 register clones, clock nets 23
at most (pass); SLVT 4.57% of 107,741 cells (pass); utilization 56.02%, aspect
1.196 (pass); four-state on the RTL (pass). The scan shift simulation passed on
all 16 chains of the final netlist.

ECO trial
---------

The ECO stage's script (``flow/scripts/eco.tcl`` of commit 419e475) was started on
r06's routed database in a folder of its own, outside the Makefile's chain. Its
extraction read setup +23.95 ps, as sign-off did, and hold -8.70 ps. It buffered
6 nets for slew and inserted 571 hold buffers (522 endpoints against the 10 ps
margin), no setup repair was needed, and 1,123 nets changed. Its detailed
routing had reached 10% of the first pass after 5 minutes when this record was
written, so the ECO's result, its routing time and its sign-off are not known,
and fill still reads the detailed route.
