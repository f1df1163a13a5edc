r20: the clock tree of release 2.1, in trials through global routing
====================================================================

Release 2.0's tree (r19) brought the clock to the registers at a mean of
693.3 ps at SS, with 19 to 27 cells from the pin and 383 delay buffers, and its
clock network drew 9.75 mW of the 50.04 mW at the workload. Each stream gate
sat at the root of a subtree that held a gate from synthesis and up to six
levels of TritonCTS buffers, and every other region was padded to that depth.
The new tree is built from the floorplan by ``flow/scripts/cts.tcl`` (an
H-tree of taps, copies of the clock gates at the branch and leaf levels), as
the specification's Clocking section derives it. The specification's review
of that section (R21 to R24 in the design review) came before any route.

Every trial ran ``cts.tcl`` and ``global_route.tcl`` of a snapshot of the
checkout on r18's detailed placement, which r19 repeats exactly, on 8 threads.
The figures below are the stages' own, the clock-tree report
(``make clock-tree-report``, placement-estimated wires with the platform's
clock RC) and ``runs/r20/clock_power.tcl``, which gives the clock network's
power at r19's workload activity on estimated wires. On r19's own tree that
script reads 10.12 mW after the tree and 10.46 mW after global routing against
sign-off's 9.75 mW, and exactly 9.75 mW on sign-off's extracted wires, so its
estimate runs 3.6% and 7.2% high at these stages.

The attempts
------------

1. A trunk joined bottom-up by location, every gate from synthesis copied to
   the leaves, TritonCTS for ``ring_clk`` with ``-repair_clock_nets``. The
   repair also buffered ``clk``'s long top nets (``max_length12347``), which
   put some branches one level deeper. Branch means spread from 289 to 386 ps,
   and the balance, stepping by 20 ps where a ``BUFx4`` gives 30 to 36 ps,
   overshot and chased its own latest node (485 delay buffers in three rounds).
   Stopped.
2. No clock net repair, leaves held to 20 um. All registers were six cells
   below the top, but the bottom-up trunk left the branch nodes' inputs 50 ps
   apart and the balance still overshot (537 delay buffers). Stopped.
3. An H-tree of 32 taps and a balance step measured on the buffers
   themselves. The taps' inputs came within 5 ps of each other (about 232 ps).
   Clock power was 10.85 mW after the tree, more than r19's tree: the 584
   gate copies at the leaves see every edge whether they are on or not, and
   their 2.3 fF clock pins loaded the branch level with 1.3 pF.
4. 64 taps, stopped: a tap costs about 26 uW at the workload.
5. Gates on ``clk`` with more than 24 registers moved to the branch level
   over leaf buffers, branch copies of gates as ``ICGx5`` over at most five
   leaves, smaller leaf drivers: 9.46 mW.
6. Leaf drivers by size (``BUFx3``, ``BUFx4f``, ``BUFx6f`` for up to 8, 16 and
   24 registers) and ``BUFx8`` branch buffers. The run failed when its script
   was edited under it; the trials after it run from a snapshot.
7. The review's fixes (port groups of up to 8 registers merged, port branch
   nodes delayed to the mean of all registers, the slew step on gate and SRAM
   clock pins): 8.64 mW, mean 422 ps at SS, but taps of up to 22 branch nodes
   and SRAM gates on the first H-tree level left 75 to 84 ps of clock-pin slew
   at SS, and the ring gates (``ICGx1``) could not be resized.
8. Boxes of more than 12 branch nodes split between taps (47 taps), SRAM gates
   off the first H-tree level, ring gates in the slew step's list. This is the
   tree of commit af9702b, which release run r21 builds.

Attempt 8 against r18
---------------------

::

    trunk: 47 taps over 344 branch nodes
    balance round 0: tap means from 337.7 to 363.5 ps
    slew round 2: 0 drivers over the target, 0 resized
    [INFO RSZ-0032] Inserted 1625 hold buffers.
    worst clock pin slew 54.5 ps at g_queue[0].u_reorder_queue.entry_q[4]$_DFFE_PP_/CLK
    clock power: internal 3.087 switching 5.963 leakage 0.0048 total 9.055 mW   (global route)

=============================================  ======================  ======================
figure                                         r18 (tree of r19)       r20, attempt 8
=============================================  ======================  ======================
cells from the pin to a register               19 to 27                7 to 8
delay buffers                                  383                     7
clock network instances                        2,444                   1,732
mean clock arrival, SS (clock-tree report)     821.6 ps                413.8 ps
mean clock arrival, FF (clock-tree report)     504.5 ps                286.5 ps
spread of register arrivals, SS (sd)           24.5 ps                 8.7 ps
port registers' deviation from their mean, SS  -30.5 to +15.0 ps       -21.0 to +12.6 ps
worst register clock-pin slew, SS / FF         53.7 / 38.5 ps          54.5 / 37.8 ps
clock power after the tree (estimate)          10.12 mW                8.71 mW
clock power after global route (estimate)      10.46 mW                9.06 mW
total power after global route (estimate)      51.56 mW                50.16 mW
hold buffers at the tree                       3,971                   1,625
setup, hold after the tree                     +4.11, +4.06 ps         +2.58, +14.04 ps
hold buffers at global route                   25                      2
setup, hold at global route                    +1.21, +7.84 ps         +9.40, +14.67 ps
global route overflow, usage                   0, 20.44%               0, 20.24%
global route wire                              698,583 um              698,275 um
tree stage, global route stage                 635 s, 658 s            798 s, 828 s
=============================================  ======================  ======================

Scaled by r19's ratios of estimate to sign-off, the clock network comes to
about 8.4 mW (8.71 x 0.964 after the tree, 9.06 x 0.933 at global routing)
against the aim of 8.5 mW, and the total to about 48.6 mW (50.16 x 0.970)
against 49.0 mW. r19's sign-off mean arrival was 0.844 of the report's figure
at SS and 0.806 at FF, which puts this tree near 350 ps at SS and 230 ps at FF
against the aim of 500 ps. The leaf buffers draw most of it: 3.89 mW for the
721 ``BUFx4f``, of which 2.71 mW is the switching of the registers' clock pins
and the leaf wires. The 193 copies of the stream gates draw 1.03 mW and the 47
taps 0.90 mW.

Hold buffers fell from 3,996 to 1,627 because the registers' clock arrivals lie
closer together (a standard deviation of 8.7 ps against 24.5 ps at SS). Three
SRAM gates found no net with the full 80 ps lead once the first H-tree level
was barred (12.6 to 44.6 ps at SS), which the hold repair makes up on their
inputs. The picture ``runs/r20/clock_tree.png`` shows the tree of attempt 8
over the floorplan (``runs/r20/clock_tree_image.tcl``): the H-tree in pink,
magenta and yellow, the taps in cyan with their branch nodes, the split taps in
the west part, and the SRAM gates hung on the second H-tree level.

Not run or not checked
----------------------

- No trial was routed. The power and insertion figures are estimates on
  estimated wires, scaled by r19's ratios, and release run r21 measures them.
- The ECO's port skew and FF hold were not run on a trial; the ECO of commit
  52ff643 ended at 29.1 ps and +9.98 ps on r19's route.
- Attempts 4 and 6 were not completed.
