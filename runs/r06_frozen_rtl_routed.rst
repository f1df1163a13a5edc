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
