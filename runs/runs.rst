Runs
====

One row per run that reached a stage. Slack is at the SS corner in ps, area in
um2 (cells without macros), overflow in global-route edges.

=====  ==========================  ===============  ======  ========  ======  ========  =====  ========  =============================
run    commit                      stage            WNS     TNS       hold    overflow  DRC    area      record
=====  ==========================  ===============  ======  ========  ======  ========  =====  ========  =============================
r01    a00b39e + front and ring    synthesis        \-      \-        \-      \-        \-     17,444    r01_trial_synthesis.rst
=====  ==========================  ===============  ======  ========  ======  ========  =====  ========  =============================
