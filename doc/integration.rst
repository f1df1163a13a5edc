Guanabana-DFE integration notes
===============================

``uplink_dfe`` is one flat hard block, instantiated once, with six SRAM macros
inside. It takes DDC samples on the west edge, sends filtered samples north to the
FFT, takes the bins back on the north edge and sends compressed PRBs east to the
framer. Its ports, registers and behaviour are given in the interface
specification, and its floorplan, clocking and budgets are derived in the
specification.

In the first placement (r02) the core was 217.026 by 180.900 um inside a die of
221.346 by 185.220 um. The flow sizes the core from each synthesis, so the outline
can still move until it is fixed at RTL freeze, and every power figure below is a
budget or an estimate, not a measurement.

Views
-----

``make views`` builds the hand-off views from the routed database and puts them in
``build/views/``:

=============================  ==============================================
file                           content
=============================  ==============================================
``uplink_dfe.gds``             layout, SRAMs included
``uplink_dfe.lef``             abstract with pins, M1 to M7 obstructions and
                               the supply pins on M7
``uplink_dfe_ss.lib``          timing model at SS, 0.63 V, 100 C
``uplink_dfe_ff.lib``          timing model at FF, 0.77 V, 0 C
``uplink_dfe.v``               final netlist, scan chains stitched
``uplink_dfe.spef``            extracted parasitics (ASAP7 has one RC set)
``uplink_dfe_func.sdc``        constraints in functional mode
``uplink_dfe_shift.sdc``       constraints in scan shift mode
=============================  ==============================================

Each Liberty view is written in a session with one corner, from an SDC without the
port drivers, because the timing model would otherwise count the driver of the
clock port (about 25 ps) into every arc. The SRAMs inside have only a typical
view, which sign-off derates by 10% at SS and FF. Any figure that rests on the
SRAM view, in the Liberty models or in the power numbers, is therefore an
estimate.

Ports and timing budgets
------------------------

Every output is driven from a register. Budgets count from the mean clock arrival
at the block's registers. Every input, the clocks included, is assumed to be
driven by ``BUFx4_ASAP7_75t_L``, every output drives 10 fF, and the minimum
outside delay is 0 everywhere.

===========================  ======  ==========  =========================
interface                    edge    clock       outside delay, max
===========================  ======  ==========  =========================
DDC (``ddc_*``)              west    clk         400 ps in
FFT samples (``fft_out_*``)  north   clk         450 ps out
FFT bins (``fft_bin_*``)     north   clk         450 ps in and out
framer (``frm_*``)           east    clk         500 ps in and out
``sym_strobe``               south   clk         550 ps in
``rst_n``                    south   clk         550 ps in
register ring (``ring_*``)   south   ring_clk    4 ns in and out
scan, shift mode             south   both        2 ns in and out
scan, functional mode        south   clk         550 ps in and out
===========================  ======  ==========  =========================

The bin return and the framer port are valid and ready interfaces. The DDC has no
back-pressure, and beats fewer than 4 cycles apart are dropped and flagged.

Clocks
------

==============  ==========  ===========  ===================  ==================
clock           func        shift        setup uncertainty    hold uncertainty
==============  ==========  ===========  ===================  ==================
``clk``         1.0 GHz     200 MHz      30 ps                8 ps
``ring_clk``    100 MHz     200 MHz      300 ps               8 ps
==============  ==========  ===========  ===================  ==================

Both clocks enter at the south edge. ``clk`` feeds one tree with a clock gate per
stream and per SRAM column, and ``ring_clk`` its own small tree around the ring
node. Setup is signed off at SS and hold at SS and FF.

``ring_clk`` is asynchronous to ``clk``. Only the register ring's handshake
crosses between them, through two-flop synchronizers:

- the write and read request, from the ring node to the core, with address and
  write data held stable from the request's rise until the node sees the
  acknowledge or answers ``ERROR``,
- the acknowledge, back to the ring node, with the read data and status held
  stable,
- the core's ready state after a reset, from the core to the ring node,
- and that ready state as the ring node sees it, echoed back to the core.

The core starts an access only after the request and the echo have both been
high for two cycles of ``clk``, so two short core resets in a row cannot make it
perform a write that the node has already answered ``ERROR``.

Every other port and path is in one clock domain.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are synchronous
and active low. Their clocks must run while they are held, and each acts 2 cycles
of its own clock after the port changes. Either may be applied alone and in any
order, and no power-up sequence between them is required. During a core reset the
block drops DDC beats and holds ``fft_out_valid``, ``fft_bin_ready`` and
``frm_valid`` low. The ring node keeps working and answers accesses to core
registers with an error status, and an access sent 6 or more ``ring_clk`` cycles
after the core reset ends is performed. A ring reset alone leaves the core running
with its registers.

Three points concern the neighbours. The FFT is not reset with the block, so after
a core reset each stream drops bins until a new symbol begins. A core reset clears
every programmed register, and software must reload the coefficients, the AGC
values and the stream enables. Output samples then start at the first
``sym_strobe`` with a stream enabled, which also sets the beat parity, so the
timing block must send a strobe before the FFT expects data.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps. The block routes
nothing above M7, and M8 and M9 over it are left to the chip grid, which must drop
its vias onto these straps. Signals use M2 to M7.

Static IR drop inside the block is held to 3% per rail, 21 mV at the typical 0.7
V, measured from the M7 pins with 2 mW added for each SRAM on top of its own view.
The chip grid's drop down to those pins comes on top of the block's 3%, so the
chip must budget it as its own share. For the IR check the six SRAMs count about
13 mW together, 12 mW of it the assumed 2 mW each, and the rest an estimate from
the typical view with gated clocks. The block's total power comes from the
workload on the final netlist and has not been measured yet.

Scan
----

============  =====  ============================================================
port          width  use
============  =====  ============================================================
``scan_en``   1      1 in shift mode, 0 in functional mode, also opens every
                     stream clock gate
``scan_in``   16     chain inputs, chains 0 to 14 on ``clk``, chain 15 on
                     ``ring_clk``
``scan_out``  16     chain outputs
============  =====  ============================================================

Scan is full, and every flop is an SDFH, which has only a QN output. The chains
therefore invert at every stage, and the test program must take the polarity of
each flop from the stitched netlist. Chains are stitched in placement order, and
none ends on the first stage of a synchronizer. In the RTL the ``scan_out`` ports
are tied low and only the final netlist carries the chains. Chain lengths come
from placement and are not known yet.

Macros
------

The block contains six ``fakeram_256x128`` SRAMs (256 words of 128 bits), two
per stream, stacked in three columns on the east side and placed in R0 with their
pins facing west. Their Liberty view is typical only (0.7 V, 25 C), and their
timing and power figures are estimates at every corner. No other macro or hard IP
is used.
