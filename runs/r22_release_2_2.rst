r22: release 2.2, two mends of the FFT sample port
==================================================

Release 2.1's RTL had two faults at the FFT sample port. A one-cycle core reset
let a sample from before the reset out in the cycle after it, because
``fft_out`` cleared only from the port stage of the reset while the AGC's output
registers cleared a cycle later. A strobe on an odd beat 7 cycles after an even
beat ran the gain law on a power that missed the earlier slot, because that
slot's sum landed in the power register in the very cycle of the law's snapshot.
Commit 13fa9d9 adds a case for each to the testbench, which fails on the old
RTL::

    BENCH FAIL resets: 1 errors, first: fft_out_valid high with no sample expected
    BENCH FAIL agc: ... read of 0304 returned 0000, expected bc50
                        read of 0308 returned 03f8, expected 035a

Commit 5a84e4e clears the FFT output register from both reset stages and gives
the law the power together with the sum that lands in its first cycle. The
mends went through a new run rather than an ECO, since both change the
netlist's logic and the flow rebuilds from the RTL in under three hours.

The stages to GDS ran from an empty build folder, on 8 threads, in a snapshot of
the checkout whose RTL, flow, constraints, ``design.json`` and ``Makefile`` equal
commit 5a84e4e's (compared file by file). ``make signoff RECORD=1`` then ran in a
clean clone of 5116cf1 (later only by the layout picture script) with that build
folder. Every stage's stamp matched by content, so the make rebuilt nothing and
went straight to the views and the sign-off. It ended
``SIGNOFF PASS uplink_dfe: 28 passed`` with every one of our own scripts passing
(make exit 0, 2,444 s), and ``signoff run --release`` in the same clone ended
``SIGNOFF PASS uplink_dfe: 29 passed``.

The tree added 1,770 hold buffers and global routing 3, against 1,625 and 2 in
r21, with no overflow. Detailed routing took 3,983 s with a 24.9 GB peak and
five passes (20,251, 1,788, 941, 10, 0 violations), against 1,890 s and 10,844
violations after the first pass in r21, while CI and a gate-level simulation
shared the machine. The ECO made 20 slew swaps and no port-skew or hold swap
(every port register was within 16.0 ps of the mean).

::

    slack setup/func/SS 0.003562 ns (at least 0), scan_in[0] to g_stream[0].u_hb_filter.odd_line[149]$_DFFE_PP_/SI
    slack hold/func/FF 0.010206 ns (at least 0), u_ddc_in.ddc_q[75]$_DFF_P_/QN to g_stream[2].u_hb_filter.even_line[11]$_DFFE_PP_/D
    clocks port_skew/func/SS/clk 0.016043 ns (at most 0.05), g_queue[2].u_reorder_queue.entry_q[434]$_DFFE_PP_/CLK at 0.3184, mean 0.3024; 0 of 452 port registers over
    power total 48.79 mW on the run test=workload, mode func, corner TT
    gatesim final/test=agc passes from seed1, seed2, seed3, ones

==============================================  ==============  ==============
figure (sign-off unless noted)                  r21 (2.1)       r22 (2.2)
==============================================  ==============  ==============
setup, SS                                       +51.0 ps        +3.6 ps
hold, SS / TT / FF                              +28.3 / +20.0   +28.5 / +18.7
                                                / +11.1 ps      / +10.2 ps
port skew, SS / TT / FF                         21.4 / 15.4 /   16.0 / 10.9 /
                                                12.3 ps         8.8 ps
mean clock arrival of clk's registers, SS       304.7 ps        302.4 ps
clock network power at the workload, TT         8.41 mW         8.48 mW
total power at the workload, TT                 48.63 mW        48.79 mW
cells after synthesis                           88,695          89,692
cell area                                       15,145 um2      15,254 um2
utilization with scan flops (own script)        56.00%          56.25%
stage balance (own script)                      64.2 ps         66.1 ps
hold buffers (tree, global route)               1,625 + 2       1,770 + 3
wire                                            527,033 um      531,310 um
static IR drop, VDD                             0.48%           0.48%
detailed routing                                1,890 s         3,983 s
==============================================  ==============  ==============

The worst setup path is now a scan input in ``func`` mode: ``scan_in[0]`` with
550 ps outside to the first flop of chain 0, which the restitch put in stream
0's filter. The flow's repair closes setup to zero and leaves the margin after
extraction to the route, so the +3.6 ps is a pass with little to spare. The
synthesized netlist has 997 cells more than r21's. The RTL adds only an OR of
the two reset stages and the power bypass of three streams, so most of the
difference is synthesis taking other choices on the changed logic; the cause was
not traced.

Bare OpenSTA of the views at FF (``runs/r15/clock_driver_hold.tcl``) gives
+10.21 ps between registers with the SDC's ``BUFx4`` driver, a ``BUFx16f`` and
an ideal edge, and +52.5 ps (``BUFx4``) and +61.8 ps (``BUFx16f``) from
``frm_ready`` to the framer's skid register. ``make views-report`` ran at SS and
FF on r22's views, and the integration notes are renewed from it. The LEF's pins
lie where the integration notes' pin table of release 2.0 puts them, with the
same die and 21 straps of each supply. Release 2.1's LEF was not kept, so the
two were not compared byte for byte.

The layout picture (``runs/r22/routed.png``) comes from
``scripts/layout_image.tcl`` in the offscreen GUI at 0.35 um a pixel, so it shows
the unit colours that the pictures up to r21 lacked.

Not run or not checked
----------------------

- No flat chip timing was run.
- The ``clk`` chain lengths changed (every chain 1,203 or 1,204 flops, no cut
  moved) and the ``ring_clk`` chain has 63 flops against 64 in r19. The shift
  simulation passes on all 16 chains; which ring flop synthesis no longer keeps
  was not traced.
- The stages were not rebuilt in the clean clone; they match the committed files
  by content.
