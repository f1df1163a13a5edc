r04: the restructured RTL, scan chains stitched, placement closed with margin
============================================================================

The RTL of commit a42c1f9 (front half, AGC and return path restructured for
timing) through the flow of the same commit: floorplan sized with the scan flops'
area, scan chains stitched after register cloning, setup repair at placement.
8 threads, 17 minutes to detailed placement.

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              281 s       90,463 cells, 17,508 flops, 14,399 um2 with scan
floorplan to scan      195 s       core 220.752 x 184.680 um, aspect 1.195, 55.99%;
                                   17,508 flops to SDFH, 156 clock gates on scan_en
global placement       282 s       timing driven, density 0.68
register cloning       19 s        610 clones for 450 nets above 24 loads
scan stitching         14 s        15 chains of 1,203 or 1,204 clk flops, one of
                                   64 ring_clk flops
repair                 68 s        838 buffers, 974 fanout-tree buffers on 64 nets
detailed placement     150 s       legal, both supply nets connected
=====================  ==========  ==================================================

Setup repair started at -16.9 ps with three failing endpoints (the register file's
error flags), against -545 ps in r03, so the restructured RTL closes at placement
almost without repair. From ``3_place_timing.rpt``::

    worst setup slack      29.3 ps
    setup TNS               0.0 ps
    worst hold slack       26.8 ps
    failing setup endpoints: 0
    standard cells 87455: LVT 21188, RVT 60356, SLVT 5911 (6.8%)
    standard cell area 14459 um2

         29.3  u_reg_ring
         40.2  g_stream[*].u_hb_filter
         99.9  u_framer_out
        111.7  g_stream[*].u_agc
        129.0  g_queue[*].u_reorder_queue
        216.9  u_bfp_compress

=========================  ==========  ==========  ==========
figure                     r02         r03         r04
=========================  ==========  ==========  ==========
WNS before setup repair    -494 ps     -545 ps     -16.9 ps
WNS after placement        -494 ps     +3.2 ps     +29.3 ps
return path worst          -494 ps     +3.2 ps     +99.9 ps
SLVT share                 \-          9.5%        6.8%
register clones            1,630       815         610
=========================  ==========  ==========  ==========

The paths from ``sym_strobe``'s port register to the streams' phase and token
registers have +65 ps and +95 ps, so the cycle that R15 added for them is used.

One fault of this run's synthesis was found afterwards: the multiply registers are
named after the adder inputs that they feed (``add_left``, ``add_right``), not
``mul_*``, because the keep attribute that should hold their names selected
nothing. Commit aa30ecb fixes it; the stage balance cannot be measured on this
run's ``mul_`` stage by name.

.. image:: r04/placement.png

Not checked at this stage: clock trees, routing and sign-off, which follow in the
same run.
