r21: release 2.1, the clock tree from the floorplan
===================================================

``make signoff RECORD=1`` of commit af9702b ran in a clean clone with an empty
build folder on 8 threads, and ended ``SIGNOFF PASS uplink_dfe: 28 passed``
with every one of our own scripts passing (make exit 0, 5,349 s). ``signoff run
--release`` on the same database then ended ``SIGNOFF PASS uplink_dfe: 29
passed``. Through global routing the run repeats attempt 8 of r20 exactly
(47 taps, 1,625 hold buffers at the tree, 698,275 um of global route).

Detailed routing took 1,890 s with a 24.4 GB peak and five passes
(10,844, 1,173, 513, 21, 0 violations), against 4,486 s and seven passes in
r19. The ECO's port-skew step found every port register within 21.4 ps of the
mean and made no swap; it made 16 slew swaps and 2 hold swaps (r19: 21, 47 and
294).

::

    clocks port_skew/func/SS/clk pass 0.02137 ns (at most 0.05), u_ddc_in.ddc_q[3]$_DFF_P_/CLK at 0.2833, mean 0.3047
    clocks slew/func/TT pass 43.347 ps (at most 60)
    slack hold/func/FF pass 0.011083 ns (at least 0), u_bfp_compress.port_data_q[18]$_DFF_P_/QN to u_bfp_compress.decode_q[18]$_DFF_P_/D
    power total pass 48.63 mW on the run test=workload, mode func, corner TT

==============================================  ==============  ==============
figure (sign-off unless noted)                  r19 (2.0)       r21 (2.1)
==============================================  ==============  ==============
mean clock arrival of clk's registers, SS       693.3 ps        304.7 ps
mean clock arrival, TT / FF                     511.5 / 406.6   232.2 / 191.4
clock network power at the workload, TT         9.75 mW         8.41 mW
total power at the workload, TT                 50.04 mW        48.63 mW
port skew, SS / TT / FF                         47.5 / 37.4 /   21.4 / 15.4 /
                                                33.7 ps         12.3 ps
hold between registers, FF                      +4.4 ps         +11.1 ps
hold buffers (tree, global route)               3,971 + 25      1,625 + 2
setup, SS                                       +21.2 ps        +51.0 ps
hold, SS / TT                                   +14.1 / +16.7   +28.3 / +20.0
clock slew, TT                                  41.8 ps         43.3 ps
static IR drop, VDD                             0.41%           0.48%
wire                                            525,998 um      527,033 um
detailed routing                                4,486 s         1,890 s
==============================================  ==============  ==============

Every target of the clock-tree job is met: the mean arrival (at most 500 ps),
clock power (at most 8.5 mW), total power (at most 49.0 mW), port skew (at most
40 ps at every corner) and hold between registers at FF (at least +6 ps). Hold
buffers fell by 59%, because the registers' clock arrivals lie closer together.
The mean arrival is sign-off's ``clock_arrival_clk``, the mean over all of
clk's registers, which is also the mean that port skew is measured against.

Bare OpenSTA of the views at FF (``runs/r15/clock_driver_hold.tcl``) gives
+11.08 ps between registers with the SDC's ``BUFx4`` driver, a ``BUFx16f`` and
an ideal edge. The LEF of the views is byte for byte the LEF of release 2.0, so
the abstract is unchanged. The Liberty models change with the insertion.

Not run or not checked
----------------------

- The integration notes were not renewed from r21's views; they still give
  release 2.0's figures. The views report at SS and FF ran on r21's views
  (both passed) but its figures were not carried into the notes.
- No flat chip timing was run.
