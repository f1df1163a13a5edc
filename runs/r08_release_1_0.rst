r08: release 1.0, make signoff from a clean checkout
=====================================================

The frozen RTL (6b158c6) through the flow of commit 04f68d7, built by ``make
signoff RECORD=1`` in a fresh clone of that commit with an empty build folder,
every stage on 8 threads. Nothing in the run was changed or restarted by hand.
It is the release run of 1.0. The run took 18,605 s (5 h 10 min) with a peak of
36.2 GB, and ended::

    sign-off failed: own-checks

because our utilization check fails (55.19% on the frozen outline); the sign-off
command itself ended OPEN, as below, and every other part passed.

The flow differs from r07's in seven places, each justified by a figure of r07 and
judged on r07's databases before the run:

- The synthesized clock gate that clocks the framer's 145 output registers alone
  is a subtree root, balanced with the region drivers. In r07 it sat in a region,
  and its registers came about 40 ps ahead of the other port registers at SS.
- The cuts between scan chains move by up to 48 flops (4% of a chain) to where
  the chain ends lie within 20 ps of the port registers' mean clock arrival. In
  r07 two chain ends in queue 2 were 62 ps late, and chain ends count as port
  registers of ``scan_in`` and ``scan_out``.
- Hold repair keeps 15 ps instead of 10 at the tree and at global routing, and
  repairs the ``scan_in`` paths against an input 30 ps early. r07 lost up to 15
  ps of hold at FF on register paths and 24 ps on ``scan_in`` paths between the
  estimate and extraction.
- Slew is repaired once more after hold repair at global routing; in r07 hold
  buffers loaded a weak gate from queue 0's SRAM read data to 326 ps of slew.
- Global routing keeps back 60% of M2, 50% of M3, 30% of M4 and 20% of M5 to M7,
  against the platform's 25% on every layer.
- The placement density is 0.62 instead of 0.68.
- Clock nets are named apart from their buffers, and delay buffers that
  TritonCTS left in front of a moved SRAM gate are removed (r07's unused BUFx8).

Trials before the run
---------------------

Each trial ran one stage of our flow on a database of r07 (or of this run), with
the scripts of the run's commit.

======  ============================  ==========================================================
trial   input                         result
======  ============================  ==========================================================
X2      r07's tree, global route      no overflow; M2 demand 249,594 to 167,005, M3 370,143 to
        only, new layer adjustments   303,348, M4 98,262 to 166,642, M7 7,316 to 19,889; first
                                      detailed pass 21,915 violations in 49 minutes (r07:
                                      27,508 in 43), on 8 threads beside other runs
P1      r07's scan database,          densest 20 um square 62% of its area against 66%, 4 squares
        placement at 0.62             over 60% against 28; setup +1.6 ps at SS (r07's placement
                                      +21.5 ps), frm_ready to skid_hold_q
C0      r07's placement, new tree     subtree roots 677 to 702 ps after balance; clk registers
                                      667 to 786 ps at SS (sd 18.7); port registers within 23.3
                                      ps of their mean (ddc -17.1, fft +23.3, frm +12.8, sym
                                      +13.3, rst +13.9); chain ends within 18 ps but one at 49;
                                      7,194 hold buffers
C1      P1's placement, new tree      9,065 hold buffers, setup +2.5 ps, hold +1.6 ps
G1      C1, global routing            no overflow; 2,450 slew buffers, 568 hold buffers; setup
                                      +3.3 ps, hold +12.9 ps
======  ============================  ==========================================================

The figures of C0 come from ``make clock-tree-report`` at SS with estimated
wires. X2's first pass shows that the layer adjustments take a fifth of the
first violations away but not the pass's time.

Stages
------

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              493 s       88,701 cells, as in r07
floorplan to scan      268 s       utilization 55.19% with scan flops
global placement       455 s       density 0.62
register cloning       27 s
scan stitching         21 s        16 chains by placement
repair                 104 s
detailed placement     159 s
clock trees            828 s       9,064 hold buffers (r07 5,387); setup +2.5 ps,
                                   hold +1.6 ps, estimated wires
global routing         2,017 s     no overflow (M2 43.8%, M3 40.6%, M4 20.9%, M7
                                   2.5% of the adjusted capacity); 2,462 buffers on
                                   1,066 nets for slew, 656 hold buffers (r07 630),
                                   5 slew repairs after hold; setup +1.2 ps, hold
                                   +14.1 ps
detailed routing       11,416 s    5 passes to 0 violations, 0 antenna violations,
                                   528 mm of wire, 962,418 vias, 36.2 GB peak
fill                   217 s       132,015 filler cells, 0 nets renamed
GDS                    53 s
=====================  ==========  ==================================================

Synthesis ran beside a CI run and took two minutes longer than in r07.

Hold buffers
------------

The tree stage put in 9,064 hold buffers against r07's 5,387. We traced each
buffer forward to the first pin that is not another hold buffer:

===========================  =======  =======  ===================
hold buffers before          r07      r08      r08's placement,
                                               SRAM gates by timer
===========================  =======  =======  ===================
data inputs of flops, gates  4,934    7,382    6,664
scan inputs (SI)             133      866      919
SRAM inputs                  320      816      10
all                          5,387    9,064    7,593
===========================  =======  =======  ===================

The 15 ps margin and the spread placement account for the data and scan inputs.
The SRAM inputs took 816 because the move of the SRAM column gates missed its aim:
its estimate of the arrival on the new net left out the slower edge at the gate
and the load that the gate adds, and queue 2's SRAMs came 15 ps behind their
registers at SS instead of 80 ps ahead::

    g_queue\[2\].u_reorder_queue.u_sram_gate.u_icg: registers from 724.0 ps, SRAM clock 572.4 ps,
        gate to clkbuf_leaf_1_clk_region_2_0_net for 513.2 ps
    g_queue\[2\].u_reorder_queue.u_sram_word0.u_ram clock at 739.2 ps

A fix was tried on this run's placement after the run had passed the tree stage
(last column): the five nearest nets are tried with the timer beside the gate's
own net, and a short lead counts three times as much as a long one. The leads
came out at 80, 115 and 163 ps at SS, and the SRAM inputs needed 10 buffers. The
fix is not in the release's flow.

Detailed routing
----------------

=======  =============  ==============  =============  ==============
pass     r07 time       r07 violations  r08 time       r08 violations
=======  =============  ==============  =============  ==============
0        43 min         27,508          55 min         21,417
1        61 min         3,142           73 min         1,950
2        41 min         1,978           34 min         1,077
3        23 min         48              15 min         8
4 to 6   about 14 min   5, 5, 0         under 1 min    0
stage    11,845 s       36.4 GB         11,416 s       36.2 GB
=======  =============  ==============  =============  ==============

The layer adjustments and the lower density took a fifth of the first violations
and two fifths of the later ones away, and the route needed two passes fewer. But
the first two passes took longer, since they route more wire on more layers
(global route 703 mm against 675 mm, 962,418 vias against 979,975 in r07's final
route), and the stage took only 4% less time. Detailed routing still takes over
three hours and needs 36 GB, against the two hours aimed at.

.. image:: r08/routed.png

.. image:: r08/placement.png

Sign-off
--------

``make signoff RECORD=1`` ran ``signoff run signoff/uplink_dfe.toml --record``
beside ``make views``, then our own scripts. The sign-off took 1,917 s. These
checks pass: size, placement, design, structure, grid, bench, coverage, macros,
crossings, parasitics, corners, LVS (7 of 7), power, equivalence (6 of 6),
gate-level simulation (18 of 18), IR drop, exceptions, constraints, SDC, the RTL
check (6 of 6), DRC (3 of 3), mutants, routing and the outline goals. Three
checks stay open, each on its row of ``signoff/pending`` from r07::

    OPEN  electrical   slew/func/SS: 6 pins over; worst g_queue[0].u_reorder_queue.entry_q[438]$_DFFE_PP_/D 0.3646 ns (at most 0.32)
    OPEN  slack        hold/func/FF: -0.005687 ns, g_stream[0].u_hb_filter.g_component[1].odd_shifted[11]$_DFFE_PP_/QN
                       to g_stream[0].u_agc.u_agc_gain.apply_booth_q[20]$_SDFFCE_PP0P_/SI; 36 of 37083 endpoints miss, by 0.07501 ns in all
    OPEN  clocks       port_skew/func/SS/clk: 0.064605 ns (at most 0.05), g_stream[1].u_hb_filter.odd_line[352]$_DFFE_PP_/CLK
                       at 0.5731, mean 0.6377; 5 of 454 port registers over
    SIGNOFF OPEN uplink_dfe (not signed off): 24 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared, because the clone stood outside the project's folder
(``there is no ../shared/lock``); ``signoff run --only lock`` passes in the
project's checkout on the same committed limits.

==========================  =====================  =====================
figure                      r07                    r08
==========================  =====================  =====================
setup at SS                 +36.8 ps               +41.2 ps
hold at SS                  -6.9 ps (2)            +19.5 ps
hold at TT                  -4.2 ps (3)            +4.2 ps
hold at FF                  -14.0 ps (46)          -5.7 ps (36)
port skew at SS, TT, FF     55.1, 44.5, 39.2 ps    64.6, 49.4, 40.7 ps
port registers over 50 ps   58 of 452              5 of 454
slew at SS over 320 ps      5 pins, 326.2 ps       6 pins, 364.6 ps
cell area                   15,408 um2             15,705 um2
wire                        511 mm                 528 mm
power at TT                 50.2 mW                50.4 mW
IR drop VDD, VSS            passes                 0.67%, 0.64%
==========================  =====================  =====================

Every ``scan_in`` path now meets hold, and SS and TT pass. The FF misses are
small and spread: 27 in queue 2's inbox to slot and group registers, 5 behind
``frm_ready`` and 4 in the filters, so extraction still takes up to about 20 ps
of hold at FF from paths that the flow left at 15 ps.

Port skew improved from 58 to 5 registers over the limit, and the framer's 145
output registers now sit within 36 ps of the mean. The five left are chain ends:
two pairs of cuts in the delay lines of streams 1 and 2, 59 to 65 ps early, and
one in queue 1's entry registers, 55 ps late. The restitch moved those cuts to
within 31 ps of the mean by the tree's estimated arrivals before hold repair; the
routed, extracted tree put them 30 to 35 ps further out.

The slew misses are the outputs of two AO21x1 gates (``_143865_``, ``_144731_``)
at x = 139 and 167 um, y = 71 and 74 um, near the SRAM read pins, which carry read
data to entry registers 84 um away at y = 131 um. The second slew repair after
hold repair, added for r07's case, did not change them: global routing's estimate
of those two nets stayed under the repair's target.

Our own scripts on the final database and its netlist, in the same run:

=========================  ==========================================  ======
script                     result                                      status
=========================  ==========================================  ======
stage balance              65.3 ps, from ``gain_`` to ``acc_``         pass
fanout                     24 loads at most                            pass
SLVT share                 6.29% of 100,399 cells                      pass
utilization                55.19% (target 56% +-0.5)                   fail
unused outputs             0 of 100,008 cells                          pass
four-state start           all seven outputs known in 11,977 cycles    pass
scan shift                 16 chains of the final netlist, 64 bits   pass
                           each, and the five-cycle ``scan_en`` rule
views and their bad cases  every check, and each bad input fails       pass
=========================  ==========================================  ======

The unused BUFx8 of r07 is gone: the clock stage removed eleven delay buffers that
TritonCTS had put in front of queue 2's SRAM gate before the gate moved.
Utilization stays listed in ``signoff/pending``; the outline is frozen.

Not run in r08: the ECO stage, a chip-level trial of the views, and
``signoff run --release``, since three checks are open.
