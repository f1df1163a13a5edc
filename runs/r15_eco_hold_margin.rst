r15: ECO hold margin of 10 ps on r13's route
=============================================

``make signoff`` in a fresh clone of commit f040172 with ``flow/scripts/eco.tcl``
changed to a hold margin of 10 ps in place of 5 (the code of commit 0f297b2,
whose comment differs), every stage on 8 threads. The build folder was a copy of
r13's. Make matched synthesis to detailed routing by content and ran the ECO,
fill, GDS, the views, the sign-off command and our own scripts anew. The copied
stamps held r13's absolute clone path and were rewritten to paths relative to
the checkout, with their dates kept. A first start, made before the dates were
kept, saw the stamps newer than the databases, began synthesis again and was
stopped within a minute; its clean step had deleted the synthesis results of the
copy, which were copied back from r13's folder before the second start.

The question was whether the ECO can keep more hold at FF than r13's +3.7 ps.
Hold inside a block has read 4 to 6 ps worse in a chip's flat timing than in the
block alone (the sign-off command's notes on closing, asap7), and the ECO's own
FF figure has come out up to 2.1 ps above sign-off's (r09), so 10 ps covers
both.

The release run r14 started at f040172 half an hour before; the change was
committed as 0f297b2 and its clone moved to that commit while it ran the tree
stage, long before its ECO (see r14's record).

ECO
---

r15's ECO took 8 minutes, like r13's. Its log::

    hold round 0: 232 paths under 10 ps, 150 cells made slower, 82 paths without a candidate or with one made slower in this round
    hold round 5: 11 paths under 10 ps, 0 cells made slower, 11 paths without a candidate or with one made slower in this round
    swaps: slew 18, port skew 17, hold 179
    fast     setup   217.48 ps  hold     5.33 ps
    fast: 11 hold paths under 10 ps left
          5.33 ps  u_framer_out.skid_hold_q[0]$_DFF_P_/D
          7.06 ps  g_queue[2].u_reorder_queue.group_set_q[15]$_SDFF_PP0_/D

The eleven paths left have no data cell with 20 ps of setup slack to give. Five
of the ten that the log lists end at the framer's skid registers, the worst of
them on the path from ``frm_ready``, whose input delay the SDC fixes. The slew and port-skew swaps are r13's, since they
come before the hold repair.

Sign-off
--------

The make's sign-off ran beside ``make views`` and ended ``SIGNOFF PASS
uplink_dfe: 29 passed`` (the record check passes against r13's figures in
``runs/signoff.csv``); the make ended ``sign-off failed: own-checks`` after
3,136 s, on utilization alone (55.19%), as in r13. Stage balance 76.4 ps, SLVT
6.67%, fanout 24, unloaded outputs 0 of 94,793, scan shift on 16 chains and the
four-state start all pass.

==========================  ======================  ======================
figure                      r13 (margin 5 ps)       r15 (margin 10 ps)
==========================  ======================  ======================
ECO hold swaps              48                      179
setup at SS                 +20.1 ps                +20.2 ps
hold at SS, TT, FF          +11.1, +15.0, +3.7 ps   +11.1, +16.3, +5.5 ps
worst hold at FF            ``hb_filter.pre_a[1]``  ``frm_ready`` to
                            (register to register)  ``skid_hold_q[0]``
port skew at SS, TT, FF     33.0, 33.1, 33.8 ps     33.0, 33.1, 33.8 ps
slew at SS, worst           274.7 ps                302.9 ps (limit 320)
leakage, power at TT        0.928, 50.09 mW         0.928, 50.09 mW
==========================  ======================  ======================

The worst slew at SS is now on ``_137213_/A2``, driven by the clone of
``g_queue[0].u_reorder_queue.inbox_low_nibble_q[33]``, a scan flop that a hold
swap made ``_R``. The ECO's guard reads a cell's edge before the swap (within
90% of the limit, 288 ps) and not after it, so a swap can take an edge past
288 ps. It passes the limit with 17 ps to spare; the guard's wording in the
specification was corrected to say what it reads.

Clock driver and hold inside the block
--------------------------------------

``runs/r15/clock_driver_hold.tcl`` times the views at FF in bare OpenSTA, with
the SDC's ``BUFx4`` on the clock port and then a ``BUFx16f``, as a chip's
stronger tree might drive it:

==========  ==========================  ============================  ==========================
views       worst hold, BUFx4           register to register,         ``frm_ready`` to
                                        BUFx4 and BUFx16f             ``skid_hold_q[0]``,
                                                                      BUFx4 and BUFx16f
==========  ==========================  ============================  ==========================
r13         +3.71 ps (sign-off +3.7)    +3.71, +3.71 ps               +5.68, +14.95 ps
r15         +5.58 ps (sign-off +5.5)    +7.06, +7.06 ps               +5.58, +14.85 ps
==========  ==========================  ============================  ==========================

The clock driver moves every register's arrival alike (8.3 ps earlier with
BUFx16f) and leaves hold between registers unchanged; only the input paths move,
because their SDC delays are fixed, and at the top those come from the Liberty
models. With r15's ECO, hold between registers at FF is +7.1 ps. This is not a
flat timing run of a chip: derates, the top's own wires and coupling are not in
it.

Two further cases of the script, ``set_input_transition`` after the driving
cell, gave the BUFx16f figures again, so OpenSTA kept the driving cell; they are
not used.
