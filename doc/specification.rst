Guanabana-DFE specification
===========================

``uplink_dfe`` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. Samples from the DDC are filtered, decimated
from 245.76 to 122.88 Msps, scaled by a per-carrier AGC and sent to the FFT. The
FFT returns frequency bins, which we compress to block floating point one PRB at a
time, hold in per-stream reorder queues and send to the eCPRI framer in ascending
PRB order. The block sits on the radio unit side of the 7-2x split (Mobile
Fronthaul for Next Generation Radio Access Networks, section 2.6, Functional
Splits, and O-RAN Fronthaul Specifications, section 2, Split Option 7-2x), and the
PRB sections it produces carry the compression header of O-RAN Fronthaul
Specifications, section 3.2, C/U-Plane.

The stream count ``STREAMS`` sizes the block. It is 3 in this build, the count
from 3 to 5 that comes nearest 50,000 cells. The trial synthesis (r01) gave
136,564 cells at four streams, and the first run at three streams (r02) gave
107,549. Bus widths, the macro count and the throughput figures scale with it. A
carrier in this block is one stream's channel, and carrier *s* and stream *s* are
the same number.

Every port, register and arithmetic rule is given in the interface specification,
which the model and the testbench follow.

Data flow and rates
-------------------

The core clock runs at 1.0 GHz. Each DDC beat carries one 245.76 Msps sample of
every stream, and beats arrive every 1000 / 245.76 = 4.069 cycles on average. In
practice they come 4 cycles apart, with a 5-cycle gap about once in 14 beats
(6.9%). Beats closer than 4 cycles are outside the contract. The block drops them
and sets a sticky error bit, and it never stalls the DDC.

Two beats, an odd one followed by an even one, make one 122.88 Msps output sample.
An output slot therefore lasts 2 x 4.069 = 8.14 cycles, which is 8 cycles in 86%
of slots and 9 cycles in the rest. Everything that is time-shared inside a slot
must fit in 8 cycles.

Both symbol lengths, 8768 and 8896 input samples, are even, and every symbol
starts on the same beat parity. The first ``sym_strobe`` after a core reset sets
that parity, and a later strobe that lands on an odd beat re-phases the block and
sets a sticky error bit. This keeps the delay from the strobe to the FFT port the
same after every reset.

On the return side, a 100 MHz carrier at 30 kHz spacing has 273 PRBs per symbol,
and a normal-CP symbol is 4384 samples at 122.88 Msps, or 35,677 cycles. One
stream must therefore send a PRB every 35,677 / 273 = 130.7 cycles, or one every
43.6 cycles across three streams. Rounding to 44 cycles would fall 1% behind the
air interface, and we hold the design to 130.7 cycles per stream at any stream
count. The ports have ample room for this:

=====================  ================================  ==========================
resource               load per symbol, three streams    share of 35,677 cycles
=====================  ================================  ==========================
bin return port        3 x 273 x 12 = 9,828 bins         28%
framer port            3 x 273 x 2 = 1,638 beats         5%
=====================  ================================  ==========================

Units
-----

==================  ======  ==============================================================
unit                per     function
==================  ======  ==============================================================
``ddc_in``          block   input register for the 32 x STREAMS bit DDC bus, beat spacing
``slot_ctrl``       block   beat parity from the strobe, stream enables, symbol boundary
``coef_bank``       block   two banks of 13 coefficients, bank swap at a symbol boundary
``hb_filter``       stream  delay lines, tap select and pre-add, 4 multipliers, rounding
``agc``             stream  symbol power, complex gain multiply, shift and saturation
``agc_gain``        stream  gain law at each symbol boundary
``fft_out``         block   output register of the FFT sample bus, at the north edge
``bfp_compress``    block   PRB framing, split DC PRB, exponent and mantissas, packing
``reorder_queue``   stream  two SRAMs, slot valid bits, bypass buffer, in-order read
``framer_out``      block   round-robin over the streams, two beats per PRB
``reg_ring``        block   ring node in the ring domain, register file, crossings
==================  ======  ==============================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x128``
(around the kit's ``fakeram_256x128``), ``clock_gate`` and ``sync_2ff``.

Pipeline and latency
--------------------

The latency from the DDC port to the FFT port is exactly 18 cycles, counted from
the cycle in which the even beat is on ``ddc_data``. The radio's receive windows
assume a fixed delay, and 18 leaves 2 cycles inside the specification's bound
of 20. The table below is fixed, since no stage can be added later, and its register
prefixes matter because the stage balance is measured on them.

=====  =================================================  ==========================
cycle  stage                                              registers
=====  =================================================  ==========================
0      port registers of the beat and the strobe          ``ddc_q``
1      beat decision, per-stream token and phase, lines   ``slot_token``, ``phase``
2-8    tap select one phase ahead, pre-add                ``pre_*``
2-8    coefficient select into the stream's own copy      ``coef_*``
3-10   multiply, two stages                               ``mul_*``
5-11   accumulate, one-cycle loop                         ``acc_*``
12     partial sums added                                 ``sum_*``
13     round half to even, saturate                       ``rnd_*``
14-15  complex gain multiply                              ``gain_*``
16     shift, round, saturate                             ``gain_out_*``
17     FFT output register                                ``fft_q``
18     sample on ``fft_out_data``                         \-
=====  =================================================  ==========================

In an 8-cycle slot the gain law for a new symbol takes cycles 17 to 21 of the old
symbol's last slot, after that sample's power sum and before the new symbol's first
sample reaches the gain multiply in cycle 22.

The multiply, accumulate, rounding and gain stages must close at SS with worst
setup slacks within 150 ps of one another. With the latency fixed, a stage that
falls behind cannot be split later, and the spread shows from the first synthesis
whether the cuts between stages sit in the right places.

A strobe can come in the same cycle as the beat it marks, and it enters on the south
edge with 550 ps of that cycle used outside. That leaves too little to reach
parity registers up to 200 um away, so ``ddc_valid``, ``ddc_data`` and
``sym_strobe`` are all registered at their ports in cycle 0. In cycle 1
``slot_ctrl`` decides from these registers whether the beat is taken, even and
marked, and the decisions have the rest of the cycle to reach each stream's token
and phase registers, the clock gates of its delay lines and the bank select. A
central phase counter with a per-stream clone would cost two more cycles and push
the latency to 20.

The delay lines shift at the end of cycle 1. They have no reset and load only at a
shift, so synthesis gates their clock and the shift reaches one clock gate instead
of 1,152 flops. Each entry has a fill mark that a reset clears, and an entry that
was not filled shifts on as 0, so the first shift after a reset leaves only zeros
behind the new sample.

A few choices keep the filter stages short. Tap select runs one phase ahead. During
phase k a stream registers the taps of phase k + 1, which works because the lines
only shift at the even beat, and phase 1 adds its pair straight from the shifted
lines. The coefficient copies hold radix-4 Booth digits, so the first multiply stage
starts at the partial products. The product, accumulator and partial-sum adders are
cut into eight blocks with a prefix over the block carries, and each accumulator's
load select follows its adder. The rounding stage judges saturation on the value
before the round-up, which leaves a 16-bit increment.

Channel filter
~~~~~~~~~~~~~~

The filter is a symmetric half-band decimator of 47 taps. Only the even taps and
the centre are non-zero, and a bank holds 12 pair coefficients (h0 = h46 up to h22
= h24) and the centre h23, 16 bits each. For every component (I and Q) a stream
keeps an even line of 24 samples, an odd line of 12 and one held odd sample. A
pair of even samples is pre-added to 17 bits and multiplied by its 16-bit
coefficient, and the centre tap takes the oldest odd sample.

That gives 13 products per component and output. Each component has two
multipliers, which take 7 phases (14 product slots, one of them idle). A stream
therefore has 4 multipliers and the block 12 at three streams. The 7 phases use
cycles 2 to 8 after the even beat, and the shortest slot has 8 cycles, which leaves
one spare. Each multiplier has its own 40-bit accumulator. The two partial sums are
added, rounded half to even and saturated to 16 bits.

Note that the odd beat of the next pair arrives in cycle 4 or 5 of the slot,
while the last phases still read the lines. An odd beat therefore only replaces the held
sample, and both lines shift at the even beat. If the odd line shifted at the odd
beat, the centre sample would be gone before phase 7.

All streams run in lockstep, with the same slot phase and the same selected
coefficients. The coefficient for a phase is needed at the multiplier in the cycle
after the phase, and during the phase each stream registers its own copy of it from
the central bank, as Booth digits. These copies are the first clones, and the
broadcast wires from the bank (about 110 um of route in r02, see the floorplan) get
a whole cycle.

Each component's phase copy still drives up to 64 tap selects, and ``coef_bank``
keeps its bank select in one copy for each coefficient. The specification
allows at most 24 loads on a net, and OpenROAD's repair clones only combinational
cells. Our own script therefore runs after global placement. It splits each shared
register's loads into clusters of at most 24 by location, duplicates the register
at each cluster's centre and legalizes. The clone copies in the RTL carry keep
attributes so that synthesis does not merge them.

The active bank swaps at a symbol boundary for all streams at once, between two
output slots. Each bank has its own register addresses, and a write to the active
bank, or to either bank while a swap is armed, is refused. Software therefore
loads the idle bank, arms the swap, and writes again only after the status shows
that the swap has landed.

AGC
~~~

The AGC measures the power of each symbol at the rounding stage output, as the sum
of I squared plus Q squared over the symbol's output samples. Each carrier has one
programmed complex value (12-bit I and Q), which folds the target level and the
calibration phase together, and a target exponent. At the symbol boundary
``agc_gain`` turns the power into a shift (0 to 15) and a 12-bit magnitude, from
the position of its leading one and a 64-entry inverse square root table, and
multiplies the magnitude by the programmed value. The new gain applies from the
first output sample of the next symbol.

The programmed value and the target that a law uses are live copies, and the three
change only together. Software writes the staged registers and then
``AGC_COMMIT``, and at the next marked beat the register file copies the staged
values into the live ones, in the cycle in which the gain law of the marked slot
starts. A calibration change from (2047, 0) to (0, 2047) written one component at a
time therefore never reaches a law as (0, 0), and no law mixes an old exponent with
a new value. While a commit is pending, a write to the stream's staged registers is
refused and sets ``ERROR.agc_refused``.

The copy takes its cycle from the filter's ``law_start`` rather than from a count
after the beat, so it stays right when a stage is added ahead of the filter. A
marked beat that no stream takes starts no law, and a short token chain in the
register file gives its copy the same cycle. When a strobe on the next odd beat
drops the marked slot, the copy waits for the law of the later marked beat.

The gain law has exactly 5 cycles. The squares and the power sum of the last sample
of a symbol take the three cycles after ``rnd_*``, the same cycles as its gain
multiply and output stage. In an 8-cycle slot the first sample of the next symbol
enters the gain multiply 8 cycles after the last one did, so the law has the 5
cycles in between. A 9-cycle slot gives one cycle more, which the design does not
rely on. This window is finding R1 of the design review.

A marked beat 7 cycles after an even beat starts its law in the very cycle in which
the earlier slot's power sum is added, so the snapshot in cycle 1 reads the power
together with the sum that lands in that cycle. Beats 4 to 6 cycles apart drop the
earlier slot, and from 8 cycles on its sum is in the power register in time.

=====  ========================================================================
cycle  work in ``agc_gain``
=====  ========================================================================
1      power snapshot, leading nonzero group of 4 bits and the 9 bits from its top
2      leading one and the 5 bits below it, table read, live values taken in
3      shift, partial products of both gain components in carry-save form
4      final adds of the two 12 by 12 products
5      Booth digits, rounding half and saturation mask into the applied registers
=====  ========================================================================

Each carrier has its own ``agc_gain`` with one multiplier for each gain component.
Folding target and calibration into one programmed value is what removes a second
complex multiply from this window.

The complex gain multiply takes the radix-4 Booth digits of the applied gain from
``agc_gain`` and reduces each component's 13 rows to 3 in its first cycle. The
second cycle adds the rounding half and resolves the low 16 bits, and the output
stage resolves the upper 13 bits before it shifts and saturates. The shift then
rounds half up by itself. The Booth digits and the shift are kept in one register
copy for each component, which holds their loads near 24.

The symbol power is a 44-bit binary sum with a saturation flag. The squares of a
sample are reduced to 3 rows in the first cycle, the second cycle adds them to the
low 32 bits of the power and resolves bits 0 to 15, and the output stage resolves
bits 16 to 32. The upper 12 bits only take the carry out of the low word, and their
increment is registered beside them because the power changes at most once a slot.
Neither the power nor the gain multiply carries across more than 17 bits in one
cycle.

Compressor
~~~~~~~~~~

The compressor takes 12 contiguous bins of one stream, symbol and PRB and accepts
one bin a cycle. The exponent is the smallest shift that makes the largest of the
24 components fit in 9 bits, and each mantissa is the component shifted right by
the exponent, rounded half up and saturated. For example, a PRB whose largest
component is 3000 (12 bits) gets exponent 4, and 3000 becomes the mantissa
(3000 + 8) / 16 = 188. A PRB packs into 224 bits, the 8-bit udCompParam and 24 mantissas,
and leaves as two 128-bit words with its tags.

In natural FFT order the PRB that holds DC is split. With 273 PRBs, DC is
subcarrier 1638, the seventh bin of PRB 136. Its upper six bins open the symbol
and its lower six close it. The compressor keeps the leading six bins of each
stream's DC PRB in flip-flops and completes the PRB when the rest arrives at the
end of the symbol.

Reorder queue and framer
~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has two 256 x 128 SRAMs side by side at one address, word 0 in the
first and word 1 in the second, which gives a stream 256 PRB slots. The FFT
returns one stream's symbols in order, and each symbol's bins either in ascending
order or in natural FFT order (from DC up to the top subcarrier, then from
subcarrier 0 up to DC). With the DC PRB completed last, natural order gives PRBs
137 to 272, then 0 to 136.

The next PRB in ascending order, counted from the last one that entered the output
path, goes straight to a two-entry bypass buffer in flip-flops and waits there
only for the framer. Any other PRB is written to slot PRB mod 256, with its symbol
and PRB as the tag, and the return port is held off while that slot still holds an
unread PRB. The slots are read in order into the bypass buffer as it empties. The
kit's SRAM model drives unknown data when ``ce_in`` is low, so the read data is
captured in the cycle after the read.

In natural order, for example, PRBs 137 to 255 fill slots 137 to 255 and PRBs 256
to 272 fill slots 0 to 16. PRB 0 then arrives as the next in order and goes to the
bypass buffer, and so do PRBs 1 to 135 and the completed PRB 136. The read side
then drains slots 137 to 255 and 0 to 16 in order. The next symbol's PRB 137 may
find slot 137 still full and wait, but its occupant is earlier in order and can
leave without new input. With either return order the occupant of a slot is always
earlier in order than the PRB that wants it, and the next PRB never needs a slot,
so the queue cannot deadlock.

Note that this holds for the two FFT orders above, not for every order. Only PRBs
256 to 272 share a slot with PRBs 0 to 16, and an order that returns PRB *k* + 256
before PRB *k* while PRB *k* is not the next to leave would hold the port off for
good. With ``PRB_COUNT`` at 256 or less no slot is shared and any order is safe.

A missing PRB breaks the argument too. In ascending order with PRB 5 missing,
PRBs 6 to 255 wait in their slots for PRB 5, and PRB 262 then finds slot 6 full. In
natural order with PRB 3 missing, PRB 4 finds slot 4 still holding PRB 260. In
both cases the port would stay low for good. Within either FFT order, though, a
PRB that finds its slot held by the other PRB of the same symbol and slot proves
that every PRB still missing below the lower of the two will not come. The read
side then skips those PRBs and sets the sticky error, and both PRBs leave in order.

The queue also survives a broken return order. Because one stream's symbols arrive
in order, the first PRB of a later symbol proves that the current one is finished.
The read side then sends what it holds of the old symbol in order, skips the
missing PRBs, frees their slots and sets a sticky error. A duplicate PRB is
dropped with a sticky error. The FFT is not reset with the block, and after a core
reset each stream drops its bins until one whose symbol number differs from the
first bin it took after the reset. A symbol that the FFT starts right after the
reset is therefore dropped whole, and so is the first symbol after power-up.

The framer serves the streams round-robin, two beats per PRB, with carrier, symbol
and PRB on both beats. A skid register behind each output register takes the beat
in flight when the framer stalls. ``frm_ready`` then only drives the output
enables, and the queues see registered handshakes. At 5% of its port it is never the
bottleneck. Only PRBs out of order wait in the slots, so a framer stall can hold
off the bin port after a few PRBs while slots are free. Nothing is lost.

Register ring
~~~~~~~~~~~~~

The register ring is an 8-bit ring on its own 100 MHz clock, and the block is
node 1. The node sits in the ring domain, while the programmed registers live in the
core domain next to the logic they control. Ring writes cross to the core through
a request and acknowledge handshake with two-flop synchronizers, and the address
and data are held stable while the request is open. Status reads cross back the
same way. A synchronized copy of the core reset reaches the node, which answers
accesses to core registers with an error status while it is set. No write is then
acknowledged and lost. The register file refuses a write to the active coefficient
bank and a staged AGC write while its commit is pending, as described above, and
each refusal sets its own ``ERROR`` bit.

Clocks, modes and resets
------------------------

============  ==========  ===========  ===================  ==================
clock         func        shift        setup uncertainty    hold uncertainty
============  ==========  ===========  ===================  ==================
``clk``       1.0 GHz     200 MHz      30 ps                8 ps
``ring_clk``  100 MHz     200 MHz      300 ps               8 ps
============  ==========  ===========  ===================  ==================

``ring_clk`` is asynchronous to ``clk``. The modes are ``func``, with ``scan_en``
held at 0, and ``shift``, with ``scan_en`` held at 1 and both clocks at 200 MHz so
that the chains are timed. Setup is signed off at SS (0.63 V, 100 C) and hold at
SS and at FF (0.77 V, 0 C).

Both resets are synchronous and active low, ``rst_n`` for the core and
``ring_rst_n`` for the ring. Each is registered at its port and fanned out through
one more register stage (the core has separate stages for the front end, the
return path, the register file and each stream). A reset therefore acts a fixed 2
cycles after its port changes. Each reset may be applied alone and in any order. A
ring reset alone restarts the node and its half of each crossing, withdraws any
open request and leaves the core running with its registers. A core reset alone
clears the datapath, the queues and the registers, drops DDC beats and holds
``fft_bin_ready`` and ``frm_valid`` low. The interface specification gives both
cases in full, with the first access after each reset.

The output registers of the FFT sample bus, the framer and the ring clear from the
port stage of their reset as well as from their unit's stage. They are then clear
from the first cycle of a reset to its last, also after a one-cycle pulse, when the
registers that feed them still hold their last values in the cycle after the port
stage. ``fft_bin_ready`` falls at the port stage too and rises in the first cycle
after the reset.

Each stream has its own clock gate. It is enabled while the stream is on or the
core reset is active, because a closed gate would keep a synchronous reset out and
leave a disabled stream with stale state. Its test enable is tied to ``scan_en``.
Each SRAM column has a clock gate enabled by the registered access request (see
the power section for why).

Scan replaces every flop with SDFH, which has only a QN output, and the chains
invert at every stage. Sixteen chains are stitched by placement, the last one for
the ring domain, and none ends on the first stage of a synchronizer. Once the
clock tree is built they are stitched again along it: a walk over the tree takes
the flops of each leaf net in a row and the nearest branch next, and is cut into
15 chains of nearly equal length. Neighbours in a chain then share a leaf net or a
close branch, so that shifting does not need a hold buffer between them. The flops
at the ends of a chain are port registers of ``scan_in`` and ``scan_out``, which
must lie within 50 ps of the mean clock arrival of all port registers, so each cut
moves by up to 48 flops (4% of a chain) to the nearest place where both flops lie
within 20 ps of that mean. LVT is the main threshold, and SLVT is held to at most
32% of cells.

Floorplan
---------

The block is flat. The DDC enters on the west and leaves north to the FFT, and the
bins come back from the north and leave east to the framer. The floorplan follows
these two flows, with the filter bands in the west and the SRAM columns in the
east.

Macros
~~~~~~

The kit's ``fakeram_256x128`` is 16.72 um wide and 84.0 um tall in its LEF, or
1404.5 um2. Six of them take 8,427 um2. All 267 signal pins are on the west
edge on M4, and the macro blocks M1 to M4 over its whole area. Its supply pins are
horizontal M4 rails across its width, every 0.384 um, alternating VDD and VSS.

Cell area and core size
~~~~~~~~~~~~~~~~~~~~~~~

The core is sized from the synthesized area, with every flop counted at the size
of the SDFH scan flop that replaces it (0.3645 um2 instead of 0.2916 um2), so that
the starting utilization holds for the netlist that is placed. For the frozen RTL
(run r18) that area is:

======================================================  ============
part                                                    area (um2)
======================================================  ============
standard cells (88,695 cells, 17,489 of them flops)     14,205
six SRAMs, by their LEF outlines                        8,427
total                                                   22,632
======================================================  ============

At the specification's 56% utilization (cells and macros over the core) the core
needs 22,632 / 0.56 = 40,414 um2, which at an aspect of 1.2 is
sqrt(40,414 / 1.2) = 183.52 um tall. The core must also hold a column of two SRAMs
(168 um), its 1.08 um keep-out and at least 10.8 um of rows above it, 179.88 um in
all, and the larger of the two heights is used. The height is rounded up to an
even number of 0.27 um rows, 183.600 um (680 rows), and the width of 40,414 /
183.6 = 220.12 um up to the 0.054 um site, 220.158 um. This core of 40,421 um2
has an aspect of 1.199, inside the specification's 1:1 to 1.4:1, and a
utilization of 55.99%. Both of our utilization checks, the floorplan check in CI
and the sign-off script, hold the design to 56% within half a point. Rounding the
core up to whole row pairs and sites lowers the figure by at most about 0.2
points at this size, so half a point passes any correctly sized core and fails a
setting of 55% or 57%. The die adds a margin of 2.16 um on each side, which makes
it 224.478 by 187.920 um. The register clones that placement adds, the fanout
trees, the clock tree and the repair buffers come on top of the 56%.

Regions
~~~~~~~

Coordinates are in um from the south-west corner of the core.

================  ==========================  ===============  ========================================
region            x                           y                contents
================  ==========================  ===============  ========================================
west part         0 to 126.74                 0 to 183.60      filters, AGCs, ``slot_ctrl``,
                                                               ``coef_bank``, ``fft_out``, ring node,
                                                               register file, part of the compressor
channel *s*       10.8 wide, west of column   0 to 169.02      queue logic of stream *s*, part of the
                  *s*, keep-out included                       compressor in channels 0 and 1
SRAM column *s*   137.538 + 27.54s,           0 to 168.0       word 0 SRAM south, word 1 SRAM north,
                  16.72 wide                                   both in R0
north rows        126.74 to 220.16            169.29 to 183.6  slot registers of queue 2, read-side
                                                               buffers
east strip        210.44 to 220.16            0 to 183.6       ``framer_out`` registers, port buffers
================  ==========================  ===============  ========================================

The floorplan step builds the columns from the east. It keeps 10.8 um along the
east edge for the strip, puts the east edge of column 2 there, and places each
further column 10.8 um west of the one before, with every origin rounded down to
the 0.054 um site. Stream 0 takes the westmost column, next to the west part. The
SRAMs stand on the south edge of the core, which lies on an M4 track, so every pin
on their west edges is on a track. Each column has a keep-out of 1.08 um on its
west, east and north sides, with no rows and no tap cells. That leaves rows of
8.64 um (160 sites) in channels 1 and 2 and 9.72 um (180 sites) in the east strip,
and 53 rows (14.31 um) above the columns, while channel 0 is open to the west
part.

The flow sets no regions for the logic, and the placer puts it near its pins and
macros. The filters settle roughly in bands in stream order from the south, and
the three AGCs lie side by side along the north of the west part under the FFT
sample pins. The compressor (6,838 cells, about 1,315 um2 with scan flops) is
larger than the rows above the columns east of the west part (about 1,340 um2),
which hold about 830 um2 at the placement density of 0.62. It spreads over the east end of the west part and
channels 0 and 1 instead, under the bin pins, and the rows above the columns take
mostly the slot registers of queue 2 (run r18: 85 um2 of the compressor and
456 um2 of queue 2 there, about the same as in r17).

The SRAMs are placed in R0 so that all their pins face west, into the channel that
holds the stream's queue logic. Channels 1 and 2 have 8.64 x 169.02 = 1,460 um2 of
rows each. A queue synthesizes to roughly 1,000 um2 after scan, about two thirds
of the channel and more than the 56% of the core, so part of each queue spreads
out of its channel into the north rows and westward.

The framer's output registers and port buffers sit in the east strip, because M1
to M4 cannot cross the SRAMs. The strip has 9.72 x 169.02 = 1,643 um2 of rows
beside the columns. The framer's 368 flops take about 134 um2 as scan flops. In
r18 150 um2 of the framer sat in the strip, which with the port buffers filled
12% of its rows, and the framer's stream select registers sat in channel 2.

Pins
~~~~

The pin step spreads each group evenly in bit order, on tracks of M4 on the west
and east edges and of M5 on the north and south edges.

======  ===================================  ====  ====================  =======
edge    interface                            pins  span along edge (um)  spacing
======  ===================================  ====  ====================  =======
west    DDC of stream *s*                    32    61.2s + 18.0 to       0.96 um
                                                   61.2s + 47.6
west    ``ddc_valid``                        1     at 94.0               \-
north   FFT samples                          98    7.6 to 103.4          0.99 um
north   bin return                           53    109.3 to 148.5        0.75 um
east    framer                               147   4.8 to 183.2          1.22 um
south   scan, resets, strobe                 35    82.7 to 110.8         0.83 um
south   ``clk``                              1     at 112.2              \-
south   ring                                 20    113.6 to 126.9        0.70 um
======  ===================================  ====  ====================  =======

Spans are in um along the die edge from its south-west corner, as the pin step
places them at the outline of the frozen RTL (run r18).

Each stream's DDC pins take the middle half of its third of the west edge. The bin
return is centred 10.8 um west of column 0, at the east end of the west part.
``clk`` sits at the centre of the south edge, with ``scan_in``, ``scan_out``,
``scan_en``, ``rst_n`` and ``sym_strobe`` west of it and the ring clock, reset and
ports east of it, ending short of column 0's channel.

Tracks over the SRAM columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the SRAMs only M5 and above are free, and M6 is the only horizontal layer
between their M4 blockage and M8, which the chip grid keeps. Every read-side wire
from a channel to the east strip therefore crosses the columns on M6. A stream
sends its 224-bit payload with symbol, PRB, valid and ready, 239 wires, so column
2 carries 3 x 239 = 717 wires. Column 1 carries 478 plus the compressor's bus of
about 240 to channel 2, about 720 in all.

The technology LEF of the PDK sets the M6 pitch to 0.064 um, which gives a 168 um
column 168 / 0.064 = 2,625 M6 tracks. The block's M6 straps are 0.288 um wide, and
a VDD and VSS pair with its spacing blocks about 12 tracks. At the 5.4 um pitch of
the pairs the straps take about 370 tracks and leave about 2,250, of which the
crossing uses 32%. We want the crossing to stay under 60% of the free tracks, which
rules out any M6 strap pitch over the columns finer than about 1.4 um.

Coefficient broadcast
~~~~~~~~~~~~~~~~~~~~~

No region holds ``coef_bank``. In r02 the placer put it near the middle of the west
part, at about (65, 86), and the farthest coefficient copy, in stream 2, was about
110 um of Manhattan route away. Each of the 208 coefficient bits reaches three
bands, and this distance is why the copies in the streams are registered a full
cycle ahead of the multiply.

Clocking
--------

``clk`` enters at the centre of the south edge and drives one tree, which our own
script builds from the floorplan. Every register of ``clk`` is seven cells from
the pin, with at most one delay buffer added on the way. ``ring_clk`` has its own small
tree in the south, around the ring node, built by TritonCTS alone.

The sinks of ``clk`` fall into domains by the clock gate ahead of them. The counts
are those of the frozen RTL's placement (run r18):

=======================================================  =========  ==========
domain                                                   gates      registers
=======================================================  =========  ==========
``clk`` directly                                         \-         3,458
the three stream gates, directly                         3          5,289
gates made by synthesis inside the streams               36         4,254
gates made by synthesis on ``clk``                       116        5,052
all registers                                                       18,053
=======================================================  =========  ==========

The largest gate inside each stream enables the 1,152 registers of the filter's
even delay line, which shift once a beat. The six SRAMs hang on the three SRAM
column gates.

Levels
~~~~~~

The tree has these levels, from the pin down:

=========  ===========================================  =======  ==============================
level      cells                                        count    each drives
=========  ===========================================  =======  ==============================
root       ``BUFx16f`` at the pin                       1        the centre buffer
H-tree     ``BUFx16f`` at the centre of the core and    1, 4,    the four or two buffers of
           of each box of the two levels below it       16       the next level
taps       ``BUFx16f`` at the centres of 32 boxes of    32       the branch nodes in its box,
           27.5 by 45.9 um (``BUFx8`` with 4 or                  up to 12 (a box with more
           fewer loads)                                          has a tap for each 12)
branch     copies of the stream gates and of the        345      up to 5 leaf drivers (a gate)
           gates on ``clk`` with more than 24                    or 8 (a buffer) within 60 um
           registers (``ICGx5``), and ``BUFx8``
           buffers
leaf       ``BUFx3``, ``BUFx4f`` or ``BUFx6f``          1,282    up to 8, 16 or 24 registers
           buffers, copies of the gates inside the               within 40 um
           streams (``ICGx3`` to ``ICGx5``), and the
           small gates on ``clk``
=========  ===========================================  =======  ==============================

The H-tree splits the core into four boxes, each of those into four, and each of
those in two along its longer side. A buffer sits at the centre of every box, so
the children of each buffer lie at equal distances from it, and its taps are
spread evenly over the core whatever lies under them. A tap whose box holds no
branch node is removed. Where a box centre falls on an SRAM column (22 of the
trunk's cells), the buffer is placed at the nearest free site outside the
column's keep-out, 1 to 4 um away, which costs about 1 ps. The counts in the table are those of trial r20.

The tree is built from the registers up. The registers of each domain are split
by location into leaves of at most 24 registers (the fanout limit) within 40 um of
half perimeter. The leaves of each stream are then grouped under copies of the
stream's gate, and the ungated leaves under branch buffers, again by location.
Each branch node joins the tap of the box that holds it. A register behind a
stream gate and a gate from synthesis thus sees the stream gate's copy at the
branch level and the other gate's copy at the leaf, and an ungated register sees
two buffers, so every register is two cells below its tap.

A gate from synthesis on ``clk`` that gates more registers than a leaf holds goes
to the branch level instead, with leaf buffers below it. Those buffers then stop
while the gate is off, and only a few copies of the gate see every clock edge. A
copy of a gate at the leaf level costs its 2.3 fF clock pin and the power of its
latch on every edge, whether it is on or not. In trial r20's first tree, with
every gate from synthesis copied to the leaves, 584 leaf gates drew 1.0 mW at the
workload and put 1.3 pF of clock pins on the branch level. The gates inside the streams stay at the leaves,
because their stream's gate takes the branch level.

A copy of a gate has the original's enable and scan enable. The original's
enable pin is replaced by a buffer that drives one buffer for each group of up to
twelve copies, so the logic that makes the enable keeps its load count and no net
exceeds 24 loads. The same is done for the scan enable. The equivalence check
proves the copies as clock enables, and the stream gates stay one per stream in
the RTL, as the specification requires.

The port registers of each interface (DDC, FFT, framer, symbol strobe and reset)
get leaves and branch nodes of their own, so that the ECO can move them without
moving other registers. An interface with 8 port registers or fewer in a domain
(the symbol strobe and the core reset) shares leaves with the registers around
it instead, because a leaf and a branch node of its own would each drive a single
load and put it about 36 ps ahead of its tap at SS.

Balance and insertion
~~~~~~~~~~~~~~~~~~~~~

The H-tree's wires match, but its taps differ in load, from 2 to 17 branch nodes
in trial r20. The script measures the mean clock arrival of the registers below
each tap with the timer and puts delay buffers (``BUFx4``, about 30 ps each at SS)
in front of the early taps, up to three rounds, until all means lie within one
buffer delay of the latest. The step is measured on the buffers of the first
round. The branch nodes that drive port registers alone are lightly loaded and
early, so each of them is then delayed in the same way until its registers' mean
lies within half a buffer delay of the mean of all registers, which is what
sign-off holds port registers to. The leaf drivers are sized by their
registers, ``BUFx3`` for up to 8, ``BUFx4f`` for up to 16 and ``BUFx6f`` for up
to 24, so that a small leaf is about as slow as a full one (about 40 ps at SS). A
clock buffer or gate whose clock pins (of registers, gates or SRAMs) see more than
55 ps of slew at SS is then swapped for the next larger size, up to three rounds,
since the limit is 60 ps at every corner.

The insertion follows from the levels. With placement-estimated wires at SS, the
trunk brings the clock to the taps at about 230 ps: 33 ps at the root, 26 ps of
wire to the centre, and about 40 ps of cell and wire at each H-tree level and at
the tap. The branch and leaf levels add about 40 ps each, and the wires below the
taps about 20 ps, so the registers see about 350 ps. The clock-tree report, which
estimates clock wires with the platform's M1 to M3 resistance instead of M5's,
gives trial r20 a mean of 436 ps at SS and 307 ps at FF.

The tree it replaces delayed every subtree to the deepest one, a stream gate's,
which had a gate from synthesis and up to six levels of TritonCTS buffers below
it. The others were padded with delay strings, 383 delay buffers in all, and the
mean arrival was 693 ps at SS (release 2.0, run r19).

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are clocked early. The reason is the SRAM's 50 ps hold time.
With its typical-only view derated by 10% that is 55 ps, plus 8 ps of hold
uncertainty, while the fastest SDFH clock-to-QN at FF is about 27 to 35 ps.
Clocked together, every SRAM input would miss hold by about 30 to 35 ps, and
fixing that with delay cells would take about three buffers on each of 138 inputs
per SRAM, or some 2,500 buffers in the channels.

Each SRAM has a gate of its own (``ICGx8DC``) beside its clock pin: the column gate
for word 0 and a copy of it for word 1, since one gate would drive two 25 fF pins
84 um apart. Each gate's clock input moves to the free-running net within 40 um
that clocks its SRAM nearest 80 ps at SS ahead of the earliest register that
drives it. The five nearest nets by estimate are each tried with the timer,
beside the tap that the gate starts on, because the estimate leaves out the
slower edge at the gate and the load that it adds, and missed the lead by up to
95 ps in r08. A lead short of 80 ps counts three times as much as a longer one,
since a short lead costs hold buffers and a long one only write-path time that
the registers beside the pins do not need. The three nets at the top of the trunk
(the root's, the centre buffer's and the first H-tree level's) are not tried,
because their long wires gave a gate's clock pin up to 86 ps of slew at SS in
trial r20. This step runs before the balance, which makes up for the load
that a gate adds to a trunk net. The SRAM figures here come from its typical-only
view and are estimates.

Placement, repair and routing
-----------------------------

The placer spreads the cells to at most 62% of each bin. Most of the logic sits in
the west part, so its local density is well above the core's 56%: at 68%, the
target before r08, the middle of the west part (multipliers and coefficient
copies) reached 66% of a 20 um square at placement and 73% after routing, and the
detailed router's spacing violations followed that density.

Timing is repaired at placement, after the clock tree and after global routing,
against the slow corner for setup and the slow and fast corners for hold. Hold
repair keeps 15 ps of margin at the tree and at global routing, because the
extracted wires of a routed run took up to 15 ps of hold at FF from paths that the
repair had left at 10 ps on estimated wires (r07). The ``scan_in`` paths run from
the south edge to chain heads anywhere in the core, lost up to 24 ps that way, and
are repaired against an input 30 ps earlier than the sign-off constraints state.
Slew and load are repaired with 20% margin on the limits, once more after hold
repair, since hold buffers load the nets that they hang on.

Hold repair takes the kit's delay cells first. ``HB4xp67`` gives 34 to 45 ps at
FF in 0.102 um2, against 13 to 23 ps in 0.073 um2 for ``BUFx2``, the buffer that
the repair takes otherwise, so one delay cell replaces two or three buffers. The
platform bars every ``xp`` cell, so the bar is lifted for the hold repair alone,
and plain buffers then repair the few paths on which a delay cell would break
setup (about 70 ps at SS). After the tree the setup repair removes no
buffer, since removing one would undo a hold repair, and hold is repaired once
more after it. On r11's placement this took the hold buffers of the tree and
global routing from 8,082 to 4,476 (record r12), and r13 routed and signed off
with them.

Global routing keeps back part of each layer's capacity: 60% of M2, 50% of M3,
30% of M4 and 20% of M5 to M7. With the platform's 25% on every layer, r07's
global routes filled 30% of M2 and M3 and 1% of M7, and nine tenths of the
detailed router's first violations were on M2 and M3.

The ECO stage works on the routed database against extracted wires at SS, TT and
FF, and changes cells only between the library's three threshold flavours (R, L
and SL), which share footprint and pins, so no cell moves and no wire changes. A
detailed route after any change starts over on every net in OpenROAD and costs
about as long as the first route, so the ECO keeps the routing as it is. It
makes faster the drivers of pins beyond 90% of the 320 ps slew limit; it moves a
port register that is more than 35 ps from the port registers' mean arrival at SS
by the nearest clock cell ahead of it whose other port registers lie on the same
side of the mean (slower for an early register, faster for a late one); and on
each path with less than 10 ps of hold it makes slower the data cell with the
most setup slack, if that slack is at least 20 ps. The slew guard is read after
each round's swaps: a cell whose slower flavour takes any pin of its net beyond
90% of the slew limit goes back and is not tried again. An edge read before the
swap let one flop's load reach 302.9 ps at SS in r15 and r17, and on r17's route
the guard after the swap takes that swap back and leaves no pin inside the block
over 288 ps (the ECO run on r17's routed database, run r18). The 10 ps cover the 2.1 ps by which sign-off found FF hold
below the ECO's own figure in r09, and the 4 to 6 ps by which hold inside a
block has read worse in a chip's flat timing than in the block alone. On r13's
route, 10 ps in place of 5 took sign-off's FF hold from +3.7 to +5.5 ps (r15);
the paths left under 10 ps have no data cell with 20 ps of setup slack. Fill, GDS and the views read its
database.

The extraction runs in a session of its own, because OpenRCX rewrites the wires
of the database that it extracts and drops their patch rectangles, which the GDS
then lacks. The SDC is read once the extracted wires are in and again after the
clock moves, since it takes the port budgets' reference register, the one
nearest the mean clock arrival, from the arrivals that it sees. On extracted
wires the ``scan_in`` hold paths are judged against sign-off's input delay of
0, without the flow's 30 ps.

Power grid and IR drop
----------------------

The block's supply pins are its M7 straps, where the chip grid on M8 and M9 drops
its vias. Signals route on M2 to M7 and clock nets on M4 to M7. The grid has these
layers, with each strap of VDD paired with one of VSS:

======  ==========  ==========  ==========  ==========================================
layer   direction   width (um)  pitch (um)  extent
======  ==========  ==========  ==========  ==========================================
M1, M2  horizontal  0.018       row         followpin rails of every row
M5      vertical    0.12        5.4         core, stopping at the SRAM keep-outs
M5      vertical    0.12        2.7         over each SRAM and its keep-out, with vias
                                            to its M4 rails
M6      horizontal  0.288       5.4         whole core, across the SRAM columns
M7      vertical    0.544       10.8        whole core
======  ==========  ==========  ==========  ==========================================

The M1 and M2 rails of a row are joined by one V1 cut every 0.54 um, not by the
grid generator's default of a cut every 36 nm along the whole overlap: the default
gives 3.2 million cuts, which cost the detailed router about 10 GB of memory and
an eighth of its time.
The rails reach M5 through via stacks, and the power grid step checks that every
supply pin placed by then reaches the straps.

The kit's SRAM view charges 1.345 pJ on each clock edge, which is 2.69 mW at 1 GHz
for a clock that runs every cycle. The IR check adds the specification's 2 mW per
SRAM on top of the view's own power. Gating each column's clock with its
registered access request limits it to the cycles with a write or a read. That is
at most two per PRB, and a stream has one PRB every 130.7 cycles.

==============================================  ===========  ============
SRAM power, estimates                           per SRAM     six SRAMs
==============================================  ===========  ============
clock edges, ungated                            2.69 mW      16.1 mW
clock edges, gated, two accesses per PRB        0.04 mW      0.25 mW
leakage, from the SRAM view                     0.13 mW      0.77 mW
added for the IR check                          2.00 mW      12.0 mW
total, gated                                    2.17 mW      13.0 mW
total, ungated                                  4.82 mW      28.9 mW
==============================================  ===========  ============

Static IR drop is held to the specification's 3% per rail, which is 21 mV at the
typical corner's 0.7 V, fed at the block's M7 pins. With gated clocks the SRAMs
draw about 3.1 mA each and 19 mA together, concentrated in the columns. The cells'
share comes from the workload on the final netlist and has not been measured yet.
Because the SRAM view is typical only, every SRAM power and timing figure here is
an estimate, and sign-off derates the SRAM's timing by 10%.

Port timing budgets
-------------------

Budgets count from the mean clock arrival at the block's registers. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The last column is
what is left inside the block after the outside delay and the setup uncertainty,
for the port buffer, the wire, any logic and the register's own setup or
clock-to-output.
Every output is driven from a register.

====================  ======  ==========  ==============  ===============  ==============
interface             edge    clock       outside delay   direction        left inside
====================  ======  ==========  ==============  ===============  ==============
DDC                   west    clk         400 ps          in               570 ps
FFT samples           north   clk         450 ps          out              520 ps
FFT bins              north   clk         450 ps          in and out       520 ps
framer                east    clk         500 ps          in and out       470 ps
symbol strobe         south   clk         550 ps          in               420 ps
core reset            south   clk         550 ps          in               420 ps
register ring         south   ring_clk    4 ns            in and out       5.7 ns
scan, shift mode      south   both        2 ns            in and out       2.7 ns
====================  ======  ==========  ==============  ===============  ==============

The minimum outside delay is 0 on every port, and the port registers must meet
hold with no help from outside. The 2 ns scan budget is 40% of the 5 ns shift
period. In ``func`` mode the scan ports take the same 550 ps as the core reset.

Outline
-------

The RTL is frozen at commit 6b158c6 with ``STREAMS`` = 3. The core is sized as
described under Cell area and core size, and ``flow/stages.mk`` holds the result,
so that the outline no longer follows the synthesized area:

==================  =====================  ==========  ======
outline             width x height (um)    area (um2)  aspect
==================  =====================  ==========  ======
core                220.158 x 183.600      40,421      1.199
die                 224.478 x 187.920      42,184      1.195
==================  =====================  ==========  ======

This outline replaces the one fixed at the freeze (core 221.454 by 185.220 um, die
225.774 by 189.540 um, release 1.3 and earlier). That one was sized in run r05 on a
netlist that still held 3,650 cells whose outputs drove nothing, 14,541 um2 of
cells in all. Synthesis has not made such cells since r07, so the same RTL gives
14,205 um2 and the old core held it at 55.19%, below the specification's 56%. The
new core is 1.3 um narrower and 1.6 um lower, which takes six rows from the rows
above the SRAM columns and moves the columns 1.3 um west. Everything else in the
floorplan is derived from the core's edges and follows it. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

References
----------

- Mobile Fronthaul for Next Generation Radio Access Networks, section 2.6,
  Functional Splits.
- O-RAN Fronthaul Specifications, section 2, Split Option 7-2x, and section 3.2,
  C/U-Plane.
