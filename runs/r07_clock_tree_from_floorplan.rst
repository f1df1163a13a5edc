r07: a clean netlist, a clock tree from the floorplan and chains along it
=========================================================================

The frozen RTL (6b158c6) from an empty build folder, every stage on 8 threads,
through the flow of commit 4c8da69. Synthesis to detailed placement ran with the
flow of commit 9bd59f4, whose scripts for those stages are the same. The clock
tree stage ran twice and global routing three times in this build, as described
below; the database that the run leaves is the one that 4c8da69 rebuilds.

Global routing first ran with a hold margin of 20 ps against the tree stage's
10 ps. It found 12,695 endpoints below the margin, nearly every endpoint that the
tree stage had repaired to just over 10 ps, and after 8 minutes on one thread it
had not finished its first pass, so it was stopped and the margin set back to
10 ps (commit 8a56fe3). The margin that r06 lost between global routing and
extraction (up to 16 ps) is therefore still not covered.

=====================  ==========  ==================================================
stage                  time        result
=====================  ==========  ==================================================
synthesis              372 s       88,701 cells (93,630 in r06), 0 with an unused
                                   output (3,650 in r06)
floorplan to scan      221 s       utilization 55.19% with scan flops
global placement       421 s
register cloning       23 s
scan stitching         18 s        16 chains by placement
repair                 73 s
detailed placement     138 s
clock trees            739 s       5,387 hold buffers (12,352 in r06); setup +3.3
                                   ps, hold +3.7 ps, estimated wires
global routing         1,677 s     no overflow (M2 29.7%, M3 31.3%, M4 10.8%);
                                   2,401 buffers on 1,059 nets for slew, 630 hold
                                   buffers (812 in r06); setup +4.2 ps, hold +9.0 ps
detailed routing       11,845 s    7 passes to 0 violations, 0 antenna violations,
                                   511 mm of wire, 979,975 vias, 36.4 GB peak
=====================  ==========  ==================================================

Synthesis
---------

Two synthesis faults of r06 are fixed by settings, with no RTL change.

The stage registers (``mul_``, ``acc_``, ``rnd_``, ``gain_`` and the rest) keep the
names that the stage-balance check looks for through a keep attribute on their Q
wires. Kept through mapping, each such wire held an inverter from the flop's QN
that nothing read, and the RTL's keep on the carry-select adders' block sums held
on to bits that nothing reads. The keep now goes once ``rename -wire`` has named
the register cells, and every wire's keep goes after ABC. Our new check
(``scripts/check_unloaded.tcl``) counts cells with an output that drives nothing:

====================================  ==========  ==========
netlist                               r06         r07
====================================  ==========  ==========
cells after synthesis                 93,630      88,701
cells with an unused output           3,650       0
register cells                        17,490      17,489
====================================  ==========  ==========

r06's 3,650 were 2,494 INVx1, 450 XNOR2, 274 XOR2, 181 AO21, 158 BUFx2 and a few
others. The stage registers are the same in both (``mul_`` 1,140, ``acc_`` 486,
``rnd_`` 102, ``gain_`` 726). The README's earlier figure of 3,707 could not be reproduced by this
count. The check fails on a database with one inverter added
(``tests/cases/dangling_inverter.tcl``) and runs in CI on the synthesized netlist.

The RTL check could not match 19 registers of the ring node in r06. The ring
node's address decode (``agc_field`` from ``offset[3:0]``) is read as a ROM, and
Yosys's ``memory_dff`` merged the address register into the ROM's read port;
``memory_map`` then built a new register behind the decode::

    Checking read port address `...u_ring_node.$auto$proc_rom.cc:155:do_switch$12713'[0]
    in module `\uplink_dfe': merged address FF to cell.

The 19 registers that read the decode (``core_write_data``, ``status``,
``answer[1]``) then read that register, and their next states no longer matched
the RTL's. ``-nordff`` keeps registers out of memory read ports. With it,
``signoff run --only rtl`` on the synthesized netlist proves 17,829 of 17,829
registers and 834 of 834 macro inputs equal to the RTL. The 16 ``law_pair``
registers that r06's check found only in the RTL are carry bits that are always
zero and their sum bits, which feed only product bits that nothing reads, so
synthesis removes them rightly.

The smaller netlist lowers the starting utilization on the frozen outline to
55.19%, under the 56% +-0.5 of our own check, which is listed in
``signoff/pending``. The outline stays frozen.

Clock tree
----------

In r06 TritonCTS built the whole ``clk`` tree. It put its root at the middle of
the core, balanced the clock-gate subtrees against the free-running registers with
strings of up to eleven delay buffers, and drove the strip along the east edge
from a buffer in the west part, since it cannot place buffers over the SRAMs::

    u_framer_out.skid_hold_q[3] ... clkbuf_leaf_160_clk_regs (219.5, 40.2) fo=21
        driven by clkbuf_4_10__f_clk_regs at (112.8, 68.3)

The top of the tree is now built by ``flow/scripts/cts.tcl`` itself: a root buffer
at the pin, a buffer at the centre of the core, two hubs, one driver per region of
the floorplan (the west part, each gap east of an SRAM column, the strip, the rows
above the columns, halved down to 80 um) and one per group of port registers of
each interface, and the three stream gates on the centre buffer. TritonCTS builds
the subtrees below and skips the trunk nets. The timer then measures the mean
arrival below each root and adds delay buffers in front of the early ones.

Trials on the placement of r06 and r07, each measured on the tree before hold
repair with estimated wires (``make clock-tree-report``, one corner per session):

=====  ===========================================  ===============  ======  ==========  ============  =======  ============
trial  tree                                         clk registers    sd      port regs   slew TT       delay    SRAM lead
                                                    at SS, ps        ps      worst, ps   worst, ps     buffers  at FF, ps
=====  ===========================================  ===============  ======  ==========  ============  =======  ============
r06    TritonCTS from the pin                       503 to 650       34.9    82 (a)      70.4 (a)      138      about 20
E2     region drivers as sinks of TritonCTS's tree  496 to 735       \-      137         \-            \-       \-
E6     own trunk, TritonCTS on the root nets only   see (b)          \-      \-          \-            \-       \-
E9     own trunk and port regions, trunk skipped    706 to 806       16.1    29          \-            301      \-
r07 1  E9 on r07's placement                        720 to 825       15.6    43          94.8 (10)     306      -16
E11    plus port regions halved, TritonCTS's trunk  687 to 843       30.8    42          61.2 (2)      500      21
       delays taken out, SRAM gates within 40 um
E12    E11 with leaf clusters of 16 within 25 um    696 to 834       26.9    39          81.3 (3)      489      18
E13    r07 1 plus port regions halved, clock        700 to 830       22.4    38          53.2 (0)      352      4
       buffers upsized to 55 ps, SRAM gates within
       40 um and 80 ps ahead
=====  ===========================================  ===============  ======  ==========  ============  =======  ============

The figures marked (a) are r06's sign-off's, with extracted wires. E2, E6 and E9 ran on r06's
placement, the others on r07's. In brackets, the clock pins over 60 ps. E2 was
read with an earlier probe that mixed in the ``ring_clk`` registers, so it has no
standard deviation. In E6 (b) the nested clock gates' nets were left unbuilt,
and one synthesized gate drove 1,153 flops directly, so its arrivals mean nothing.

E13 became r07's tree. The first tree of r07 (the settings of E9) was built in
this run and replaced after its report showed ten clock pins over 60 ps at TT,
the worst at the DDC port region of 97 sinks along the whole west edge, and
queue 1's SRAMs 16 ps behind their registers at FF, because the rehang had put
their gate on a trunk net. Taking TritonCTS's delay strings off the trunk (E11)
did not lower the insertion delay: the deepest subtrees, those of the stream
gates, arrive at about 600 ps by themselves, since the synthesized clock gates
inside them drive up to 1,152 flops each, and every other root is delayed to
them.

The tree meets the port-skew and slew limits with margin on estimated wires, and
its spread of 130 ps at SS is near the 100 ps aimed at, but it arrives later than
r06's and has more levels (16 to 26 cells from the pin) and more delay buffers.

Detailed routing
----------------

Detailed routing took 11,845 s (3 h 17 min) on 8 threads, against 10,876 s in
r06, with a peak of 36.4 GB. Its passes left 27,508, 3,142, 1,978, 48, 5, 5 and
0 violations, and the antenna check found none. Pin access took 9.5 minutes and
read 901,134 guides (946,238 in r06). The first pass took 43 minutes and left
27,508 violations, against 46 minutes and 27,842 in r06::

    [INFO DRT-0199]   Number of violations = 27508.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1263      0    236      0     89      0     14      0      0      0      2
    Metal Spacing      224    553      0   1578      0    212      0    187      0      5      0      5
    Recheck             21   5792      0   3650      0    787      0    119      0      7      0      0
    Short                0   2338     72    571     37    137     47    155      2     13      0      5
    eolKeepOut           0   7410      0    880      0    534      0     60      0      0      0      6
    [INFO DRT-0267] cpu time = 05:35:04, elapsed time = 00:43:24, memory = 31511.75 (MB), peak = 32596.62 (MB)

The kinds and layers of the violations are those of r06 within a few percent,
although r07 has about 7,100 fewer hold buffers and 4,900 fewer cells after
synthesis, so neither the hold-buffer clusters nor the unused cells were what
made r06's passes long. Nine tenths of the violations are on M2 and M3
(end-of-line keep-outs, shorts and rechecks), where the pins of the standard
cells are reached. Memory grows through the first pass from 3.9 GB to 31.5 GB,
as in r06. The second pass took 61 minutes and left 3,142 violations (r06: 60
minutes, 3,221).

The router wrote no report after the first pass, although the stage asks for one
after every pass (``-drc_report_iter_step 1``); it wrote one after the second. We
binned its 3,142 violations by 20 um squares and set them against the cell area
in each square on the global-route database:

=================  ===========  ==================  ==========
square (x, y) um   violations   cell area / square  fanout and
                                                    clone cells
=================  ===========  ==================  ==========
60, 80             139          0.686               40
60, 60             133          0.523               51
80, 100            114          0.662               34
60, 100            91           0.725               45
80, 140            91           0.667               37
60, 140            86           0.696               43
=================  ===========  ==================  ==========

Over the 85 squares with cells the violations follow the local cell density
(correlation 0.62), and the worst squares lie in the middle of the west part,
between x = 60 and 100 um, where the multipliers and the coefficient copies sit.
Nearly a quarter of the net names in the violations are fanout trees
(``fanout_tree_net_*``, 1,051 of 4,568 net names other than the supplies), and
the supply rails take 638 more. The densest squares reach 0.73 of their area in
cells against the placement density of 0.68 and the 56% of the core. The next
run should spread the west part's middle (a lower placement density there, or
padding on the multiplier cells) and be judged at global routing and the first
pass.

Final database
--------------

The fill stage placed the filler cells and wrote the final database, and GDS
was streamed from it. Its first netlist did not read in Icarus::

    6_final.v:458569: error: 'clk_delay_0_12' has already been declared in this scope.

The clock stage names each buffer it adds and the buffer's output net alike.
The database accepts that and a Verilog netlist does not, so the fill stage now
renames such nets (142 in r07) and was run again, for 3 minutes. The shift
simulation then passed on all 16 chains of the final netlist, read in the order
of the restitched chain list.

.. image:: r07/routed.png

.. image:: r07/placement.png

Sign-off
--------

``signoff run signoff/uplink_dfe.toml --record`` ran on the final database beside
``make views``, then our own scripts, as ``make signoff RECORD=1`` orders them.
These checks pass: lock, size, design, placement, structure, grid, bench, macros,
coverage, crossings, parasitics, corners, LVS, equivalence (6 of 6, with the SRAM
column gates on free-running nets only), power, gate-level simulation (18 of
18), IR drop, constraints, SDC and the RTL check (6 of 6, with the ring node's
registers matched). These miss::

    FAIL  electrical   slew/func/SS: 5 pins over; worst g_queue[0].u_reorder_queue.entry_q[453]$_DFFE_PP_/D 0.3262 ns (at most 0.32)
    OPEN  slack        hold/func/SS: -0.006943 ns, scan_in[11] to u_bfp_compress.second_bins_q[321]$_DFFE_PP_/SI; 2 of 37083 endpoints miss
                       hold/func/TT: -0.004165 ns, scan_in[10] to g_queue[1].u_reorder_queue.inbox_low_nibble_q[43]$_DFFE_PP_/SI; 3 miss
                       hold/func/FF: -0.013953 ns, scan_in[9] to g_queue[0].u_reorder_queue.entry_q[252]$_DFFE_PP_/SI; 46 miss
    FAIL  clocks       port_skew/func/SS/clk: 0.055088 ns (at most 0.05), g_queue[2].u_reorder_queue.slot_valid_q[146]$_SDFFE_PP1P_/CLK
                       at 0.6751, mean 0.6201; 58 of 452 port registers over

Clock slew, which failed at TT in r06, passes at every corner. Port skew passes
at TT and FF and misses at SS by 5.1 ps: the tree gives the port registers on the
``clk`` net regions of their own, but port registers behind a synthesized clock
gate (such as the queues' slot-valid registers) stay in their gate's subtree. The
worst hold misses come from ``scan_in`` ports into the first flops of the
restitched chains. DRC (3 of 3), routing, mutants and the outline goals pass as
well, and the run ends::

    SIGNOFF FAIL uplink_dfe (not signed off): 25 passed; failed: clocks, electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +36.8 ps in ``func``. The run wrote ``runs/signoff.csv``.

Our own scripts on the final database and its netlist:

=========================  ==========================================  ======
script                     result                                      status
=========================  ==========================================  ======
stage balance              81.2 ps, from ``gain_`` to ``acc_``         pass
fanout                     24 loads at most                            pass
SLVT share                 6.50% of 96,471 cells                       pass
utilization                55.19% (target 56% +-0.5)                   fail
unused outputs             1 of 96,077 cells (a BUFx8); 0 synthesized  fail
four-state start           all seven outputs known in 11,977 cycles    pass
scan shift                 16 chains of the final netlist              pass
views and their bad cases  every check, and each bad input fails       pass
=========================  ==========================================  ======

Which stage left the unused BUFx8 is not traced; it is listed in
``signoff/pending``.
