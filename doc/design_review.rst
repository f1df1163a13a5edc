Guanabana-DFE design review
===========================

The plan was reviewed before design work started, against the customer's
requirements, by working concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans and the design's own hazards. Only faults that could be
shown with a failing case were kept. Each one was fixed in the plan, and no
requirement was eased. The table gives the failing case, its severity, the fix
and the bench run (``+test=...``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In an 8-cycle slot the first sample of a new symbol enters the gain
       multiply in cycle 21, two cycles before a 7-cycle gain law is done, so
       that sample is scaled with the old gain.
     - serious
     - The window is 5 cycles (17 to 21 with the port registers of R15). Target and calibration are folded
       into one programmed complex value, and each carrier has its own gain
       unit.
     - ``+test=agc``
   * - R2
     - Beat parity taken from the first beat after reset makes every symbol
       start on an odd beat after half of all resets. The delay into the FFT
       window changes from one reset to the next.
     - serious
     - The first ``sym_strobe`` after a core reset sets the parity. A later
       strobe on an odd beat re-phases and sets a sticky error.
     - ``+test=resets`` (release on an even and an odd beat),
       ``+test=corners``
   * - R3
     - In natural FFT order the DC PRB (136 of 273) is split, its upper six
       bins first and its lower six last. Grouping 12 contiguous bins
       misframes every later PRB.
     - serious
     - The compressor holds the leading six bins of each stream's DC PRB and
       completes it at the end of the symbol.
     - ``+test=orders`` (natural and ascending order)
   * - R4
     - After a core reset in mid-symbol, or a skipped or duplicated PRB, the
       read side waits for a PRB that never comes, ``fft_bin_ready`` stays low
       and the shared return port stops every stream.
     - serious
     - A PRB of a later symbol closes the current one (held PRBs sent in order,
       missing ones skipped, sticky error). Duplicates are dropped, and after a
       reset each stream drops bins until their symbol number changes.
     - ``+test=prb_errors``, ``+test=resets``
   * - R5
     - With a stream disabled its clock gate is closed, and a core reset never
       reaches its synchronous reset. It keeps stale state, and a four-state
       simulation keeps unknowns.
     - serious
     - The stream gate is enabled while the stream is on or the core reset is
       active.
     - ``+test=enable``, four-state simulation with a stream disabled
       from reset
   * - R6
     - A ring write made while ``rst_n`` is held is reported complete and lost,
       and a handshake cut by either reset can deliver a stale write or read
       response afterwards.
     - serious
     - A synchronized core reset makes the ring node answer core registers with
       an error status. Either reset withdraws open requests, and a response
       with no read open is dropped.
     - ``+test=resets``, ``+test=ring``
   * - R7
     - A central phase counter and its per-stream clone each cost a cycle and
       push the latency from 17 to 19.
     - moderate
     - Each stream loads its own valid, parity and phase registers straight
       from the beat decision, and the coefficient copies load one cycle later.
       Since R15 the decision is made from port registers in cycle 1, so the
       latency is 18.
     - ``+test=workload`` (latency and spread), run r03 (paths from the port
       registers of ``ddc_valid`` and ``sym_strobe``)
   * - R8
     - Writes made after a swap is armed still land in the armed bank until the
       boundary, up to 35.7 us later. The bank goes live half old and half
       new.
     - moderate
     - Each bank has its own addresses, status shows the active bank and a
       pending swap, and writes to the active or armed bank are refused with a
       sticky error.
     - ``+test=swap``
   * - R9
     - 273 PRBs in a 35,677-cycle symbol need one PRB every 130.7 cycles per
       stream, and 33 cycles across four streams is slower than that.
     - moderate
     - The design and the throughput goal use 130.7 cycles per stream.
       The workload offers bins back to back to measure the block and not
       the pacing of the testbench.
     - ``+test=workload``
   * - R10
     - Each stream's phase copy drives about 128 mux selects, and OpenROAD's
       repair clones only combinational cells. The flow would build buffer
       trees instead of clones.
     - moderate
     - A script of our own after global placement clusters each shared
       register's loads (at most 24) and duplicates the register there. The RTL
       copies carry keep attributes.
     - routed run (largest fanout and clone count)
   * - R11
     - Ungated, each SRAM draws 2.7 mW from its clock edges on top of the 2 mW
       that the IR check adds, almost 5 mW per SRAM.
     - moderate
     - Each SRAM column's clock is gated by its registered access request.
     - routed run (power report per SRAM, from the ``+test=workload``
       activity)
   * - R12
     - About 13,000 flops and 48 multipliers give about 10,000 um2 of cells, so
       the outline is nearer 210 by 180 um. The coefficient broadcast is up to
       140 um, not 70, and only M6 runs east to west over the SRAMs.
     - minor
     - The sizes are corrected and derived in the specification, and the M6
       strap pitch over the columns leaves room for the read-side crossing.
     - placement run (utilization, outline), routed run (M6 use over the
       columns)

A second review of the plan, again by reading it against the requirements, found
three more cases. Each was turned into a directed test or a timing check and run
on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Stream 0 loses PRB 0 of an ascending symbol. PRBs 1 to 255 take slots 1
       to 255 and PRB 256 takes slot 0, so PRB 257 finds PRB 1 unread in slot 1
       and the shared return port is held off for good. In natural order the
       same loss stops the port at PRB 1. A loss above PRB 15 does not show it.
     - serious
     - Already handled. A PRB that finds an unread PRB of its own symbol in its
       slot proves that the missing PRBs below the lower of the two will not
       come, so the read side skips them and sets ``ERROR.prb_skipped``. The
       reorder-queue protocol model shows the port stuck without this rule.
     - ``+test=prb_errors`` (PRB 0, 1, 7, 14 or 15 lost, both orders, all
       three queues), protocol model runs ``queue-*-skip``
   * - R14
     - The 12-bit I, 12-bit Q and the target exponent of a carrier are written
       one at a time over the ring. Changing the phase from (2047, 0) to
       (0, 2047), I first, leaves (0, 0) live until Q is written, and a gain law
       in that gap zeroes the next symbol. A single write can also land inside
       the law and mix an old exponent with a new mantissa.
     - serious
     - Fixed. The three values are staged, and a write to ``AGC_COMMIT`` copies
       them together when the gain law of the next marked beat starts. Staged
       writes and a second commit are refused while the commit is pending.
     - ``+test=agc`` (split update with a law between the writes, commit,
       refusals), ``+test=enable``, ``+test=ring``
   * - R15
     - A strobe in the same cycle as the beat it marks arrives with 550 ps of
       the cycle used outside, which leaves about 420 ps to reach parity
       registers up to 200 um away. A first symbol after reset can start on the
       wrong beat and a bank swap can miss its first coefficient phase.
     - serious
     - Fixed. ``ddc_valid``, ``ddc_data`` and ``sym_strobe`` are registered at
       their ports, and the beat decision is made from those registers in the
       next cycle. The latency becomes a constant 18 cycles, inside the limit
       of 20.
     - ``+test=resets`` and ``+test=swap`` (strobe 0 to 3 cycles ahead of its
       beat), run r03 (``sym_strobe`` to its port register +286 ps at
       placement)

Three points came up that are not faults but need care in the design:

- The odd delay line must not shift before phase 7 reads the centre sample. It
  shifts only at the even beat, and the odd beat just replaces the held sample.
- The SRAM model drives unknown data while ``ce_in`` is low, so read data is
  captured in the cycle after the read.
- The stage-balance spread cannot be judged without synthesis. It is watched from
  the first synthesis on.

The outline of release 2.0 (core 220.158 by 183.600 um in place of the freeze's
221.454 by 185.220 um) was reviewed in the same way, by reading the requirements
and the changed floorplan section of the specification and measuring the
floorplan and placement of run r18 against r17. The pin counts and spans per
edge, the pins' tracks, the SRAM pin access, the channel fill, the M6 crossing
over the columns and the power grid's connections were found sound at the new
outline. The faults were all in the specification's figures, and no setting of
the flow changed because of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The rows above the SRAM columns were said to hold the compressor. The
       compressor is 6,838 cells and about 1,315 um2 with scan flops, while the
       53 rows above the columns hold about 830 um2 at the placement density.
       In r18 only 85 um2 of the compressor lies there, beside 456 um2 of queue
       2's slot registers, and r17 had the same split.
     - minor
     - The specification's regions say where the compressor is placed (east
       end of the west part, channels 0 and 1) and what fills the rows above
       the columns. The floorplan step's comment names the read side.
     - r18 placement (per-region area), r19
   * - R17
     - Row widths and counts were quoted from keep-out edges: 8.66 um for
       channels 1 and 2 (rows are 8.64 um), 9.74 um for the east strip (9.72
       um), 14.52 um above the columns (53 rows are 14.31 um), and "340 rows"
       for 340 row pairs.
     - minor
     - The figures are taken from the rows and sites.
     - r18 floorplan (row boxes)
   * - R18
     - The west part was drawn to 125.66 um, which made channel 0 11.88 um wide
       and put the centre of the bin-return pins (126.74 um) inside channel 0
       rather than at the east end of the west part.
     - minor
     - Every channel is 10.8 um wide including its keep-out, so the west part
       ends at 126.74 um.
     - r18 pin placement
   * - R19
     - The framer was given as 321 flops and 120 um2. The netlist has 368 flops
       (134 um2 as scan flops), and its 45 stream select flops sit in channel 2,
       not in the east strip.
     - minor
     - Figures corrected. The strip is 12% full, so no change to the floorplan.
     - r18 placement
   * - R20
     - The integration notes, the README and the pending list still gave the
       old die (225.774 by 189.540 um) and the utilization miss, which a build
       of the new outline no longer has (56.00% by the utilization script on
       r18's scan database).
     - minor
     - Renewed from the release run of the new outline.
     - r19

The clock tree of release 2.1 (an H-tree of taps, copies of the clock gates at
the branch and leaf levels, every register seven cells from the pin) was reviewed
by reading the requirements and the changed Clocking section of the
specification, and recomputing its levels from the library at SS, TT and FF,
before the design was routed. The geometry and counts, the fanout of every
level, the insertion (about 335 ps at SS on M5 wires), the register clock-pin
slew of full leaves, the SRAM lead and its hold at FF, the SRAM gates' slew, the
delay buffer step, the power argument for moving gates on ``clk`` to the branch
level, and the equivalence, scan and reset behaviour of the gate copies were found
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A port interface with one or two registers (symbol strobe, core reset)
       got a leaf and a branch node of its own, each with a single load: 17.9
       ps for the ``BUFx3`` leaf and 31.5 ps for the ``BUFx8`` branch at SS,
       against about 85 ps for the loaded levels around it. The strobe register
       sat 36 ps ahead of its tap's mean at SS (19 ps at FF), and the tap balance
       lets a tap sit up to one delay buffer (33 ps) below the latest, so port
       skew could reach 51 ps against sign-off's 50. The lightly loaded DDC, FFT
       and framer leaves were about 13 ps early as well.
     - serious
     - Port groups of 8 registers or fewer share leaves with the registers
       around them. After the tap balance, each branch node of port registers
       alone is delayed to within half a delay buffer of the mean of all
       registers, the mean that sign-off measures port skew against. The ECO's
       port-skew step uses that mean too.
     - r20 trial (clock-tree report per interface), r21 sign-off
   * - R22
     - The slew step was said to act on cells "whose registers see" more than
       55 ps. A branch copy of a gate drives five leaf gates within 60 um (about
       24 fF), which gives 64 ps at TT on their clock pins with an ``ICGx3``,
       and those pins are clock pins with the 60 ps limit. The SRAM clock pins
       were not named either.
     - moderate
     - The step reads every clock pin that the tree drives: registers, gates
       and SRAMs. Branch copies are ``ICGx5`` and are made larger by the step
       where their pins exceed 55 ps at SS.
     - r20 trial (worst clock-pin slew), r21 sign-off
   * - R23
     - The H-tree puts a buffer at the centre of every box, but 22 of its 54
       cells fall inside an SRAM column (the level-one buffers at x = 165.12
       um, the level-two ones at 137.6 and 192.64 um, and the taps at 151.36,
       178.88 and 206.4 um).
     - minor
     - The specification states that such a buffer is placed at the nearest
       free site outside the column's keep-out, 1.1 to 4 um away, about 1 ps.
     - r20 trial (placement of the trunk)
   * - R24
     - The section gave no clock-power figure against the 8.5 mW aim. Counting
       its levels at TT gives about 8.9 mW (7.5 to 10.5 mW over the plausible
       gating duty and leaf wire).
     - minor
     - The trial's clock power at the workload, estimated after the tree and
       after global routing with the activity of release 2.0's workload, is
       given with its share per level. Folding the stream enable into the delay
       lines' gates, also proposed, would add logic to the frozen RTL's gating
       and was not done.
     - r20 trial (clock power estimate), r21 sign-off
