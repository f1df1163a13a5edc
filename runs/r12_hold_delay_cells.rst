r12: hold repair with the kit's delay cells, judged at global routing
=====================================================================

Trials of the clock-tree and global-route stages on r11's placement
(``3_5_detail_place.odb`` of commit 5ddffa1), each on 8 threads, beside r11's
global and detailed routing and at a lower priority than it. They decided the
hold repair of the flow after release 1.1. No trial was routed in detail.

Cause
-----

r10 and r11 put 7,593 hold buffers in at the tree and 489 at global routing, all
``BUFx2_ASAP7_75t_R``, against the aim of fewer than 6,868 (half of r06's
13,735). The hold misses that the tree leaves are mostly large: r11's repair
starts from -105.7 ps on 3,614 endpoints, so a path takes several buffers of
13 to 23 ps each at FF. The kit has delay cells for this (``HB1xp67`` to
``HB4xp67``), but the platform's bar on every ``xp`` cell keeps them out. At FF
``HB4xp67_ASAP7_75t_R`` gives 34 to 45 ps in 0.102 um2, ``BUFx2`` 13 to 23 ps in
0.073 um2 (the kit's RVT Liberty, rise delay at the three smallest loads of the
first slew index).

Trials
------

======  ============================================  ==========================================================
trial   change against r11's flow                     result (estimated wires; setup at SS, hold worst of SS and FF)
======  ============================================  ==========================================================
r11     none, the release run                         tree: 7,593 hold buffers, setup +1.2 ps, hold +1.6 ps;
                                                      global routing: 489 more, 2,457 slew buffers, setup +1.3 ps,
                                                      hold +14.8 ps; 98,767 cells
T1      delay cells allowed in the tree's hold        4,206 hold buffers (4,195 ``HB4xp67``); hold left at
        repair                                        -38.6 ps on 8 scan inputs (RSZ-0064), setup -1.4 ps
T2      T1, then a hold repair with plain buffers     13 more buffers and hold +15.0 ps, but the setup repair
                                                      after them removed 2 buffers and hold ended at -27.9 ps
G2      T2 through global routing, delay cells in     no overflow; 2,470 slew buffers, 4,469 hold buffers in
        its first hold repair                         all; setup +1.0 ps, hold +14.6 ps; 95,167 cells
T3      T2, setup repair without buffer removal,      4,206 + 13 + 15 hold buffers; setup -1.3 ps, hold +7.3 ps
        then hold with plain buffers once more
G3      T3 through global routing, as in G2           no overflow; 2,480 slew buffers, 242 hold buffers
                                                      (4,476 in all); setup +4.9 ps, hold +13.8 ps; 95,184 cells
======  ============================================  ==========================================================

The tree stage's log of T3::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4206 hold buffers.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    worst slack max -1.29
    worst slack min 7.30

Counted by instance name in the global-route databases, r11 has 8,082 hold
buffers (all ``BUFx2``) and G3 has 4,476 (4,432 ``HB4xp67_R``, 38 ``BUFx2_R``, 6
``BUFx4_SL``), 45% fewer, with 3,583 fewer cells in all. At the tree the
repairs' messages add up to the database's count (4,234), but at global routing
they report 3 and 2 buffers where the database gained 242 (237 ``HB4xp67`` and
5 ``BUFx2``, all named ``hold*``), so the counts here are the databases'. Global
routing demand fell from 914,899 to 911,833 edges, and the slew repair found
1,101 violations against r11's 1,093.

The flow after release 1.1 takes T3 and G3's order (``flow/scripts/cts.tcl``,
``flow/scripts/global_route.tcl``, and the specification's placement, repair and
routing section).

Not run
-------

No detailed route, ECO or sign-off of G3. Whether the delay cells change the
detailed router's time, the extracted hold at FF or the slew of the ECO stage is
for the next full run to show. The delay cells have their pins on M1 at the
cell's edges like ``BUFx2``, 0.378 um wide against 0.270, and the ECO can swap
them between flavours as any other cell.
