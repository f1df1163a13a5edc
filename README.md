# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Routed layout of run r08, release 1.0](runs/r08/routed.png)

Release 1.0 is commit 04f68d7, built by run r08: `make signoff RECORD=1` in a
fresh clone of that commit with an empty build folder, start to end, in 5 h 10
min (record in `runs/r08_release_1_0.rst`). Later commits change documents, records
and the views report (its script and make target) only, so `make signoff` on
them rebuilds the same database.
**The design is not signed off.** The sign-off command ended
`SIGNOFF OPEN uplink_dfe (not signed off): 24 passed; open: slack, clocks,
electrical`: every miss is listed in `signoff/pending`, and three remain, each a
few ps to tens of ps from its limit (hold at FF, port skew at SS, the slew of six
data pins at SS). Of our own scripts, utilization (55.19% on the frozen outline)
fails and is listed as well, so the run ended `sign-off failed: own-checks`; every
other script passed. The hand-off views of the release are built by `make views`
from that database.

## Targets and results

Figures come from r08 unless the row names another run; `runs/` holds the records
and `runs/signoff.csv` the figures that the sign-off command recorded from r08.
The sign-off targets are the specification's, kept in
`signoff/uplink_dfe.limits.toml`.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, every mode | +41.2 ps after extraction | r08 sign-off | met |
| hold at SS, TT and FF | no negative slack | SS +19.5 ps, TT +4.2 ps; FF -5.7 ps on 36 endpoints (75 ps in all) | r08 sign-off | not met at FF |
| clock port skew | port registers within 50 ps of the mean arrival | SS: 5 of 454 up to 64.6 ps off, all scan chain ends; TT 49.4 ps, FF 40.7 ps | r08 sign-off | not met at SS |
| clock slew | at most 60 ps at every corner | within at every corner | r08 sign-off | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 6 pins at SS up to 364.6 ps slew against 320 ps (queues 0 and 1); capacitance and fanout within | r08 sign-off | not met |
| equivalence, RTL against netlist | every register and macro input equal | equivalence 6 of 6, RTL check 6 of 6 | r08 sign-off | met |
| DRC, LVS | no error beyond a stock block's | DRC 3 of 3, LVS 7 of 7 | r08 sign-off | met |
| static IR drop | 3% per rail | the IR check passes (2 of 2) | r08 sign-off | met |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run, RTL and netlist | bench, r08 gate simulation (18 of 18 runs) | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams; 88,701 cells after synthesis | r08 | chosen, frozen |
| every cell serves the function | no cell with an unused output | 0 of 100,008 cells on the final netlist, 0 on the synthesized netlist | r08, own script | met |
| utilization | 56% at floorplan | 55.19% with scan flops on the frozen outline | r08, own script | not met |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 221.454 x 185.220 um, 1.196; die 225.774 x 189.540 um | r05, r08 | met, frozen |
| SLVT share | at most 32% of cells | 6.29% of 100,399 cells | r08, own script | met |
| fanout | at most 24 loads on any net, registers cloned | 24 at most | r08, own script | met |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 65.3 ps, from `gain_` to `acc_` | r08, own script | met |
| scan | every chain shifts | 16 chains along the clock tree, all pass on the final netlist | r08, own script | met |
| four-state start | no control output unknown after reset, a stream disabled | all seven known in 11,977 cycles | r08, own script (RTL) | met |
| power | estimate at the workload | 50.4 mW at TT (typical SRAM view, an estimate) | r08 sign-off | recorded |
| coverage, mutants | 90% of lines and branches; the mutant bars | 100% and 100%; mutants pass | r08 sign-off, CI | met |

The latency target is held on the netlist by the gate-level simulation, in which
every bench run checks the constant latency. Flat timing across a hierarchy does
not apply, because the block is flat.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register contract
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`, from the
  release's views) and the design review (`doc/design_review.rst`, R1 to R15).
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
- Hold at SS and TT, including the `scan_in` paths that missed in r07.
- The hand-off views (`make views`) with their checks and bad inputs, and the
  report of their figures (`make views-report`).
- Release 1.0 from a clean checkout with `make signoff` (r08).

Open, each in `signoff/pending` with its figure:

- Hold at FF: -5.7 ps on 36 endpoints after extraction, in queue 2's inbox to
  slot registers, the framer's `frm_ready` input and two filter-to-AGC chain
  links. The flow repairs hold with 15 ps of margin on estimated and
  global-route wires, and extraction takes up to about 20 ps of it at FF.
- Port skew at SS: 5 of 454 port registers more than 50 ps from the mean, worst
  64.6 ps, all of them scan chain ends in streams 1 and 2 and in queue 1. The
  restitch places the cuts by the tree's estimated arrivals, which were within
  31 ps there, and the routed tree moved those subtrees by up to 35 ps more.
- Slew at SS: six pins up to 364.6 ps against 320 ps, the outputs of two weak
  AO21x1 gates that drive entry registers 84 um away from the SRAM read data in
  queues 0 and 1; slew repair after hold repair did not see them on the
  global-route estimate.
- Utilization on the frozen outline is 55.19% against 56% +-0.5, since synthesis
  no longer leaves 3,650 unused cells; the outline is frozen, and no cell is
  added to reach a size.
- Detailed routing takes 3 h 10 min and 36 GB (11,416 s in r08), against the two
  hours aimed at. The layer adjustments and the lower placement density took a
  fifth of the first pass's violations and two fifths of the later ones away,
  but the first passes route more wire and took longer.
- The ECO stage (`make eco`) is not in the chain: OpenROAD's detailed router
  routes the whole design again after any change, so an ECO costs about as much
  as the first route.
- Hold buffers: 9,064 at the tree and 656 at global routing, against 5,387 and
  630 in r07 and the aim of less than half of r06's 13,735. The SRAM gate move
  missed its lead for queue 2 and cost 816 of them; a fix (each gate tried on
  five nets with the timer) cut the tree stage to 7,593 on r08's placement and is
  not in the release's flow.

Known weaknesses:

- The lock was not compared in r08, because its clone stood outside the project
  folder; `signoff run --only lock` passes in the project's own checkout on the
  same committed limits.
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
entry, and the unused-cell check on the synthesized netlist. It took 28
minutes on this machine at commit 04f68d7, with 8 flow threads, while a routing
run shared the machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`
(timing at placement in `build/flow/reports/3_place_timing.rpt`), `make cts`,
`make route`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlists,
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
folder. `make signoff` from an empty build took 5 h 10 min in r08: 4 h 28 min
to GDS (stage times added), of which 3 h 10 min in detailed routing on 8 threads with a 36 GB peak,
then 32 minutes of sign-off beside the views and 10 minutes of our own scripts.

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
