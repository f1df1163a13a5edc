# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Routed layout of run r22, cells coloured by unit: streams green, DDC input, slot control and coefficient bank yellow, FFT output cyan, compressor magenta, reorder queues red beside the SRAM columns, framer dark green, register ring dark magenta](runs/r22/routed.png)

The latest release is 2.2, at commit 5116cf1 (RTL of 5a84e4e, run r22, record
in `runs/r22_release_2_2.rst`), and it is signed off: `make signoff RECORD=1`
in a clean clone ended **`SIGNOFF PASS uplink_dfe: 28 passed`** (the record
check not applicable while it writes the figures) with every one of our own
scripts passing, and `signoff run --release` on the same database ended
`SIGNOFF PASS uplink_dfe: 29 passed`. The flow's stages were built from an
empty build folder from the same file contents and found up to date by the
make (the record says how).

Release 2.2 mends two faults of the FFT sample port, in the RTL and through a
new layout, not an ECO, so no ECO script or patch belongs to it. The FFT output
register now clears from the port stage and the unit stage of the core reset,
so a one-cycle core reset lets no sample from before it out, and the AGC gain
law reads the symbol power together with the sum that lands in its first cycle,
so a strobe on an odd beat 7 cycles after an even beat no longer loses that
slot's power. The testbench has a case for each that fails on release 2.1's
RTL (`resets` and `agc`, `tb/README.rst`). The outline, the pins and the supply
straps are release 2.0's (the LEF's pins match the integration notes' pin table;
release 2.1's LEF was not kept to compare byte for byte), the Liberty models
change, and earlier releases must not be used for their function. The integration
notes are renewed from r22's views.

Release 2.1 (commit af9702b, run r21) changed the clock tree only: an H-tree from
the floorplan with copies of the clock gates at its branch and leaf levels (the
specification's Clocking section, trials in `runs/r20_clock_tree_trials.rst`),
which took the insertion from 693.3 ps to 304.7 ps at SS. Release 2.0 (commit
8efcbba, run r19) changed the outline and therefore the LEF abstract: the die
is 224.478 x 187.920 um (core 220.158 x 183.600 um), sized again from the frozen
RTL's netlist, because the freeze's outline had been sized on a netlist that
still held 3,650 unloaded cells and gave 55.19% against the specification's 56%
(the specification's Outline section). Releases 1.3 (commit 3483da9, run r17)
and earlier used that outline. Releases 1.0 (commit 04f68d7, run r08, `SIGNOFF
OPEN`) and 1.1 (commit 5ddffa1, run r11) must not be used: their Liberty models
counted the SDC's input driver into every arc (up to 23 ps of clock to output,
hold arcs up to 16 ps short at SS).

## Targets and results

Figures come from r22 (release 2.2, commit 5116cf1) unless the row names
another run; `runs/` holds the records and `runs/signoff.csv` the figures that the
sign-off command recorded.
The sign-off targets are the specification's, kept in
`signoff/uplink_dfe.limits.toml`. Every path into and out of the SRAMs is timed
on the kit's typical-only view derated by 10%, so the timing and power figures
that rest on it are estimates.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, every mode | +3.6 ps after extraction, on the scan input `scan_in[0]` in `func` (SRAM paths an estimate, see above) | r22 sign-off | met |
| hold at SS, TT and FF | no negative slack | SS +28.5 ps, TT +18.7 ps, FF +10.2 ps (the FF figure is between registers, +10.21 ps in bare OpenSTA of the views too; SRAM paths an estimate) | r22 sign-off; r22 views | met |
| clock port skew | port registers within 50 ps of the mean arrival | SS 16.0 ps, TT 10.9 ps, FF 8.8 ps, none of 452 over | r22 sign-off | met |
| clock insertion | (release 2.1 aim: mean at most 500 ps at SS) | 302.4 ps at SS, 189.3 ps at FF | r22 sign-off | met |
| clock slew | at most 60 ps at every corner | 43.9 ps at TT | r22 sign-off | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | slew 285.6 ps at SS against 320 ps; capacitance and fanout within | r22 sign-off | met |
| equivalence, RTL against netlist | every register and macro input equal | equivalence 6 of 6, RTL check 6 of 6 | r22 sign-off | met |
| DRC, LVS | no error beyond a stock block's | DRC 3 of 3, LVS 7 of 7 | r22 sign-off | met |
| static IR drop | 3% per rail | 0.48% on VDD, 0.45% on VSS (the IR check passes) | r22 sign-off | met |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run, RTL and netlist | bench, r22 gate simulation (18 of 18 runs) | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams; 89,692 cells after synthesis | r22 | chosen, frozen |
| every cell serves the function | no cell with an unused output | 0 of 92,977 cells on the final netlist | r22, own script | met |
| utilization | 56% at floorplan | 56.25% with scan flops, tolerance 0.5 point in both checks | r22, own script | met |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 220.158 x 183.600 um, 1.199; die 224.478 x 187.920 um | r19, r22 | met; sized again from the frozen RTL (see above) |
| SLVT share | at most 32% of cells | 7.22% of 93,059 cells | r22, own script | met |
| fanout | at most 24 loads on any net, registers cloned | 24 at most | r22, own script | met |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 66.1 ps, from `gain_` to `acc_` | r22, own script | met |
| scan | every chain shifts | 16 chains along the clock tree, all pass on the final netlist | r22, own script | met |
| four-state start | no control output unknown after reset, a stream disabled | all seven known in 11,977 cycles | r22, own script (RTL) | met |
| power | estimate at the workload (release 2.1 aims: clock at most 8.5 mW, total at most 49.0 mW) | 48.8 mW at TT, clock network 8.48 mW (typical SRAM view, an estimate) | r22 sign-off | met |
| coverage, mutants | 90% of lines and branches; the mutant bars | 100% and 100%; mutants 100% and 90% in control logic | r22 sign-off | met |

The latency target is held on the netlist by the gate-level simulation, in which
every bench run checks the constant latency. Flat timing across a hierarchy does
not apply, because the block is flat.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register contract
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`, from
  r22's views) and the design review (`doc/design_review.rst`, R1 to R15 on
  the plan, R16 to R20 on the 2.0 outline, R21 to R24 on the 2.1 clock tree).
- The bit-exact reference model (`model/dfe_model_pkg.sv`) and two protocol
  models of the register-ring crossing and the reorder queue (`model/murphi/`,
  `make model`).
- The RTL of every unit at three streams, and the self-checking testbench with
  nine runs, passing with its coverage and mutants (CI and r22).
- RTL freeze at commit 6b158c6 with `STREAMS` = 3. The RTL has changed once since,
  at 5a84e4e, to mend the FFT output register's reset and the gain law's power
  snapshot (release 2.2); the testbench's `resets` and `agc` runs fail on the
  RTL before it. Since release 2.0 the
  outline is core 220.158 x 183.600 um (40,421 um2, aspect 1.199) and die
  224.478 x 187.920 um, sized from the frozen RTL's netlist at 56% and held by
  the specification's limits as goals; releases up to 1.3 used the freeze's
  outline (core 221.454 x 185.220 um), on which utilization was 55.19%.
- Utilization, 56.00% with scan flops on the 2.0 outline (r18, r19), and 56.25%
  with release 2.2's RTL (r22). The freeze's
  outline had been sized on a netlist with 3,650 unloaded cells that synthesis
  no longer makes. r18 judged the smaller core at placement and global routing
  against r17 before r19 routed it (`runs/r18_outline_2_0_trial.rst`), and it
  closed at the first attempt.
- Synthesis leaves no cell whose output drives nothing, and keeps the ring node's
  registers matchable (`-nordff`); equivalence and the RTL check pass.
- The clock tree from the floorplan (`flow/scripts/cts.tcl`, release 2.1): an
  H-tree of 47 taps from the pin, copies of the stream gates and of the larger
  gates from synthesis at the branch level, leaf buffers and leaf gate copies
  sized by their registers, every register seven cells from the pin, taps and
  port-register branches balanced by the timer, one gate per SRAM moved ahead of
  its registers. Reviewed before routing (R21 to R24) and judged in eight
  trials through global routing (r20). In r21: mean insertion 304.7 ps at SS
  (r19 693.3), clock power 8.41 mW (9.75), total 48.63 mW (50.04), port skew
  21.4/15.4/12.3 ps (47.5/37.4/33.7), FF hold between registers +11.1 ps
  (+4.4), 1,627 hold buffers (3,996), detailed routing 1,890 s (4,486). In r22,
  with release 2.2's RTL: 302.4 ps, 8.48 mW, 48.79 mW, 16.0/10.9/8.8 ps,
  +10.2 ps and 1,773 hold buffers, and detailed routing took 3,983 s.
- The ECO's port-skew step measures each register as sign-off does (midpoint
  of early and late, against the mean of all clk registers, at SS, TT and FF)
  and runs until the worst deviation stops falling (commit 52ff643). On r19's
  route it ended at 29.1 ps; on r21's and r22's nothing was outside its 30 ps.
- Scan chains restitched along the clock tree, with the cuts moved to put chain
  ends near the port registers' mean clock arrival; the shift simulation passes
  on all 16 chains of the final netlist.
- Hold at SS, TT and FF, port skew at every corner and slew at SS, by the ECO
  stage on the routed database (threshold-flavour swaps against extracted SS, TT
  and FF timing, no cell moved and no wire changed), which fill, GDS and the
  views read: sign-off passes all three in r09, r10, r11, r13 to r15, r17,
  r19, r21 and r22. Since 0f297b2 the ECO keeps 10 ps of hold rather than 5, for the margin
  that a chip's flat timing takes from hold inside a block. Since adbfcb6 its
  slew guard reads every pin of a swapped cell's nets after the swap and takes
  back a swap over 288 ps (on r17's route it took back the one swap that had
  left 302.9 ps; r19's worst data slew is 286.7 ps).
- `SIGNOFF PASS` for `uplink_dfe` from `make signoff`: r22 at commit 5116cf1
  (stages from an empty build, with every own script passing and the release
  bars), r21
  at commit af9702b (with every own script passing), r19
  at commit 8efcbba (with every own script passing), r17
  at commit 3483da9, r14 at commit 0f297b2 and r11 at commit 5ddffa1, each in a clean checkout and with
  the release bars too, r10 at commit 78b284d, and before them on r08's route
  with the ECO (r09). r13 and r15, from copied build folders, pass too, and
  r16 (commit f1771c5, without the release check).
- Hold buffers: 4,476 in r13 and r14 (4,234 at the tree, 242 at global routing, nearly
  all of them the kit's `HB4xp67` delay cell), 33% of r06's 13,735 against the
  aim of less than half, and 45% fewer than r11's 8,082. r19 has 3,971 at the
  tree and 25 at global routing.
- The hand-off views (`make views`) with their checks and bad inputs, and the
  report of their figures (`make views-report`).
- Releases 1.0 (r08), 1.1 (r11), 1.2 (r14), 1.3 (r17), 2.0 (r19), 2.1 (r21)
  and 2.2 (r22), each from a clean checkout with `make signoff`. The integration
  notes are renewed from r22's views (release 2.2).
- The Liberty models are written without the SDC's driving cells, and the
  integration notes' ideal-edge clock arrivals are measured in the same sessions
  (commits 0dc7e75 and 0869322).
- Detailed routing time and memory, at the third attempt. r14's route took
  2 h 40 min and 35.5 GB alone on the machine, against the two hours aimed at.
  The first two attempts (the layer adjustments and lower density of r08, the
  3,600 cells fewer of r13's delay-cell hold repair) left the router's
  violations as they were. r16 (`runs/r16_replaced_machine_rail_vias.rst`)
  found that the grid's 3.2 million M1-M2 rail-via cuts dominate the router's
  cost bookkeeping, and since commit 3483da9 the grid places one cut every
  0.54 um (216,522 cuts). r17 routed in 65 minutes (3,913 s) with a 25.7 GB
  peak, every pass leaving r16's violation count, with IR drop 0.83% and DRC
  passing. r17 ran on a faster machine than r14 and r16. A control run of the
  old grid on r17's machine routed in 4,489 s with a 35.5 GB peak, so the
  sparser cuts save 13% of the time and 28% of the memory, and the two hours
  are met on this machine mostly because of the machine
  (`runs/r17_release_1_3.rst`). The peak leaves room for CI or a sign-off run beside
  the router, but not for a second detailed route. On the 2.0 outline r19
  routed in 75 minutes (4,486 s, 26.1 GB), with two more passes than r17 to
  clear its last few markers.

Open:

- Nothing that a target or a check of the sign-off command fails. `signoff/pending`
  is empty since r19. The weaknesses below are what remains.

Known weaknesses:

- The lock was not compared in r08, because its clone stood outside the project
  folder; r09 compared it (pass).
- The ECO judges its work against the flow's SDC with sign-off's `scan_in` input
  delay, and its hold figure at FF was 2.1 ps above sign-off's in r09 (+3.0
  against +0.9 ps), 1.8 ps above in r10 (+5.0 against +3.2 ps) and 1.3 ps
  above in r13 (+5.0 against +3.7 ps), with 5 ps of margin; with 10 ps it was
  0.2 ps below in r14 and r15 (+5.3 against +5.5 ps) and 0.15 ps below in
  r17 (+5.36 against +5.51 ps), and 0.4 ps above in r19 (+4.81 against
  +4.40 ps). Fourteen FF paths stay under the 10 ps in r19, since no data cell
  on them has setup slack to spare.
- Hold inside the block at FF is +10.2 ps in r22 between registers (r21:
  +11.1 ps, r19: +4.4 ps). No flat timing run of a chip, with its derates and
  wires, was made.
- Setup at SS has +3.6 ps in r22, on the scan input `scan_in[0]` in `func`
  (550 ps outside, path to the first flop of chain 0 in stream 0's filter);
  r21 had +51.0 ps. The flow's repair closes setup to zero margin, so the
  figure after extraction depends on the route.
- Release 1.2's run (r14) was started at commit f040172 and moved to 0f297b2
  while it built the tree; only the ECO's script differs among the files that
  the flow reads, and the ECO started three hours later (times in the record).
- The detailed route does not repeat across build machines. r16 and r17, on
  two later machines, left 21,379, 1,878, 1,037, 9 and 0 violations after the
  router's passes, where r14 left 21,516, 1,895, 1,069, 16 and 0 from the same
  global route, and r17's ECO made 184 hold swaps against r14's 179. The sign-off
  figures differ by 0.3 ps at most. The cause was not found; the databases of
  r14 and r16 went with their machines, so nothing was compared byte for byte.
  On one machine the flow repeats: r18 and r19 gave equal figures through
  global routing.
- The flow's SDC leaves `scan_en` free and gives its paths five core cycles. The
  scan shift simulation asserts that `scan_en` holds for five cycles around each
  change; nothing else holds the tester to it.
- The clock power (8.48 mW in r22, 8.41 mW in r21) meets release 2.1's 8.5 mW
  aim with little to spare, and the trial estimates (`runs/r20/clock_power.tcl`)
  rest on release 2.0's workload activity and on r19's ratio of estimate to
  sign-off.
- The six SRAM gates of r22 lead their registers by 16.8 to 56.8 ps at SS in the
  tree stage's estimate, less than the planned 80 ps, since the first H-tree
  level's long nets are barred for slew; hold repair covers their inputs.
- The layout pictures up to r21 show no unit colours, because
  `scripts/layout_image.tcl` saved its picture without the GUI; since 5116cf1 it
  runs in the offscreen GUI and r22's picture has them.
- The chain cuts can move by up to 48 flops each. In r19 chain lengths ranged
  from 1,166 to 1,242 flops; in r22 no cut moved and every `clk` chain has 1,203
  or 1,204.
- The bench did not catch r06's gated SRAM clock; only the equivalence check
  found it.
- The reorder queue's protocol model predates the queue's restructuring for
  timing; `model/murphi/README.rst` lists where the cycle timing now differs.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/uplink_dfe.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, register cloning and scan stitching,
then the floorplan check (utilization, outline, keep-outs, pin sides, clock
entry, SRAM orientation, routing layers, scan flops and chains) with its bad inputs,
`signoff run --early` on the stitched database, a fourth bad input for the clock
entry, and the unused-cell check on the synthesized netlist. It took 12.5
minutes at commit adbfcb6, with 8 flow threads, while r18's stages shared the
machine (CI ran in a 9 GB memory cgroup so that it could not starve the flow),
and 27 minutes at commit 0f297b2 on the slower machine of r14. At 5a84e4e it
took 29 minutes (1,719 s) beside r22's clock tree and global routing.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`
(timing at placement in `build/flow/reports/3_place_timing.rpt`), `make cts`,
`make route`, `make eco` (the ECO on the routed database), `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlists,
SPEF, chain list and stand-alone SDCs in `build/flow/results/views/`, then their
checks), `make views-report` (the integration notes' clock, port and scan
figures from the views, `VIEWS_REPORT_CORNER=slow` or `fast`, one corner a
session), `make signoff` (the sign-off command beside `make views`, then our own
scripts: stage
balance, fanout, SLVT share, utilization, unused cells, four-state simulation,
scan shift simulation, and the bad inputs of the restitch and the view checks;
`RECORD=1` renews `runs/signoff.csv`), `make clock-tree-report` (clock arrival,
levels, slew, port-register deviation and SRAM lead of a database at one corner,
`REPORT_CORNER=slow`, `fast` or `typical`), and `make model` (the protocol
models, outside CI, about 9 minutes). `make own-checks-bad` and
`make scan-shift-broken` run our own scripts on their bad inputs. Every stage
reruns when the content of its inputs changes, and every stage runs on 8 threads,
the only count at which its results repeat. `build/` may be a link to a cache
folder. `make signoff` from an empty build took 2 h 8 min in r19: 1 h 51 min
to GDS (stage times added), of which 75 minutes in detailed routing on 8
threads with a 26.1 GB peak, then the sign-off beside the views and our own
scripts; `signoff run --release` on its database took 11 minutes more. The
same make took 4 h 56 min in r14, on a slower machine and with the denser rail
vias (the machine accounts for most of the difference). In r22 the stages to
GDS took 2 h 34 min (9,260 s added), of which 66 minutes in detailed routing with
a 24.9 GB peak, while CI and a gate-level simulation shared the machine, and the
sign-off with the views and our own scripts took 41 minutes more.

Tools this project needs, all installed on the build machine:

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off. `runs/signoff.csv` is written by its
  `--record` option.
- OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
  platform, Yosys with `read_slang`, OpenROAD and OpenSTA.
- Verilator, which the `signoff` bench uses.
- rumur, for `make model` only (Debian package `rumur`).

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/agc_isqrt_rom.sv` is generated by `scripts/gen_isqrt_rom.tcl` |
| `tb/` | top-level testbench and its description |
| `model/` | reference model and protocol models |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | ORFS settings, constraints by mode, our own flow stages |
| `scripts/` | floorplan check, layout picture, model runner, generators |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs for our own checks and the protocol models' counterexamples |
