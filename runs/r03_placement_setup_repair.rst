r03: placement with setup repair, after the front-half and AGC timing work
==========================================================================

The RTL of commit 57071c8 (strobe and beat registered at the port, latency 18,
the AGC commit, the front-half and AGC restructuring) through the flow of commit
5047260, which adds ``repair_timing`` to the repair stage. The return path
(compressor, queues, framer) is still the RTL of r02. 8 threads, 17 minutes.

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              343 s       92,744 cells, 16,235 flops, 12,946 um2 of cells
floorplan to scan      191 s       16,235 flops swapped to SDFH
global placement       295 s       timing driven, density 0.68
register cloning       23 s        815 clones for 346 nets above 24 loads
repair                 86 s        875 buffers, 1,400 fanout-tree buffers, setup repair
detailed placement     102 s       legal, both supply nets connected
=====================  ==========  ==================================================

Synthesis gives 14,800 fewer cells than in r02, although the filter and the AGC
gained registers, because the delay lines lost their reset and their shift enable
became a clock gate. Setup repair started at -545 ps (the compressor's
second-buffer exponent, as in r02) and ended at +0.9 ps, with 164 cells resized
and 44 buffers inserted.

From ``3_place_timing.rpt`` after detailed placement::

    worst setup slack       3.2 ps
    setup TNS               0.0 ps
    worst hold slack       21.8 ps
    failing setup endpoints: 0
    standard cells 90005: LVT 21264, RVT 60235, SLVT 8506 (9.5%)
    standard cell area 14288 um2

          3.2  u_framer_out
          5.6  g_queue[*].u_reorder_queue
          8.2  u_bfp_compress
         25.2  u_reg_ring
         42.6  g_stream[*].u_hb_filter
        118.9  g_stream[*].u_agc

=========================  ==========  ==========
figure                     r02         r03
=========================  ==========  ==========
WNS at placement           -494 ps     +3.2 ps
TNS                        -689 ns     0
worst path group           compressor  framer
SLVT share                 not counted 9.5%
register clones            1,630       815
=========================  ==========  ==========

The placed timing target (worst setup slack at SS no worse than -50 ps, with scan
flops, clock gates, 5% derates and 30 ps uncertainty) is met, with ideal clocks.
The return path has no margin left after repair, so its restructuring goes on.
The filter's stage endpoints are at +43 ps and the AGC's at +119 ps, so the stage
balance looks within reach, but it is judged on the routed database.

.. image:: r03/placement.png

The streams' flops are green on the west, the coefficient bank and slot control
yellow at the centre, the register ring purple beside them, the compressor and
the queues red and magenta around and between the SRAM columns, and the framer's
registers on the east edge.

Not checked in this run: clock trees, hold repair and routing.
