Guanabana-DFE integration notes
===============================

``uplink_dfe`` is one flat hard block with six SRAM macros inside, placed once on
the chip. Its die is 224.478 by 187.920 um, a core of 220.158 by 183.600 um with a
margin of 2.16 um on every side, and the LEF gives it as
``SIZE 224.478 BY 187.92``. This outline, the pins and the supply straps are
release 2.0's, and release 2.0 changed them from release 1.3's die of 225.774 by
189.540 um, so a chip floorplan of release 1.3 must take the newer LEF abstract. DDC samples enter on the west edge and filtered samples leave north
to the FFT. The FFT's bins come back on the north edge, and compressed PRBs leave
east to the framer. The clocks, the resets, the register ring and the scan ports
are on the south edge. The ports, registers and behaviour are specified in the
interface specification, and the floorplan, clocking and budgets are derived in
the specification.

Every figure here is from run r22, the release run of 2.2 (commit 5116cf1, RTL
of 5a84e4e), with the views that its ``make views`` wrote, read by
``make views-report`` (one corner per session) unless a figure names sign-off.
``make signoff`` ended ``SIGNOFF PASS`` with 28 checks, and every one of our own
scripts passes, including the utilization check at 56.25%. ``signoff run
--release`` on the same database ended ``SIGNOFF PASS`` with 29 checks, so the
block is signed off. Releases 2.1 (commit af9702b) and 2.0 (commit 8efcbba) can
still be built from their commits, and their notes are in the git history. Release
2.2 mends two faults of the FFT sample port (a sample from before a one-cycle core
reset, and the gain law after a strobe on an odd beat 7 cycles after an even
beat), so earlier releases must not be used. The README lists what is
still open. The Liberty models of releases 1.0 and 1.1 counted the SDC's input
driver into every arc, which made hold at the block's inputs look up to 16 ps
better than it is, so they must not be used.

Views
-----

``make views`` writes the views into ``build/flow/results/views/`` and checks them
(log ``build/flow/logs/6_views_check.log``), and ``make views-report
VIEWS_REPORT_CORNER=slow`` (or ``fast``) prints the clock, port and scan figures of
the tables below from them. For a final database made elsewhere,
``make -o build/flow/results/6_final.gds views`` keeps make from rebuilding the
stages before it.

=========================  ===================================================  ==========================================
file                       content                                              checked
=========================  ===================================================  ==========================================
``uplink_dfe.gds``         layout streamed from the final database, with its    one top cell ``uplink_dfe``, outline equal
                           filler and decap cells                               to the die, filler count equal to the
                                                                                database's
``uplink_dfe.lef``         abstract with the signal pins, ``VDD`` and ``VSS``   every signal pin on its edge and layer,
                           on M7 and a cover on M1 to M7                        supply pins equal to the M7 straps, cover
                                                                                clear of the pins, nothing on M8 or M9
``uplink_dfe_ss.lib``      timing model at SS (0.63 V, 100 C)                   every port with its arcs, leakage, supply
                                                                                pins
``uplink_dfe_ff.lib``      timing model at FF (0.77 V, 0 C)                     as at SS
``uplink_dfe.v``           final netlist without supply pins, as sign-off       port list
                           reads it
``uplink_dfe_pg.v``        final netlist with the supply connections, for the   port list with ``VDD`` and ``VSS``
                           chip's LVS
``uplink_dfe.spef``        parasitics of the final database (OpenRCX, one RC    read back by the Liberty and arrival
                           set for every corner in ASAP7)                       sessions
``uplink_dfe_func.sdc``    stand-alone constraints, functional mode             sources no file, read by a bare OpenSTA
                                                                                session on the netlist and the SS cells
                                                                                without a message
``uplink_dfe_shift.sdc``   stand-alone constraints, scan shift mode             as for ``func``
``uplink_dfe.chains``      scan chains with their clock, length, first and      \-
                           last flop
=========================  ===================================================  ==========================================

The kit has no layout for ``fakeram_256x128``, so its six instances refer to an
empty cell of that name in the GDS, as in the block's own DRC and LVS. The netlist
without supply pins also holds the filler, decap and tap cells. The kit has no
Liberty for them, and OpenSTA links them as black boxes, with one warning for each
cell type.

The Liberty models come from OpenSTA's ``write_timing_model`` on the final
database with its SPEF, one corner per session, because with both corners loaded
the FF model takes the SS clock-to-output times. Each has setup and hold at every
input, clock to output at every output as a table over load (1.44 to 92.16 fF), the
capacitance of every pin, the clock pins' earliest and latest path to a sink, the
block's leakage, the die as its area, and ``VDD`` and ``VSS`` as supply pins on a
voltage map. The models assume ideal edges at the pins, with no driver and no
load outside them, and they contain no derate, no uncertainty and no minimum
clock to output. The
SRAMs inside have only a typical view, which sign-off derates by 10% at SS and FF.
The models carry the typical view at both corners, but no port arc passes through
an SRAM.

Pins
----

The pins sit on the die edge, 0.192 um deep, on M4 on the west and east edges and
on M5 on the north and south edges. Each group is spread evenly in bit order.
Positions are in um along the edge from the die's south-west corner, as the LEF
gives them.

======  =====  ======================================  ====  ==================  ==========
edge    layer  ports                                   pins  position (um)       pitch (um)
======  =====  ======================================  ====  ==================  ==========
west    M4     ``ddc_data[31:0]`` (stream 0)           32    17.96 to 47.58      0.96
west    M4     ``ddc_data[63:32]`` (stream 1)          32    79.16 to 108.78     0.96
west    M4     ``ddc_valid``                           1     94.00               \-
west    M4     ``ddc_data[95:64]`` (stream 2)          32    140.36 to 169.98    0.96
north   M5     ``fft_out_*``                           98    7.64 to 103.40      0.99
north   M5     ``fft_bin_*``                           53    109.31 to 148.52    0.75
east    M4     ``frm_*``                               147   4.76 to 183.18      1.22
south   M5     ``scan_in``, ``scan_out``, ``scan_en``  33    82.67 to 109.16     0.83
south   M5     ``rst_n``                               1     110.03              \-
south   M5     ``sym_strobe``                          1     110.84              \-
south   M5     ``clk``                                 1     112.24              \-
south   M5     ``ring_clk``                            1     113.58              \-
south   M5     ``ring_rst_n``, ``ring_in_*``,          19    114.30 to 126.92    0.70
               ``ring_out_*``
======  =====  ======================================  ====  ==================  ==========

The chip reaches each pin on its own layer from outside the edge. The cover leaves
a notch of one spacing beside and behind every signal pin and along every supply
strap, and covers the rest of M1 to M7 over the whole die. The via layers are not covered, and M8 and M9 carry nothing
of the block. The block is placed in R0, the orientation in which each group faces
its neighbour.

Clock domains and crossings
---------------------------

``clk`` enters at the centre of the south edge, 0.003 um from the centre of the core,
and ``ring_clk`` 1.34 um east of it. Inside, ``clk`` feeds one tree with a clock
gate for each stream and each SRAM column, and ``ring_clk`` feeds its own small tree
around the ring node. To the chip each clock pin is one load, with the capacitance
below, behind which the block's tree follows.

The port budgets count from the mean arrival of the clock at the block's
registers, so the chip registers at the other end of each port must be clocked at
that time. The chip's tree must therefore treat the block's clock pin as a sink
whose insertion delay is that mean arrival, the ideal-edge figure below at the
chip's corner plus whatever its own driver's slew adds, and balance it against
the neighbours' sinks. It must not balance against the
earliest or latest sink inside. The earliest are the SRAM clock pins, which are
clocked ahead of their registers on purpose (see Clocking in the specification).

=============================================  ==========  ==========  ============  ============
figure (ps, capacitance in fF)                 ``clk``     ``clk``     ``ring_clk``  ``ring_clk``
                                               SS          FF          SS            FF
=============================================  ==========  ==========  ============  ============
pin capacitance                                2.42        2.88        9.03          9.33
mean arrival, ``func``, SDC conditions         302.4       189.3       129.1         73.5
mean arrival, ``shift``, SDC conditions        302.8       189.3       131.0         75.3
mean arrival, ideal edge, no derate            272.1       175.4       88.0          56.1
earliest and latest sink, ideal edge, rising   204 to 312  132 to 199  83 to 99      52 to 63
=============================================  ==========  ==========  ============  ============

The capacitances and the earliest and latest sink come from the Liberty models.
The mean arrivals in SDC conditions are the ones that sign-off reports (302.4 ps
at SS in ``func`` in r22) and that the SDC headers list. They take the SDC's
``BUFx4_ASAP7_75t_L`` driver and 10 fF load at the clock pin and lie midway
between the early and the late derated arrival of each register. The ideal-edge
means were measured in the sessions that wrote the models, with no driver and no
load at the pins and no derate, so they are the ones to use with the models. The
chip's own driver and wire to the pin come on top of them.

``ring_clk`` is asynchronous to ``clk``. Only the register ring's request and
acknowledge handshake crosses between them, through two-flop synchronizers, with
address and data held stable by the handshake. The SDCs bound each direction to
one core period without the clock latencies and check no hold across. ``clk`` must
run at least four times as fast as ``ring_clk``, or the ring's timing in the
interface specification does not hold. At 1 GHz and 100 MHz the ratio is ten.

Port timing
-----------

The stand-alone SDCs give every port delay as a number counted from the clock edge
at the pin. The flow counts each budget from the clock's arrival at the register
nearest the mean, and once the derates apply OpenSTA takes the late arrival of that
register for the ``-max`` delays and the early one for the ``-min`` delays. Each
number adds that arrival to an input's budget or subtracts it from an output's,
the late one at SS (325.5 ps for ``clk`` in ``func``) and the early one at FF
(175.2 ps), and its comment gives the arithmetic. The SDCs therefore reproduce the
flow's port timing for setup at SS and for hold at FF. In r06 they gave the same
worst slack as the flow's ``func.sdc`` and ``shift.sdc`` for every interface
within 1.6 ps; that comparison was not repeated on later views. Sign-off also
checks hold at SS, and no single
number can serve both corners. At SS the ``-min`` numbers are about 104 ps early,
so the inputs fail hold by that much and the outputs pass too easily. Setup at FF
is off the same way, by the difference of the late arrivals. To time those
corners, take the arrivals for that corner from the SDC's header.

The tables compare the Liberty models with each interface's budget. "Left inside"
is the specification's figure, the period less the outside delay and the setup
uncertainty. "Used" is the worst port of the interface counted from the mean
arrival with ideal edges: the setup time plus the mean arrival for an input, and
the clock to output at 10 fF less the mean arrival for an output. The hold margin
of an input is the mean arrival less its hold time and the 8 ps of hold
uncertainty. The last column is the worst slack of the interface with the derates
and the port drivers, setup at SS and hold at FF, timed with OpenSTA and the
flow's ``func.sdc`` on the netlist and SPEF views. The scan budgets are 550 ps in
``func`` and 2 ns in ``shift``, and the scan rows give the ``func`` case.

Inputs, in ps:

==================  ===========================  =======  ======  ====  ====  ========  ========  ===========
interface           ports                        outside  left    used  used  hold      hold      SDC slack
                                                 delay    inside  SS    FF    margin    margin    SS, FF
                                                                              SS        FF
==================  ===========================  =======  ======  ====  ====  ========  ========  ===========
DDC                 ``ddc_valid``, ``ddc_data``  400      570     288   136   103       47        205, 32
bin return          ``fft_bin_*`` inputs         450      520     249   114   78        32        195, 17
framer              ``frm_ready``                500      470     311   160   101       46        81, 31
symbol strobe       ``sym_strobe``               550      420     177   83    112       50        171, 35
core reset          ``rst_n``                    550      420     296   132   168       84        47, 69
register ring       ``ring_rst_n``,              4000     5700    493   255   30        16        5141, 18
                    ``ring_in_*``
scan, ``clk``       ``scan_in[14:0]``            550      420     337   155   95        50        4, 37
scan, ``ring_clk``  ``scan_in[15]``              550      9150    232   106   159       69        8866, 70
==================  ===========================  =======  ======  ====  ====  ========  ========  ===========

Outputs, in ps:

==================  =======================  =======  ======  ====  ====  ===========
interface           ports                    outside  left    used  used  SDC slack
                                             delay    inside  SS    FF    SS, FF
==================  =======================  =======  ======  ====  ====  ===========
FFT samples         ``fft_out_*``            450      520     202   98    315, 46
bin return          ``fft_bin_ready``        450      520     213   104   303, 83
framer              ``frm_*`` outputs        500      470     175   85    293, 45
register ring       ``ring_out_*``           4000     5700    251   123   5437, 80
scan, ``clk``       ``scan_out[14:0]``       550      420     220   129   131, 62
scan, ``ring_clk``  ``scan_out[15]``         550      9150    137   70    8983, 65
==================  =======================  =======  ======  ====  ====  ===========

In the models the scan inputs on ``clk`` and the framer's ``frm_ready`` use the
largest shares of their inside time, 337 of 420 ps and 311 of 470 ps at SS. In the
SDC timing the scan input ``scan_in[0]`` has the least setup slack, 4 ps at SS in
``func``, on its path to the first flop of chain 0 in stream 0's filter, and the
bin return has the least hold slack at FF, 17 ps. Sign-off's worst hold at FF is
+10.2 ps in r22, from the DDC input register ``ddc_q[75]`` to stream 2's
``even_line[11]``. Hold between registers at FF was also measured in bare
OpenSTA on r22's views (``runs/r15/clock_driver_hold.tcl``), with the clock port
driven by the SDC's ``BUFx4_ASAP7_75t_L``, by a ``BUFx16f_ASAP7_75t_L`` and by an
ideal edge, and it is +10.2 ps on the same path in each case. In the same sessions
the path from ``frm_ready`` to the framer's skid register has +52.5 ps with the
``BUFx4`` and +61.8 ps with the ``BUFx16f``.
Flat timing of a chip has read hold inside a block 4 to 6 ps worse than the
block alone, which is as much as this margin, so the chip's flat timing must
check hold inside the block at FF. It was not run here.
The models show larger hold margins than the SDC timing because they have no
derates. The slowest input is ``scan_en``, whose
paths need 794 ps after the mean arrival at SS. The flow gives them five
core cycles, and the stand-alone SDCs hold ``scan_en`` constant in each mode (see
Scan).

Resets
------

Both resets are synchronous and active low. The block registers each at its pin
and times it as a synchronous input, ``rst_n`` against ``clk`` with a 550 ps budget
and ``ring_rst_n`` against ``ring_clk`` with 4 ns, so the chip must drive each one
synchronous to its own clock. Each clock must run while its reset is held, and
each reset acts 2 cycles of its own clock after the pin changes.

No order is required. At power-up the chip holds both resets with both clocks
running and releases them in any order. A ring access to a core register whose
first byte is sent after the core reset has ended is always performed. One sent
earlier may be answered ``ERROR`` and must then be repeated.

Either reset may also be applied alone. A core reset alone clears the datapath,
the queues and every programmed register, while the ring node keeps running and
answers accesses to core registers with ``ERROR``. Software must then reload the
coefficients, the AGC values, ``PRB_COUNT`` and the stream enables. With N other
than 273 the FFT holds its bins until ``PRB_COUNT`` has been written again. The FFT
is not reset with the block, so each stream drops returned bins until one whose
symbol number differs from the first bin it took after the reset, and samples
start again at the first ``sym_strobe`` with a stream enabled. A ring reset alone
restarts the node and leaves the core running with its registers. A request that
was open is withdrawn without a response, and a write in it may or may not have
been performed. Both cases are given in full under Resets in the interface
specification.

Register ring
-------------

The block is node 1 on the register ring, and its packets and registers are given
under Register ring and Register map in the interface specification. The chip's
ring master and software must keep these rules:

- At most one request is open on the ring. A packet that reaches the node while it
  is still answering is dropped and sets ``RING_ERROR.overrun``.
- A packet keeps ``ring_in_valid`` high for its 6 bytes in a row. The node passes
  packets for other nodes on one cycle later.
- The node is ready for the next request at most 13 ``ring_clk`` cycles after it
  has taken one.
- A packet must not straddle the end of a ring reset.
- During a core reset the node answers ``ERROR`` for core registers, and nothing is
  written. Its own registers (``NODE_ID``, ``RING_ERROR``) still answer.
- Coefficients are written into the idle bank, which then becomes active with a
  write to ``BANK_SWAP`` at the next symbol. The AGC values are staged and take
  effect with ``AGC_COMMIT``. Both refuse writes while a change is pending.
- ``PRB_COUNT`` changes only while no bins are in flight.

Scan
----

Every flop is a scan flop, stitched into 16 chains. Chains 0 to 14 shift on
``clk`` and are stitched along the clock tree, so that neighbours share a leaf
clock net, and a cut between two chains can move by up to 48 flops to put their
ends near the port registers' clock (in r22 no cut had to move). Chain 15 shifts on
``ring_clk``. ``uplink_dfe.chains`` lists each chain
with its first and last flop, and the netlist carries the order.

=========  ============  ======  =================================
chains     clock         flops   ``scan_out`` against ``scan_in``
=========  ============  ======  =================================
0 to 9     ``clk``       1,204   same polarity
10 to 14   ``clk``       1,203   inverted
15         ``ring_clk``  63      inverted
=========  ============  ======  =================================

The scan flop (SDFH) has only an inverting output, so each flop inverts the bit
that it passes on, and a chain of odd length returns the pattern inverted. The
test program takes each flop's polarity from the netlist.

Shift mode is ``scan_en`` at 1 with both clocks at up to 200 MHz, as
``uplink_dfe_shift.sdc`` times it. A shift runs as follows:

1. Set ``scan_en`` to 1 and wait at least five core cycles (5 ns) before the next
   clock edge.
2. Shift the ``clk`` chains and the ``ring_clk`` chain at 5 ns a cycle. In the scan
   shift simulation they shifted one after the other, with the other clock held
   low.
3. Set ``scan_en`` to 0 and wait at least five core cycles before the capture
   edge.

The five-cycle rule holds for every change of ``scan_en``: no edge of ``clk`` or
``ring_clk`` may come within five core cycles (5 ns) after it, and ``scan_en`` must
not change again in that time. The flow times ``scan_en`` paths as five core
cycles long, and they need 794 ps at SS, more than one cycle. The stand-alone SDCs
hold ``scan_en`` constant in each mode, so the chip's own SDC must carry that
exception for the path from its scan controller, and the tester must keep the
rule. Only the scan shift simulation checks it here.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 21 of each, 0.544 um
wide and vertical, from y = 2.151 to 185.769 um. Each net's straps are 10.8 um
apart, and each ``VDD`` strap lies 0.64 um east of a ``VSS`` strap, from x = 2.888 um
(``VSS``) to 220.072 um (``VDD``). The block routes nothing above M7.

The chip grid on M8 and M9 must drop vias onto every one of the 42 straps.
Sign-off feeds each net over its M7 pins, and found a static drop of 0.48% on
``VDD`` (3.4 mV of 0.7 V) and 0.45% on ``VSS`` at the sustained workload in r22,
against a limit of 3% per rail. The drop of the chip grid down to the straps comes on top of
that and is the chip's to budget. Inside the block the M1 and M2 rails of each row
are joined by one V1 cut every 0.54 um. Release 1.2 (r14) had a cut every 36 nm
and a drop of 0.66% on ``VDD`` and 0.64% on ``VSS``.

At the sustained workload the block draws 48.8 mW at TT (r22 sign-off, the
workload simulated on the final netlist with extracted parasitics, 100% of pins
annotated), of which 13.0 mW are the six SRAMs, 8.5 mW the clock network and
0.9 mW leakage. The SRAM share
matches the gated estimate in the specification's power section, most of which
is the 2 mW per SRAM that the specification adds. It rests on the SRAMs'
typical-only view, so the total is an estimate. The leakage in the Liberty
models is 1.82 mW at SS and 0.85 mW at FF, the SRAMs' share again from the
typical view.

Keep-outs
---------

The block itself needs no halo outside its die. The 2.16 um margin between the
die and the core holds no cells, only the pins and the wires to them. Over the
block the chip may use M8 and M9 and nothing below. Each SRAM column has a 1.08 um
keep-out on its west, east and north sides, which lies inside the block and is
already under the cover.

What was not run
----------------

- No chip-level trial. The LEF has not been read by a chip router, the Liberty
  models have not been used in a chip STA run, and the hand-off SDCs were timed
  on the block's own netlist only, against the flow's SDCs.
- No minimum clock to output is in the models, so the hold at the far end of an
  output is only in the SDC timing. There are no models at TT, no power arcs, and
  no signal pin names its related supply.
- The netlist for LVS has not been run through an LVS of our own. The block's LVS
  in sign-off reads the GDS and the database.
- Scan capture was not simulated, and no test patterns were generated. The scan
  shift simulation passed on all 16 chains of the final netlist.
- The SRAM figures (timing inside, power, leakage) come from a typical-only view
  and are estimates at every corner.
