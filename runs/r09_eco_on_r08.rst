r09: the ECO stage on r08's routed database
===========================================

r08 (release 1.0) ended with three sign-off misses, each a few ps from its limit:
hold at FF (-5.7 ps on 36 endpoints), port skew at SS (5 chain ends up to 64.6
ps from the mean) and the slew of six data pins at SS (up to 364.6 ps against
320). All three are closed here by an ECO stage on the routed database, which
fill, GDS and the views now read.

The ECO changes cells only between the library's three threshold flavours (R, L
and SL), which share footprint and pin shapes, so no cell moves and no wire
changes. An earlier trial of the stock ECO (hold buffers, then an incremental
global and detailed route) had its detailed router start over on every net: the
first pass stood at 20% after 9.5 minutes with 36.6 GB, as long as the first
route. The ECO works against extracted wires at SS, TT and FF, in this order:

- slew: drivers of pins over 90% of the 320 ps limit are made faster;
- port skew: a port register more than 35 ps from the port registers' mean
  arrival at SS moves by the nearest clock cell ahead of it whose other port
  registers lie on the same side of the mean (slower for an early register,
  faster for a late one);
- hold: on each path with less than 3 ps of hold, the data cell with the most
  setup slack is made slower, if that slack is at least 20 ps and its edge stays
  within 90% of the slew limit.

How r09 was run
---------------

r09 is ``make signoff RECORD=1`` at commit ef0341f on the side branch ``r09``,
which holds the ECO commits of ``main`` without the SRAM gate change of 7175a7d.
Its checkout was laid anew in the project's folder, and its build folder is a
copy of r08's: the stamps of every stage up to detailed routing hold the same
content hashes of their inputs as in r08 (their file paths were renamed to the new
checkout), so make reran the ECO, fill and GDS only. The release flow
rebuilds the same databases from an empty build, since the stage inputs are
equal; r10 is that run for the next commit of ``main``.

Three attempts
--------------

=======  ==========================================  ==========================================
attempt  ECO                                         sign-off
=======  ==========================================  ==========================================
1        5e644f5: extracted in the ECO session,      LVS gds/wires: 14 M2 shapes of the
         SDC read before the SPEF                    database missing from the GDS; hold at FF
                                                     -3.5 ps on 5 paths from ``frm_ready``;
                                                     slew passes (stopped after power)
2        83501fc: extraction in a session of its     not run: the ECO itself left five
         own, SDC read again after the port-skew     ``scan_in`` paths at -10.4 ps against the
         moves                                       flow's input 30 ps early
3        2eca606: SDC read after the SPEF,           slew, hold and port skew pass; the run
         ``scan_in`` judged against sign-off's 0     failed only on the three pending rows
                                                     that no longer had a miss under them
final    ef0341f: the same ECO, pending rows         below; sign-off, views and our own
         removed                                     scripts only, since the ECO, fill and
                                                     GDS stamps matched the third attempt's
=======  ==========================================  ==========================================

The first attempt saved the database that OpenRCX had extracted. Extraction
rewrites each net's wire into ordered paths and drops its patch rectangles, and
the streamed GDS lacked 14 of them; KLayout warned of joined paths with short
end segments on M2 at the same places. The ECO now takes its SPEF from a session
of its own (``eco_extract.tcl``), which saves nothing.

The SDC takes the port budgets from the register nearest the port registers' mean
clock arrival, and picks that register when it is read. Read before the SPEF,
and kept through the port-skew moves, it was no longer the nearest one, and
sign-off, which picks it anew, saw the hold paths from ``frm_ready`` 6.5 ps worse
than the ECO had. The ECO now reads the SDC once the SPEF is in and again after
the moves. Read so, the flow's ``scan_in`` input 30 ps early, a margin for
estimated wires, left five chain heads at -10.4 ps with no cell to slow, so the
ECO sets sign-off's 0 again on extracted wires.

ECO stage
---------

The stage took 489 s and 4.2 GB, of which the extraction session about three
minutes; fill took 223 s and the GDS 47 s. Its own report, against the flow's
SDC with sign-off's ``scan_in`` input delay::

    routed database, extracted
    slow     setup    42.21 ps  hold    19.50 ps
    typical  setup   163.34 ps  hold     4.25 ps
    fast     setup   213.52 ps  hold    -5.69 ps
    port skew round 0: deviations -62.8 to 61.5 ps
    port skew round 6: deviations -35.0 to 32.9 ps
    hold round 0: 102 paths under 3 ps, 65 cells made slower, 37 paths without a candidate or with one made slower in this round
    hold round 3: 0 paths under 3 ps, 0 cells made slower, 0 paths without a candidate or with one made slower in this round
    swaps: slew 18, port skew 19, hold 77
    after the ECO
    slow     setup    39.86 ps  hold    20.99 ps
    typical  setup   162.37 ps  hold    12.56 ps
    fast     setup   217.25 ps  hold     3.00 ps

=========================  =====  ===============================================
repair                     swaps  cells
=========================  =====  ===============================================
slew                       18     AO21x1 R to L (9) and one to SL, which drive
                                  SRAM read data 84 um to the entry registers;
                                  five ``scan_out`` port buffers and one
                                  inverter in queue 1
port skew                  19     BUFx8 and BUFx12f clock buffers, L to R (9) or
                                  to SL (9), and one ICG to SL
hold                       77     59 launching flops SDFHx1 L to R, 16 buffers L
                                  to R, two gates
=========================  =====  ===============================================

The early chain ends of streams 1 and 2 each sat under a leaf buffer, and the
ECO climbed up to three levels of their subtree, all of whose port registers
were early too. Queue 1's late chain end sits alone at the end of 17 clock cells
(six of them TritonCTS's delay buffers), and six of them went to SL. The ECO's
last report lists ``scan_out[11]`` at 386 ps against its design-wide 320 ps with
the SDC's 10 fF load; the library gives output ports no limit, and sign-off does
not bound them.

Sign-off
--------

``make signoff RECORD=1`` ran the sign-off beside ``make views``, then our own
scripts, in 2,495 s with a peak of 13.0 GB. The sign-off took 1,943 s and
ended::

    SIGNOFF PASS uplink_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared this time (the checkout stood in the project's folder).
Our own scripts passed except utilization (55.19% on the frozen outline, listed
since r08), so ``make signoff`` ended ``sign-off failed: own-checks``.

==========================  =====================  =====================
figure                      r08                    r09
==========================  =====================  =====================
setup at SS                 +41.2 ps               +40.0 ps
hold at SS                  +19.5 ps               +21.0 ps
hold at TT                  +4.2 ps                +12.6 ps
hold at FF                  -5.7 ps (36)           +0.9 ps
port skew at SS, TT, FF     64.6, 49.4, 40.7 ps    39.1, 35.8, 33.3 ps
port registers over 50 ps   5 of 454               0 of 454
slew at SS, worst           364.6 ps (6 over)      284.2 ps
clock slew at TT            40.0 ps                40.0 ps
SLVT share                  6.29%                  6.30%
power at TT                 50.4 mW                50.4 mW
IR drop                     0.67%                  0.67%
==========================  =====================  =====================

Sign-off found FF hold at +0.9 ps where the ECO's own timing had +3.0 ps, so the
ECO's hold margin on ``main`` is now 5 ps. Setup at SS came 1.2 ps lower than
in r08, since 59 launching flops became slower; the worst setup path is still
``scan_in[2]`` to a filter's scan input. The routing is r08's, so the layout
picture of r08 stands for r09.

Not run or not changed here: the clock tree, global and detailed routing (r08's,
by the stamps); ``signoff run --release``, since our utilization check still
fails; the views were built beside the sign-off (``build/flow/logs/views.log``),
and the integration notes keep release 1.0's figures.
