r02: first placement at three streams
=====================================

The first run of the whole flow at ``STREAMS`` = 3, from synthesis to detailed
placement, on the RTL of commit 8e9fc96 (before the port-registered strobe and the
front-half and AGC timing work). It ran on 8 threads and took 17 minutes.

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              335 s       107,549 cells, 14,663 flops, 13,556 um2 of cells
floorplan to scan      168 s       core 217.0 x 180.9 um, aspect 1.20, 55.99%
global placement       380 s       timing driven, density 0.68
register cloning       20 s        1,630 clones for 616 nets above 24 loads
repair                 48 s        963 buffers, 1,477 fanout-tree buffers on 215 nets
detailed placement     118 s       legal, both supply nets connected
=====================  ==========  ==================================================

The synthesis at three streams confirms the estimate of the trial synthesis (r01):
107,549 cells against 136,564 at four streams.

Timing at placement, before any setup repair, from ``3_place_timing.rpt``::

    worst setup slack    -493.9 ps
    setup TNS          -689449.6 ps
    worst hold slack       26.5 ps
    failing setup endpoints: 3312

     -493.9  u_bfp_compress.fifo_read_q[*]          u_bfp_compress.second_exponent_q[*]
     -365.5  g_queue[*].u_reorder_queue.inbox_prb_q[*]  g_queue[*].u_reorder_queue.next_q[*]
     -363.8  g_queue[*].u_reorder_queue.next_q[*]   g_queue[*].u_reorder_queue.slot_valid_q[*]
     -343.4  g_queue[*].u_reorder_queue.out_valid   u_framer_out.frm_data[*]
     -284.4  g_stream[*].u_hb_filter.rnd_i[*]       g_stream[*].u_agc.gain_high_iq[*]

The worst path runs from the compressor's FIFO read pointer through 24 cells, seven
of them buffers of fanout trees, into the exponent of the second buffer. The
return path (compressor, reorder queues, framer) holds the 20 worst groups. The
front half, which the plan expected to be critical, is better than in the
four-stream trial: ``coef_bank`` at -79 ps and ``slot_ctrl`` at -10 ps.

A trial of ``repair_timing -setup -repair_tns 100`` on the repaired database (not a
flow stage at this commit) took 220 s and reached WNS -69 ps and TNS -6.4 ns,
with the AGC's first gain-multiply cycle left worst. 2,041 of its 2,295 resized
cells were threshold swaps, so the SLVT share must be watched. Decision: the
repair stage gets ``repair_timing``, the placement report counts cells by
threshold voltage, and the return path and the AGC gain multiply are restructured
in the RTL.

The picture shows the detailed placement with the flops coloured by unit (the
combinational cells lost their hierarchy in the flat synthesis and stay grey):
streams in green on the west, the SRAM columns on the east with the queue logic
in their channels, the framer strip on the east edge.

.. image:: r02/placement.png

Not checked in this run: hold repair, clock trees and routing, which are later
stages.
