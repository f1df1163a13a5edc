Guanabana-DFE interface
=======================

This document specifies what is seen at every port and register of ``uplink_dfe``,
closely enough to verify the block from it. ``STREAMS`` is the stream count (3 in
this build). Stream *s* and carrier *s* are the same number. All signals are
active high unless their name ends in ``_n``. Numbers in brackets are bit ranges,
and sample components are two's complement.

The arithmetic of the filter, the AGC and the compressor is given here as the
reference model computes it. The model and the testbench follow this text, so a
rule that the RTL needs and this text lacks is a fault in this text.

Ports
-----

======================  =====  =================  ========  ==========================================
port                    dir    width              clock     meaning
======================  =====  =================  ========  ==========================================
``clk``                 in     1                  \-        core clock, 1.0 GHz
``rst_n``               in     1                  clk       core reset, synchronous, active low
``ddc_valid``           in     1                  clk       a DDC beat is on ``ddc_data``
``ddc_data``            in     32 x STREAMS       clk       one sample of every stream
``fft_out_valid``       out    1                  clk       a filtered sample of every active stream
``fft_out_data``        out    32 x STREAMS       clk       filtered and scaled samples
``fft_out_sym_start``   out    1                  clk       this sample is the first of a symbol
``fft_bin_valid``       in     1                  clk       a frequency bin is offered
``fft_bin_ready``       out    1                  clk       the block takes the bin in this cycle
``fft_bin_data``        in     32                 clk       bin value
``fft_bin_stream``      in     3                  clk       stream of the bin
``fft_bin_symbol``      in     4                  clk       symbol number of the bin
``fft_bin_index``       in     12                 clk       subcarrier index of the bin
``frm_valid``           out    1                  clk       a PRB beat is offered to the framer
``frm_ready``           in     1                  clk       the framer takes the beat
``frm_data``            out    128                clk       PRB beat
``frm_carrier``         out    3                  clk       carrier (stream) of the PRB
``frm_symbol``          out    4                  clk       symbol number of the PRB
``frm_prb``             out    9                  clk       PRB number
``frm_last``            out    1                  clk       second beat of the PRB
``ring_clk``            in     1                  \-        register ring clock, 100 MHz
``ring_rst_n``          in     1                  ring_clk  ring reset, synchronous, active low
``ring_in_valid``       in     1                  ring_clk  a ring byte is on ``ring_in_data``
``ring_in_data``        in     8                  ring_clk  ring byte from the previous node
``ring_out_valid``      out    1                  ring_clk  a ring byte is on ``ring_out_data``
``ring_out_data``       out    8                  ring_clk  ring byte to the next node
``sym_strobe``          in     1                  clk       symbol strobe from the timing block
``scan_en``             in     1                  both      scan shift enable, 0 in functional mode
``scan_in``             in     16                 both      scan chain inputs
``scan_out``            out    16                 both      scan chain outputs
======================  =====  =================  ========  ==========================================

A 32-bit sample or bin carries I in bits [15:0] and Q in bits [31:16]. On the
DDC and FFT sample buses, stream *s* occupies bits [32s+31:32s].

Every output is driven from a register. ``frm_*`` outputs hold their values while
``frm_valid`` is high and ``frm_ready`` is low.

Resets
------

Both resets are synchronous and active low. Each is registered at its port and
then passes one more register, so the core reset acts 2 cycles of ``clk`` after
``rst_n`` falls and ends 2 cycles after it rises. The ring reset acts and ends
2 cycles of ``ring_clk`` after ``ring_rst_n`` changes. In the cycles below,
"in reset" means from the cycle in which the reset acts to the cycle before it
ends.

A core reset alone clears the filter delay lines, the pipelines, the AGC state,
the compressor, the reorder queues and every programmed register to the values in
the register map. While the core is in reset, DDC beats are dropped,
``fft_out_valid``, ``fft_bin_ready`` and ``frm_valid`` are low, and the ring node
answers every access to a core register with status ``ERROR`` (the node's own
registers still answer). The ring node and its registers keep running.

A ring reset alone clears the ring node, its registers and its half of each
crossing to the core. A request that was open in the core is withdrawn: a write
may or may not have been performed, and no response is sent for it. The core
keeps running with its registers. While the ring is in reset, ``ring_out_valid``
is low and ring bytes are dropped.

In the first cycle after either reset ends, every port is ready: a DDC beat, a
bin and a ring packet offered in that cycle are taken as at any other time.
The core's reset state takes a few ring cycles to cross, so a ring access to a
core register whose last byte arrives in the first 3 cycles of ``ring_clk`` after
the core reset ends may still be answered ``ERROR``, with nothing performed.
Every access whose first byte is sent after the core reset has ended is
performed. The node is ready for the next request at most 13 ring cycles after
it has taken one. These figures hold while ``clk`` runs at least 4 times as fast
as ``ring_clk``.

The node frames packets from the first byte after a ring reset, so a packet
must not straddle the end of a ring reset.

DDC input
---------

A beat is offered when ``ddc_valid`` is high. It is taken unless the core is in
reset or the previous taken beat came fewer than 4 cycles earlier. A beat that
comes 1, 2 or 3 cycles after the previous taken beat is dropped and sets
``ERROR.ddc_early``. The block never stalls the DDC.

Every taken beat is either even or odd. The symbol strobe marks the first taken
beat at or after the cycle in which ``sym_strobe`` is high, and a marked beat is
always even. Each cycle in which ``sym_strobe`` is high is a strobe. An unmarked
beat has the opposite parity of the taken beat before it.
The first beat taken after a core reset is odd unless it is marked. A marked beat
that would have been odd, except the first one after a core reset, sets
``ERROR.sym_odd``. Strobes that come while an earlier strobe has not yet marked a
beat are merged with it.

Two even beats in a row happen only after a strobe on an odd beat. If the second
comes 4 to 6 cycles after the first, the slot of the first is dropped in every
stream: it gives no output sample, adds nothing to the AGC power and does
not start the gain law, though its beat has shifted the delay lines. The marked
beat's slot goes on as usual. Note that two beats make one output sample, an odd one
followed by an even one, so a symbol of 8768 input samples gives 4384 outputs.

Streams and output samples
--------------------------

Each stream is either active or idle, and changes only at a marked beat. At a
marked beat, stream *s* becomes active if bit *s* of ``STREAM_ENABLE`` is 1 in
that cycle, and idle otherwise. After a core reset every stream is idle, so no
sample leaves until the first marked beat with a stream enabled. An idle stream
takes no beats: its delay lines, its AGC power and its gain keep their values
until it is active again.

An active stream takes every beat. An odd beat is held. An even beat shifts both
of the stream's delay lines and starts an output slot. The slot's output sample
leaves on ``fft_out_data`` exactly 18 cycles after the cycle in which the even
beat was on ``ddc_data``. ``fft_out_valid`` is high in that cycle if any stream
produced a sample. A stream without a sample in that cycle shows 0 on its lane.
``fft_out_sym_start`` is high with the sample of a marked beat.

Channel filter
~~~~~~~~~~~~~~

The filter is a 47-tap symmetric half-band decimator. Each stream keeps, for I and
Q separately, an even line of 24 samples e(0) to e(23), an odd line of 12 samples
o(0) to o(11) and one held odd sample, all 0 after a core reset. A taken odd beat
replaces the held sample. A taken even beat shifts its own sample into e(0) and
the held sample into o(0), each line dropping its oldest sample. In ordinary
operation e(j) is then x(2m - 2j) and o(i) is x(2m - 1 - 2i) for the even sample
x(2m). The slot of that even beat computes

    acc = sum over j = 0..11 of c(j) * (e(j) + e(23 - j)) + c(12) * o(11)

where c(0) to c(11) are the pair coefficients h(0) = h(46) up to h(22) = h(24) and
c(12) is the centre h(23), taken from the bank that is active for the slot. The
pre-additions are exact (17 bits), each product is exact, and acc is a 40-bit
signed sum.

The filter output is acc scaled by 2^-15, rounded half to even and saturated:

    q = floor(acc / 2^15), r = acc - q * 2^15
    q = q + 1 if r > 2^14, or if r = 2^14 and q is odd
    y = min(max(q, -32768), 32767)

AGC
~~~

The AGC scales each filtered sample y = (yi, yq) by the stream's complex gain
(gi, gq), 12-bit signed, and its shift s (0 to 15):

    zi = yi * gi - yq * gq,  zq = yi * gq + yq * gi
    out = min(max(floor((z + h) / 2^s), -32768), 32767),  h = 2^(s-1) for s > 0, else 0

After a core reset the gain is gi = 1024, gq = 0, s = 10, which passes the sample
unchanged.

The power of a symbol is the sum of yi^2 + yq^2 over the stream's filter outputs
of that symbol, 44 bits unsigned and saturated at 2^44 - 1. At the first sample
of each symbol in which the stream is active, the gain law runs on the power of
the stream's last active symbol and the new gain applies from that first sample
on. The law does not run, and the gain stays, if the stream has had no active
symbol since the core reset. The law, with P the power, and t, pi and pq the
stream's live target and programmed complex value (see below):

    L = position of the leading one of P (0 for P = 0)
    f = the 5 bits of P below its leading one, P[L-1:L-5], with bits below P[0] taken as 0
    k = 32 * (L mod 2) + f
    m = ISQRT(k) = floor(sqrt(floor(2^30 / ((65 + 2 * (k mod 32)) * 2^(k div 32)))))
    s = min(max(floor(L / 2) - t, 0), 15)
    gi = floor(m * pi / 2^12),  gq = floor(m * pq / 2^12)

ISQRT is a 64-entry table of 12-bit values, from 4064 (k = 0) down to 2056
(k = 63). Its values are exactly as the formula gives them.

The live target and programmed value change only together. Writes to
``AGC_PROG_I``, ``AGC_PROG_Q`` and ``AGC_TARGET`` go to the stream's staged
registers, and a write of 1 to ``AGC_COMMIT`` sets its commit-pending bit. At the
next marked beat the three staged values are copied to the live ones and the bit
clears, whether or not the stream is active. The copy is made in the cycle in
which the gain law for the marked beat's slot starts, 9 cycles after the marked beat was
on ``ddc_data``, so the law for that slot and every later one uses the new values,
and no law ever sees a mix of old and new. The copy takes every commit that has
reached the core by the copy's cycle. A marked beat whose slot is dropped
(see DDC input) makes no copy, which then waits for the next marked beat. While the bit is set, a write to the
stream's staged registers is refused (status ``REFUSED``, ``ERROR.agc_refused``
set, the register keeps its value), and a second commit has no effect. After a
core reset the staged and live values are both the reset values of the map.

Coefficient banks
-----------------

There are two banks of 13 coefficients, 16-bit signed, scaled by 2^-15. Bank 0 is
active after a core reset, and both banks hold zeros. A write of 1 to
``BANK_SWAP`` arms a swap. The swap takes effect at the next marked beat, for all
streams at once: the slot of the marked beat uses the new bank, and the slot
before it the old one. A swap armed while one is pending has no effect.

A write to a coefficient of the active bank, or of either bank while a swap is
pending, is refused: the register keeps its value, the response status is
``REFUSED`` and ``ERROR.coef_refused`` is set. Both banks can always be read.

Bin return
----------

A bin is taken in a cycle in which ``fft_bin_valid`` and ``fft_bin_ready`` are
both high. ``fft_bin_ready`` can be low in any cycle, for as long as the reorder
queues need to drain to the framer. It is low while the core is in reset.

The FFT returns 12 * N bins per symbol and stream, where N is ``PRB_COUNT``.
Bin index k (0 to 12N - 1) belongs to PRB floor(k / 12), at position k mod 12.
The bins of one PRB come in ascending index order without bins of other PRBs
between them, and streams interleave only between PRBs. A stream's symbols come
in order. Within a symbol the PRBs come either in ascending order or in natural
FFT order, each PRB once. In natural order the PRB holding DC is split: its upper
six bins (positions 6 to 11) open the symbol and its lower six (positions 0 to 5)
close it. With N = 273, natural order returns bins 1638 to 3275
and then 0 to 1637, so PRBs come as 136 (upper half), 137 to 272, 0 to 135 and
136 (lower half).

Framing rules, applied in the order bins are taken:

- A bin at position 0 starts a PRB. A bin at position 6 that does not follow
  position 5 of the same stream, symbol and PRB starts an upper half.
- A PRB is complete at its position 11, or at its position 5 if the stream holds
  the upper half of the same symbol and PRB. An upper half is held at its
  position 11, one per stream, replacing any upper half held before.
- Any other bin, or a bin that does not continue the PRB in progress, ends the
  PRB in progress unfinished. The unfinished PRB is dropped, the bin is taken
  and dropped unless it starts a PRB or an upper half, and ``ERROR.bin_framing``
  is set.

After a core reset, each stream drops its bins until one with a symbol number
different from the first bin it took after the reset. Bins dropped this way, and
bins of a stream number of ``STREAMS`` or more, are taken and ignored, and the
framing rules do not see them. "Follows position 5" means that the previous bin
that the framing rules saw was position 5 of the same stream, symbol and PRB. A
held upper half stays held after it has completed a PRB, until another replaces
it or a core reset clears it.

Compression
~~~~~~~~~~~

A complete PRB has 24 components, c(0) to c(23): I then Q of positions 0 to 11.
With v(i) = c(i) for c(i) >= 0 and v(i) = -c(i) - 1 otherwise, and B the bit length
of the largest v(i):

    e = max(B - 8, 0)
    mantissa(i) = min(max(floor((c(i) + h) / 2^e), -256), 255),  h = 2^(e-1) for e > 0, else 0

The PRB payload is 224 bits, packed from bit 223 down: udCompParam (4 zero bits,
then e in 4 bits), then for each position 0 to 11 its I mantissa and its Q
mantissa, 9 bits each. This is the O-RAN block floating point format with a
9-bit mantissa (O-RAN Fronthaul Specifications, section 3.2).

Reorder and framer output
-------------------------

Each stream sends its PRBs to the framer in ascending PRB order within a symbol,
and its symbols in the order they came. Every complete PRB with an index below N
leaves exactly once, unless it is a duplicate or its symbol is closed before it
can leave.

- A PRB whose index is N or more is dropped and sets ``ERROR.prb_range``. It
  closes no symbol.
- A PRB of the current symbol that has already left or is already held is
  dropped and sets ``ERROR.prb_duplicate``.
- A PRB of the current symbol whose slot (PRB number mod 256) still holds an
  unread PRB of the same symbol shows that the PRBs still missing below the lower
  of the two numbers will not come. They are skipped and ``ERROR.prb_skipped``
  is set, and both PRBs then leave in order. This keeps the port moving when a
  PRB is missing and N is more than 256.
- A PRB of a different symbol closes the current one: the held PRBs of the
  current symbol leave in ascending order, the missing ones are skipped and, if
  any is missing, ``ERROR.prb_skipped`` is set. The new symbol then starts. A
  PRB of the current symbol that comes after a skip has passed it is a
  duplicate.
- A symbol whose N PRBs have all left is complete, and it stays complete if N is
  raised afterwards. A later PRB with the same symbol number is a duplicate; one
  with another number starts a new symbol.

With any other return order and N above 256, a PRB can wait for a slot that only
a PRB behind it on the port would free, and ``fft_bin_ready`` then stays low for
good. The FFT must not return such orders.

A PRB leaves as two beats on ``frm_data``: the first has payload bits [223:96],
the second payload bits [95:0] in its bits [127:32] and zeros below. Both beats
carry the PRB's ``frm_carrier``, ``frm_symbol`` and ``frm_prb``, and
``frm_last`` is high on the second. The two beats of a PRB are never separated
by a beat of another PRB. The framer serves the streams round-robin. The order
between streams is otherwise free.

Register ring
-------------

The ring carries packets of 6 bytes, with ``ring_in_valid`` high for 6
consecutive cycles. Packets may follow each other with no idle cycle. A byte
offered while ``ring_in_valid`` is low is ignored.

====  =================================================================
byte  content
====  =================================================================
0     kind [7:6], node [5:0]
1     address [15:8]
2     address [7:0]
3     data [15:8]
4     data [7:0]
5     status
====  =================================================================

Kinds: 0 read request, 1 write request, 2 read response, 3 write response. This
block is node 1. A packet for another node, or a response, is passed on
unchanged on ``ring_out`` one cycle later. A request for node 1 is taken off the
ring and answered with one response packet: the same node and address, the kind
plus 2, the register value after the access as data (0 where the status is not
``OK``), and the status:

======  ==========  ============================================================
status  name        meaning
======  ==========  ============================================================
0       OK          performed
1       ERROR       the core is in reset; nothing was performed
2       REFUSED     a coefficient or staged AGC write refused (see coefficient
                    banks and AGC)
3       UNMAPPED    no register at this address; nothing was performed
======  ==========  ============================================================

Requests carry status 0. The ring master keeps at most one request open on the
ring. A packet that arrives while the node is still answering a request (from
the request's last byte to the response's last byte, both included) is dropped
and sets ``RING_ERROR.overrun``. A packet cut short by ``ring_in_valid`` going low is
dropped and sets ``RING_ERROR.short``, whatever its node. Bytes of such a packet
for another node that have already been passed on stay passed on. The node
decodes the register map itself, so an unmapped address is answered
``UNMAPPED`` even while the core is in reset. A read returns the register's value
in a cycle between the request's last byte and the response's first byte.

Register map
------------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. RO registers
ignore writes and answer ``OK``. W1C bits are cleared by writing 1; an event in
the same cycle as the clear leaves the bit set. Addresses are hexadecimal. Reset
values of four digits are hexadecimal, the others decimal.

==============  ================  ======  =========  ==============================================
address         name              access  reset      content
==============  ================  ======  =========  ==============================================
0000            NODE_ID           RO      D0FE       ring node, answers during a core reset
0001            RING_ERROR        W1C     0          [0] overrun, [1] short
0100            STREAM_ENABLE     RW      0          [STREAMS-1:0] stream enables
0101            BANK_SWAP         WO      0          [0] write 1 to arm a swap; reads 0
0102            BANK_STATUS       RO      0          [0] active bank, [1] swap pending
0103            PRB_COUNT         RW      273        [8:0] N, PRBs per symbol (1 to 273)
0104            ERROR             W1C     0          [0] ddc_early, [1] sym_odd, [2] coef_refused,
                                                     [3] prb_skipped, [4] prb_duplicate,
                                                     [5] prb_range, [6] bin_framing,
                                                     [7] agc_refused
0105            STREAM_COUNT      RO      STREAMS    number of streams
0200 + i        COEF0_i           RW      0          bank 0, coefficient i (0 to 12)
0210 + i        COEF1_i           RW      0          bank 1, coefficient i (0 to 12)
0300 + 16s      AGC_PROG_I_s      RW      0400       [11:0] staged programmed I, signed
0301 + 16s      AGC_PROG_Q_s      RW      0          [11:0] staged programmed Q, signed
0302 + 16s      AGC_TARGET_s      RW      10         [4:0] staged target exponent
0303 + 16s      AGC_COMMIT_s      RW      0          [0] write 1 to commit the staged values;
                                                     reads 1 while the commit is pending
0304 + 16s      SYM_POWER0_s      RO      0          power of the last active symbol, [15:0]
0305 + 16s      SYM_POWER1_s      RO      0          [31:16]
0306 + 16s      SYM_POWER2_s      RO      0          [43:32] in [11:0]
0308 + 16s      GAIN_I_s          RO      0400       [11:0] gain applied now, I
0309 + 16s      GAIN_Q_s          RO      0          [11:0] gain applied now, Q
030A + 16s      GAIN_SHIFT_s      RO      10         [3:0] shift applied now
==============  ================  ======  =========  ==============================================

SYM_POWER changes when the gain law runs. Its three words come from one symbol
only when they are read within one symbol, so software reads them twice when it
needs a consistent value. A write takes effect in the core before its response leaves the node.
``PRB_COUNT`` must only change while no bins are in flight.

Where requests meet
-------------------

- A ring write and a bank swap in the same cycle: a coefficient write is judged
  against the bank state of the cycle in which it reaches the core, so a write to
  the bank that becomes active in that cycle is refused.
- A staged AGC write and the copy at a marked beat in the same cycle: the write
  is judged against the commit-pending bit of the cycle in which it reaches the
  core, so it is refused while the bit is still set.
- A bin against a full slot: ``fft_bin_ready`` is held low until the slot is
  read. Nothing is lost.
- A reset against an open handshake: see Resets. No write is reported ``OK``
  unless it was performed, and no response is sent after a ring reset for a
  request taken before it.
- A strobe on an odd beat: the beat is taken as even, ``ERROR.sym_odd`` is set,
  the slot of the even beat before it is dropped if it began 4 to 6 cycles
  earlier, and later beats alternate from the marked beat.
- DDC beats fewer than 4 cycles apart: the later beat is dropped and
  ``ERROR.ddc_early`` is set.
- A framer stall never stops the DDC side. Only PRBs out of order wait in the
  slots, so a framer stall can hold off the bin port after a few PRBs while
  slots are free. Nothing is lost.
