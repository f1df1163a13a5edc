# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Routed layout of run r17](runs/r17/routed.png)

The latest release is 1.3, at commit 3483da9 (run r17, record in
`runs/r17_release_1_3.rst`): `make signoff RECORD=1` in a clean clone with an
empty build folder ended **`SIGNOFF PASS uplink_dfe: 28 passed`** (the record
check not applicable while it writes the figures) in 2 h 6 min, and
`signoff run --release` on the same database ended `SIGNOFF PASS uplink_dfe: 29
passed`. The design is still not signed off in full, because one of our own
scripts misses its target: utilization on the frozen outline is 55.19% against
56%. Every other script passes. The hand-off views are built by `make views`
from r17's database, and the integration notes give their figures. Release 1.3
differs from 1.2 (commit 0f297b2, run r14) only in the power grid's M1-M2 rail
vias, one cut every 0.54 um in place of one every 36 nm, which saves 13% of
detailed routing's time and 28% of its memory on one machine. r17 routed in 65
minutes on a faster machine than r14's 2 h 40 min.

Release 2.0 is in progress. The flow now builds a new outline, core 220.158 x
183.600 um and die 224.478 x 187.920 um (55.99% with scan flops), sized from the
frozen RTL's netlist, and the specification's limits hold it as goals (see the
specification's Outline section). Until the 2.0 release run lands, the figures
below are release 1.3's at its outline (core 221.454 x 185.220 um), and a
`make signoff` of this commit is not yet recorded.

Releases 1.0 (commit 04f68d7, run r08, `SIGNOFF OPEN`) and 1.1 (commit 5ddffa1,
run r11) must not be used: their Liberty models counted the SDC's input driver
into every arc (up to 23 ps of clock to output, hold arcs up to 16 ps short at
SS).

## Targets and results

Figures come from r17 (release 1.3, commit 3483da9) unless the row names
another run; `runs/` holds the records and `runs/signoff.csv` the figures that the
sign-off command recorded.
The sign-off targets are the specification's, kept in
`signoff/uplink_dfe.limits.toml`.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, every mode | +20.2 ps after extraction | r17 sign-off | met |
| hold at SS, TT and FF | no negative slack | SS +11.2 ps, TT +16.0 ps, FF +5.5 ps (+7.1 ps between registers in r15) | r17 sign-off; between registers r15's STA, not repeated on r17 | met |
| clock port skew | port registers within 50 ps of the mean arrival | SS 33.1 ps, TT 33.2 ps, FF 33.9 ps, none of 454 over | r17 sign-off | met |
| clock slew | at most 60 ps at every corner | 39.2 ps at TT | r17 sign-off | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | slew 302.9 ps at SS against 320 ps; capacitance and fanout within | r17 sign-off | met |
| equivalence, RTL against netlist | every register and macro input equal | equivalence 6 of 6, RTL check 6 of 6 | r17 sign-off | met |
| DRC, LVS | no error beyond a stock block's | DRC 3 of 3, LVS 7 of 7 | r17 sign-off | met |
| static IR drop | 3% per rail | 0.83% on VDD, 0.69% on VSS (the IR check passes, 2 of 2) | r17 sign-off | met |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run, RTL and netlist | bench, r17 gate simulation (18 of 18 runs) | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams; 88,701 cells after synthesis | r08 | chosen, frozen |
| every cell serves the function | no cell with an unused output | 0 of 94,793 cells on the final netlist, 0 on the synthesized netlist | r17, own script | met |
| utilization | 56% at floorplan | 55.19% with scan flops on the frozen outline | r17, own script | not met, out of reach (see below) |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 221.454 x 185.220 um, 1.196; die 225.774 x 189.540 um | r05, r08 | met, frozen |
| SLVT share | at most 32% of cells | 6.67% of 95,184 cells | r17, own script | met |
| fanout | at most 24 loads on any net, registers cloned | 24 at most | r17, own script | met |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 76.4 ps, from `gain_` to `acc_` | r17, own script | met |
| scan | every chain shifts | 16 chains along the clock tree, all pass on the final netlist | r17, own script | met |
| four-state start | no control output unknown after reset, a stream disabled | all seven known in 11,977 cycles | r17, own script (RTL) | met |
| power | estimate at the workload | 50.1 mW at TT (typical SRAM view, an estimate) | r17 sign-off | recorded |
| coverage, mutants | 90% of lines and branches; the mutant bars | 100% and 100%; mutants pass | r17 sign-off, CI | met |

The latency target is held on the netlist by the gate-level simulation, in which
every bench run checks the constant latency. Flat timing across a hierarchy does
not apply, because the block is flat.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register contract
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`, from
  r17's views) and the design review (`doc/design_review.rst`, R1 to R15).
- The bit-exact reference model (`model/dfe_model_pkg.sv`) and two protocol
  models of the register-ring crossing and the reorder queue (`model/murphi/`,
  `make model`).
- The RTL of every unit at three streams, and the self-checking testbench with
  nine runs, passing with its coverage and mutants (CI and r08).
- RTL freeze at commit 6b158c6: `STREAMS` = 3, core 221.454 x 185.220 um (41,018
  um2, aspect 1.196), die 225.774 x 189.540 um, held by the specification's limits
  as goals.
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
  views read: sign-off passes all three in r09, r10, r11, r13 to r15 and r17.
  Since 0f297b2 the ECO keeps 10 ps of hold rather than 5, for the margin that
  a chip's flat timing takes from hold inside a block: FF hold +5.5 ps at
  sign-off, +7.1 ps between registers (r15, repeated by r14), against +3.7 ps
  in r13.
- `SIGNOFF PASS` for `uplink_dfe` from `make signoff` with an empty build: r17
  at commit 3483da9, r14 at commit 0f297b2 and r11 at commit 5ddffa1, each in a clean checkout and with
  the release bars too, r10 at commit 78b284d, and before them on r08's route
  with the ECO (r09). r13 and r15, from copied build folders, pass too, and
  r16 (commit f1771c5, without the release check).
- Hold buffers: 4,476 in r13 and r14 (4,234 at the tree, 242 at global routing, nearly
  all of them the kit's `HB4xp67` delay cell), 33% of r06's 13,735 against the
  aim of less than half, and 45% fewer than r11's 8,082.
- The hand-off views (`make views`) with their checks and bad inputs, and the
  report of their figures (`make views-report`).
- Releases 1.0 (r08), 1.1 (r11), 1.2 (r14) and 1.3 (r17), each from a clean
  checkout with `make signoff`, and the integration notes renewed from r17's
  views.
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
  the router, but not for a second detailed route.

Open:

- Utilization on the frozen outline is 55.19% against 56% +-0.5 (our own
  script, listed in `signoff/pending`), so the design is not signed off in
  full. The outline was sized at the RTL freeze to 56.02% on a netlist that
  still held 3,650 cells whose outputs drove nothing, and synthesis no longer
  leaves them. Reaching 56% again would take a smaller outline, which the
  specification's die goals forbid, or cells added to reach a size, which it
  rules out, so the miss is out of reach and stays listed with its figure.

Known weaknesses:

- The lock was not compared in r08, because its clone stood outside the project
  folder; r09 compared it (pass).
- Our two utilization scripts disagree: the floorplan check in CI allows 56% +-1
  and passes 55.19%, while the sign-off script allows +-0.5 (the floorplan's
  rounding only) and fails it. The specification's "56% starting" names no
  tolerance; the failing, stricter one is the one listed.
- The ECO judges its work against the flow's SDC with sign-off's `scan_in` input
  delay, and its hold figure at FF was 2.1 ps above sign-off's in r09 (+3.0
  against +0.9 ps), 1.8 ps above in r10 (+5.0 against +3.2 ps) and 1.3 ps
  above in r13 (+5.0 against +3.7 ps), with 5 ps of margin; with 10 ps it was
  0.2 ps below in r14 and r15 (+5.3 against +5.5 ps) and 0.15 ps below in
  r17 (+5.36 against +5.51 ps). Eleven FF paths stay
  under the 10 ps, since no data cell on them has setup slack to spare.
- The ECO's slew guard reads a cell's edge before its swap, not after: in r14
  and r17 one hold swap took a pin to 302.9 ps at SS, within the 320 ps limit but over
  the 288 ps that the guard means to keep.
- Hold inside the block at FF is +5.5 ps from `frm_ready` (r14, r15, r17) and
  +7.1 ps between registers (r15; not measured on r17). A chip's flat timing has read hold inside blocks 4 to
  6 ps worse than the block alone. A stronger clock driver (`BUFx16f` in place
  of the SDC's `BUFx4`) left hold between registers unchanged in bare OpenSTA
  (r15), but no flat timing run of a chip, with its derates and wires, was made
  here.
- Release 1.2's run (r14) was started at commit f040172 and moved to 0f297b2
  while it built the tree; only the ECO's script differs among the files that
  the flow reads, and the ECO started three hours later (times in the record).
- The detailed route does not repeat across build machines. r16 and r17, on
  two later machines, left 21,379, 1,878, 1,037, 9 and 0 violations after the
  router's passes, where r14 left 21,516, 1,895, 1,069, 16 and 0 from the same
  global route, and r17's ECO made 184 hold swaps against r14's 179. The sign-off
  figures differ by 0.3 ps at most. The cause was not found; the databases of
  r14 and r16 went with their machines, so nothing was compared byte for byte.
- The flow's SDC leaves `scan_en` free and gives its paths five core cycles. The
  scan shift simulation asserts that `scan_en` holds for five cycles around each
  change; nothing else holds the tester to it.
- The clock tree arrives at about 640 ps at SS, with up to 25 cells from the pin:
  every region is delayed to the deepest subtree, a stream gate's, whose
  synthesized clock gates drive up to 1,152 flops each, and TritonCTS adds delay
  strings on the trunk nets it is told to skip.
- The chain cuts move by up to 48 flops each, so chain lengths range from 1,129
  to 1,246 flops.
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
entry, and the unused-cell check on the synthesized netlist. It took 13
minutes at commit 3483da9, with 8 flow threads, while r17's first stages shared
the machine (CI ran in a 9 GB memory cgroup so that it could not starve the
flow), and 27 minutes at commit 0f297b2 on the slower machine of r14.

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
folder. `make signoff` from an empty build took 2 h 6 min in r17: 1 h 43 min
to GDS (stage times added), of which 65 minutes in detailed routing on 8
threads with a 25.7 GB peak, then the sign-off beside the views and our own
scripts; `signoff run --release` on its database took 13 minutes more. The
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
