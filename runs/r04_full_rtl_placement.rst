r04: the restructured RTL from synthesis to GDS, and the first full sign-off
===========================================================================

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

Clock trees and global routing
------------------------------

The same run went on through the clock-tree stage (524 s) and global routing
(519 s), both timing SS and FF together.

=========================  ===================================================
figure                     value
=========================  ===================================================
clk latency at SS          268 ps (delay lines) to 654 ps (compressor), so a
                           spread of 386 ps
ring_clk latency at SS     103 to 228 ps
hold buffers               15,705 at the tree, 385 more at global routing
cells after the tree       105,519
setup and hold after tree  +5.0 ps and -5.3 ps (estimated wires)
global routing             no overflow; M2 31%, M3 31%, M4 12%, M5 9%,
                           M6 11%, M7 1% of the tracks used
after global routing       setup +3.0 ps, hold +9.6 ps, TNS 0
=========================  ===================================================

The clock tree is the weakness of this run. The tree builder balances the
register tree and the subtrees behind the 156 clock gates separately, and puts
delay buffers on branches to match them, yet the flops' latencies spread over
386 ps. The scan chains, which are ordered by placement, then link flops whose
clocks differ by up to that much, and 6,896 endpoints (most of them SI pins) had
hold misses of up to -123 ps before repair. This is where most of the 15,705 hold
buffers go. ``-balance_levels`` made no difference in a trial on r03's database.
A tree balanced across the gates, and chains ordered by clock branch, are the next
work on the clock.

A trial of detailed routing on r03's database (not a committed stage, flow of
commit 0731270 run stage by stage) reached 24,733, 2,519 and 1,492 violations
after its first three passes, using up to 32.6 GB, and was stopped to free the
memory for this run.

Detailed routing, GDS and views
-------------------------------

Detailed routing took 6,055 s on 8 threads and up to 36.7 GB. Its passes left
28,674, 3,409, 2,372 and then fewer violations, and it ended with none; the
antenna check found no violation. Fill placed 123,239 filler cells, and the flow's
KLayout step streamed the GDS. ``make views`` wrote the SPEF, the Liberty models
at SS and FF (one session each), the abstract LEF, the netlist and the SDC files.
The scan shift simulation on the final netlist passed on all 16 chains (64 bits
each, no mismatch).

.. image:: r04/routed.png

Sign-off
--------

``signoff run signoff/uplink_dfe.toml`` on the final database and GDS, run from
the checkout of a42c1f9 with the sign-off configuration of 464f716 (which adds
the register ring's crossings), both modes, every corner, 21 minutes::

    SIGNOFF FAIL uplink_dfe (not signed off): 22 passed; failed: grid, ir, slack,
    clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

    figures: synth_cells=90457 die_area_um2=42539 core_area_um2=40768
    cell_area_um2=15962 wire_length_um=5.2223e+05 power_mw=49.009 period_ns=1
    setup_slack_ns=0.02102 hold_slack_ns=-0.008981 timed_endpoints=74834

Passed: placement, size, structure, design, bench, macros, crossings, coverage,
parasitics, corners, LVS, equivalence, gate-level simulation (18 runs, which
holds the constant latency on the netlist), power, DRC, exceptions, constrained,
SDC, mutants, RTL against netlist, routing and goals. ``lock`` is not applicable
only because this checkout lies outside the project folder. The misses, each in
``signoff/pending``:

=============  =============================================================
check          miss and cause
=============  =============================================================
grid, ir       282,450 supply pins of late cells on no net (the tree, routing
               and fill stages lacked ``global_connect``, fixed in 4aa34df), so
               the drop could not be computed
slack          hold only: -9.0 ps at SS (4 endpoints), -2.5 ps at TT (1),
               -5.5 ps at FF (19); setup +21.0 ps
clocks         83 of 447 port registers more than 50 ps from the mean arrival
               at SS, clock slew 77.8 ps at TT on two reset flops
electrical     1,977 pins over the 0.32 ns slew limit at SS, worst 0.378 ns
record         figures not recorded yet
=============  =============================================================

Our own scripts on the same database: fanout 24 loads at most, 610 register
clones (pass); SLVT 5.69% of 105,519 cells (pass); utilization 56.00% after the
scan swap, core aspect 1.195 (pass); stage balance acc_ +40.6 ps, rnd_ +285.3 ps,
gain_ +194.5 ps, a spread of 244.7 ps, and no ``mul_`` names (fail). The
four-state simulation runs on the RTL and passes from commit ea00203 on.

The next run takes the frozen RTL and the supply fix, and needs a clock tree
balanced across the clock gates (port skew, hold buffers), electrical repair
after routing, and a hold margin that survives extraction.
