Runs
====

One row per run that reached a stage. Slack is at the SS corner in ps, area in
um2 (cells without macros, at synthesis where the run gives no other figure),
overflow in global-route edges, DRC the router's count after detailed routing.
For r04, r06 to r11, r13 to r15, r17, r19, r21 and r22 the slack and area are sign-off's (extracted
parasitics; hold is the worst of the SS, TT and FF corners, at SS for r04 and at
FF for r06 to r11, r13 to r15, r17, r19, r21 and r22; r12's, r18's and r20's are the global-route stage's estimates, and r18's area is at placement). r01 ran at four streams,
every later run at three.

=====  ==========================  ===============  ======  ========  ======  ========  =====  ========  =============================
run    commit                      stage            WNS     TNS       hold    overflow  DRC    area      record
=====  ==========================  ===============  ======  ========  ======  ========  =====  ========  =============================
r01    a00b39e + front and ring    synthesis        \-      \-        \-      \-        \-     17,444    r01_trial_synthesis.rst
r02    8e9fc96                     detailed place   -494    -689,450  26.5    \-        \-     13,556    r02_first_placement.rst
r03    5047260                     detailed place   +3.2    0         21.8    \-        \-     14,288    r03_placement_setup_repair.rst
r04    a42c1f9                     GDS, sign-off    +21.0   0         -9.0    0         0      15,962    r04_full_rtl_placement.rst
r05    6b158c6                     floorplan        \-      \-        \-      \-        \-     14,541    r05_freeze_synthesis.rst
r06    419e475                     GDS, sign-off    +24.0   0         -6.3    0         0      16,164    r06_frozen_rtl_routed.rst
r07    4c8da69, fill 4fbd4fe       GDS, sign-off    +36.8   0         -14.0   0         0      15,408    r07_clock_tree_from_floorplan.rst
r08    04f68d7                     GDS, sign-off    +41.2   0         -5.7    0         0      15,705    r08_release_1_0.rst
r09    ef0341f, r08's route        ECO, sign-off    +40.0   0         +0.9    0         0      15,705    r09_eco_on_r08.rst
r10    78b284d                     ECO, sign-off    +34.7   0         +3.2    0         0      15,587    r10_signoff_pass.rst
r11    5ddffa1                     ECO, sign-off    +34.7   0         +3.2    0         0      15,587    r11_release_1_1.rst
r12    5ddffa1 + delay cells       global route     +4.9    0         +13.8   0         \-     \-        r12_hold_delay_cells.rst
r13    12cc7a4                     ECO, sign-off    +20.1   0         +3.7    0         0      15,455    r13_delay_cells_routed.rst
r14    0f297b2                     ECO, sign-off    +20.2   0         +5.5    0         0      15,455    r14_release_1_2.rst
r15    0f297b2, r13's route        ECO, sign-off    +20.2   0         +5.5    0         0      15,455    r15_eco_hold_margin.rst
r16    f1771c5                     GDS, sign-off    \-      \-        \-      0         0      \-        r16_replaced_machine_rail_vias.rst
r17    3483da9                     ECO, sign-off    +20.2   0         +5.5    0         0      15,455    r17_release_1_3.rst
r18    5c43394                     global route     +1.2    0         +7.8    0         \-     14,309    r18_outline_2_0_trial.rst
r19    8efcbba                     ECO, sign-off    +21.2   0         +4.4    0         0      15,432    r19_release_2_0.rst
r20    af9702b, r18's placement    global route     +9.4    0         +14.7   0         \-     \-        r20_clock_tree_trials.rst
r21    af9702b                     ECO, sign-off    +51.0   0         +11.1   0         0      15,145    r21_release_2_1.rst
r22    5116cf1 (RTL 5a84e4e)       ECO, sign-off    +3.6    0         +10.2   0         0      15,254    r22_release_2_2.rst
=====  ==========================  ===============  ======  ========  ======  ========  =====  ========  =============================
