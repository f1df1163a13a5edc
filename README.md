# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Routed layout of run r19](runs/r19/routed.png)

The latest release is 2.0, at commit 8efcbba (run r19, record in
`runs/r19_release_2_0.rst`), and it is signed off: `make signoff RECORD=1` in a
clean clone with an empty build folder ended **`SIGNOFF PASS uplink_dfe: 28
passed`** (the record check not applicable while it writes the figures) with
every one of our own scripts passing, in 2 h 8 min, and `signoff run --release`
on the same database ended `SIGNOFF PASS uplink_dfe: 29 passed`. The hand-off
views are built by `make views` from r19's database, and the integration notes
give their figures.

Release 2.0 changes the outline and therefore the LEF abstract: the die is
224.478 x 187.920 um (core 220.158 x 183.600 um), 1.296 um narrower and 1.620 um
lower than release 1.3's, every signal pin has moved with it and the supply
straps are shorter, so the chip floorplan must take the new abstract and
models. The outline was sized
again from the frozen RTL's netlist, because the freeze's outline had been sized
on a netlist that still held 3,650 unloaded cells and gave 55.19% against the
specification's 56% (the specification's Outline section). The RTL is
unchanged since its freeze at 6b158c6. Release 2.0 also reads the ECO's slew
guard after each hold swap instead of before it. Release 1.3 (commit 3483da9,
run r17) stays buildable from its commit, with its own outline and views.

Releases 1.0 (commit 04f68d7, run r08, `SIGNOFF OPEN`) and 1.1 (commit 5ddffa1,
run r11) must not be used: their Liberty models counted the SDC's input driver
into every arc (up to 23 ps of clock to output, hold arcs up to 16 ps short at
SS).

## Targets and results

Figures come from r19 (release 2.0, commit 8efcbba) unless the row names
another run; `runs/` holds the records and `runs/signoff.csv` the figures that the
sign-off command recorded.
The sign-off targets are the specification's, kept in
`signoff/uplink_dfe.limits.toml`.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, every mode | +21.2 ps after extraction | r19 sign-off | met |
| hold at SS, TT and FF | no negative slack | SS +14.1 ps, TT +16.7 ps, FF +4.4 ps (the FF figure is between registers, +4.4 ps in bare OpenSTA of the views too) | r19 sign-off; r19 views | met |
| clock port skew | port registers within 50 ps of the mean arrival | SS 47.5 ps, TT 37.4 ps, FF 33.7 ps, none of 454 over | r19 sign-off | met, 2.5 ps to spare at SS |
| clock slew | at most 60 ps at every corner | 41.8 ps at TT | r19 sign-off | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | slew 286.7 ps at SS against 320 ps; capacitance and fanout within | r19 sign-off | met |
| equivalence, RTL against netlist | every register and macro input equal | equivalence 6 of 6, RTL check 6 of 6 | r19 sign-off | met |
| DRC, LVS | no error beyond a stock block's | DRC 3 of 3, LVS 7 of 7 | r19 sign-off | met |
| static IR drop | 3% per rail | 0.41% on VDD, 0.38% on VSS (the IR check passes, 2 of 2) | r19 sign-off | met |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run, RTL and netlist | bench, r19 gate simulation (18 of 18 runs) | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams; 88,701 cells after synthesis | r08 | chosen, frozen |
| every cell serves the function | no cell with an unused output | 0 of 94,569 cells on the final netlist, 0 on the synthesized netlist | r19, own script | met |
| utilization | 56% at floorplan | 56.00% with scan flops | r19, own script | met |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 220.158 x 183.600 um, 1.199; die 224.478 x 187.920 um | r19 | met; sized again from the frozen RTL (see above) |
| SLVT share | at most 32% of cells | 6.68% of 94,977 cells | r19, own script | met |
| fanout | at most 24 loads on any net, registers cloned | 24 at most | r19, own script | met |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 92.6 ps, from `gain_` to `acc_` | r19, own script | met |
| scan | every chain shifts | 16 chains along the clock tree, all pass on the final netlist | r19, own script | met |
| four-state start | no control output unknown after reset, a stream disabled | all seven known in 11,977 cycles | r19, own script (RTL) | met |
| power | estimate at the workload | 50.0 mW at TT (typical SRAM view, an estimate) | r19 sign-off | recorded |
| coverage, mutants | 90% of lines and branches; the mutant bars | 100% and 100%; mutants pass | r19 sign-off, CI | met |

The latency target is held on the netlist by the gate-level simulation, in which
every bench run checks the constant latency. Flat timing across a hierarchy does
not apply, because the block is flat.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register contract
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`, from
  r19's views) and the design review (`doc/design_review.rst`, R1 to R15 on
  the plan, R16 to R20 on the 2.0 outline).
- The bit-exact reference model (`model/dfe_model_pkg.sv`) and two protocol
  models of the register-ring crossing and the reorder queue (`model/murphi/`,
  `make model`).
- The RTL of every unit at three streams, and the self-checking testbench with
  nine runs, passing with its coverage and mutants (CI and r08).
- RTL freeze at commit 6b158c6 with `STREAMS` = 3. Since release 2.0 the
  outline is core 220.158 x 183.600 um (40,421 um2, aspect 1.199) and die
  224.478 x 187.920 um, sized from the frozen RTL's netlist at 56% and held by
  the specification's limits as goals; releases up to 1.3 used the freeze's
  outline (core 221.454 x 185.220 um), on which utilization was 55.19%.
- Utilization, 56.00% with scan flops on the 2.0 outline (r18, r19). The freeze's
  outline had been sized on a netlist with 3,650 unloaded cells that synthesis
  no longer makes. r18 judged the smaller core at placement and global routing
  against r17 before r19 routed it (`runs/r18_outline_2_0_trial.rst`), and it
  closed at the first attempt.
- Synthesis leaves no cell whose output drives nothing, and keeps the ring node's
  registers matchable (`-nordff`); equivalence and the RTL check pass.
- The clock tree from the floorplan (`flow/scripts/cts.tcl`): own trunk and hubs,
  one driver per region and per interface's port registers, the stream gates and
  the framer's port-register gate as subtree roots, balanced by the timer, clock
  buffers upsized to 55 ps of slew at SS, SRAM column gates moved ahead of their
  registers. Clock slew passes at every corner.
- Scan chains restitched along the clock tree, with the cuts moved to put chain
  ends near the port registers' mean clock arrival; the shift simulation passes
  on all 16 chains of the final netlist.
- Hold at SS, TT and FF, port skew at every corner and slew at SS, by the ECO
  stage on the routed database (threshold-flavour swaps against extracted SS, TT
  and FF timing, no cell moved and no wire changed), which fill, GDS and the
  views read: sign-off passes all three in r09, r10, r11, r13 to r15, r17 and
  r19. Since 0f297b2 the ECO keeps 10 ps of hold rather than 5, for the margin
  that a chip's flat timing takes from hold inside a block. Since adbfcb6 its
  slew guard reads every pin of a swapped cell's nets after the swap and takes
  back a swap over 288 ps (on r17's route it took back the one swap that had
  left 302.9 ps; r19's worst data slew is 286.7 ps).
- `SIGNOFF PASS` for `uplink_dfe` from `make signoff` with an empty build: r19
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
- Releases 1.0 (r08), 1.1 (r11), 1.2 (r14), 1.3 (r17) and 2.0 (r19), each from
  a clean checkout with `make signoff`, and the integration notes renewed from
  r19's views.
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
- Our two utilization scripts use different tolerances: the floorplan check in
  CI allows 56% +-1, the sign-off script +-0.5 (the floorplan's rounding only).
  The specification's "56% starting" names no tolerance. Both pass 56.00% in
  r19, and only the stricter one failed 55.19% in r17.
- The ECO judges its work against the flow's SDC with sign-off's `scan_in` input
  delay, and its hold figure at FF was 2.1 ps above sign-off's in r09 (+3.0
  against +0.9 ps), 1.8 ps above in r10 (+5.0 against +3.2 ps) and 1.3 ps
  above in r13 (+5.0 against +3.7 ps), with 5 ps of margin; with 10 ps it was
  0.2 ps below in r14 and r15 (+5.3 against +5.5 ps) and 0.15 ps below in
  r17 (+5.36 against +5.51 ps), and 0.4 ps above in r19 (+4.81 against
  +4.40 ps). Fourteen FF paths stay under the 10 ps in r19, since no data cell
  on them has setup slack to spare.
- Port skew at SS is 47.5 ps against the 50 ps limit in r19 (r17: 33.1 ps). The
  ECO's port-skew loop stopped at its limit of eight rounds while the
  deviation was still falling, and it measures each register's late arrival
  where sign-off measures the midpoint of early and late. The register furthest
  out (stream 0's `even_line[161]`, early) has a wide early-to-late spread
  (602.5 to 689.2 ps), so sign-off puts it 14 ps further from the mean than
  the ECO saw (`runs/r19_release_2_0.rst`). The ECO was not changed after the
  release run.
- The clock tree of r19 arrives about 50 ps later than r17's (693.3 against
  643.9 ps mean at the port registers at SS), because its stream-gate subtrees
  took one more delay buffer at the new placement.
- Hold inside the block at FF is +4.4 ps in r19, between registers (stream
  2's `even_line[757]` to `pre_a[22]`), by sign-off and by bare OpenSTA of the
  views; it was +7.1 ps between registers in r15 and +5.5 ps from `frm_ready`
  in r14, r15 and r17. A chip's flat timing has read hold inside blocks 4 to
  6 ps worse than the block alone, as much as this margin. A stronger clock
  driver (`BUFx16f` in place of the SDC's `BUFx4`) left hold between registers
  unchanged in bare OpenSTA (r15, r19), but no flat timing run of a chip, with
  its derates and wires, was made here.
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
- The clock tree arrives at about 690 ps at SS (r19), with up to 25 cells from the pin:
  every region is delayed to the deepest subtree, a stream gate's, whose
  synthesized clock gates drive up to 1,152 flops each, and TritonCTS adds delay
  strings on the trunk nets it is told to skip.
- The chain cuts move by up to 48 flops each, so chain lengths range from 1,166
  to 1,242 flops (r19).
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
and 27 minutes at commit 0f297b2 on the slower machine of r14.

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
vias (the machine accounts for most of the difference).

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
