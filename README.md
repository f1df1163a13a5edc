# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Routed layout of run r07](runs/r07/routed.png)

The design is not signed off. Run r06 took the frozen RTL from synthesis to GDS
and its sign-off passed 21 checks, with misses in equivalence, hold and the clock
checks. Run r07 rebuilds the frozen RTL from an empty build folder with the fixes
for those misses: a synthesis that leaves no unused cell and keeps the ring node's
registers, a clock tree whose top is built by our own script from the floorplan,
and scan chains restitched along the clock tree. r07 is routed to GDS (0
routing violations, 0 antenna violations); its sign-off is described below. r06's misses in equivalence, the RTL check and the
clock checks are fixed in r07's flow and are off `signoff/pending`, so that r07's
sign-off shows whether they are closed; hold and utilization stay listed.

## Targets and results

Figures come from the runs named, recorded in `runs/`: r06 is the frozen RTL
(6b158c6) taken to GDS by the flow of commit 419e475 and signed off in the
checkout of commit 711292e; r07 is the same RTL through the flow of commit
4c8da69, with the fill stage of commit 4fbd4fe, routed and signed off in the checkout
of commit 4fbd4fe; r05 is the synthesis of
the frozen RTL, and "bench" the testbench at commit 73956d0 and later. The
sign-off targets are the specification's, kept in
`signoff/uplink_dfe.limits.toml`; `runs/signoff.csv` holds the figures that the
sign-off command recorded from r06.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, every mode and corner | +36.8 ps after extraction | r07 sign-off | met |
| hold at SS, TT and FF | no negative slack | -6.9 ps at SS (2 endpoints), -4.2 ps at TT (3), -14.0 ps at FF (46) | r07 sign-off | not met |
| clock port skew | port registers within 50 ps of the mean arrival | 58 of 452 port registers up to 55.1 ps off at SS; TT and FF within (r06: 20 of 451 up to 82 ps) | r07 sign-off | not met at SS |
| clock slew | at most 60 ps at every corner | within at every corner (r06: 70.4 ps at TT on two pins) | r07 sign-off | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 5 data pins at 326.2 ps slew at SS against 320 ps (queue 0); capacitance and fanout within | r07 sign-off | not met |
| equivalence, RTL against netlist | every register and macro input equal | equivalence 6 of 6 and RTL check 6 of 6 pass (r06: queue 2's SRAM clock gate differed, 19 ring-node registers unmatched) | r07 sign-off | met |
| DRC, LVS | no error beyond a stock block's | LVS 7 of 7 pass (r07); DRC 3 of 3 pass (r06) | r07, r06 sign-off | met |
| static IR drop | 3% per rail | 0.54% VDD, 0.53% VSS (r06); the IR check passes on r07 | r06, r07 sign-off | met |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run, RTL and netlist | bench, r07 gate simulation (18 of 18 runs) | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams; 88,701 cells after synthesis (93,630 in r05 and r06) | r07 | chosen, frozen |
| every cell serves the function | no cell with an unused output | 0 on the synthesized netlist (3,650 in r06), 1 on the final netlist (a BUFx8) | r07, own script | not met on the final netlist |
| utilization | 56% at floorplan | 55.19% with scan flops on the frozen outline (56.02% in r06) | r07, own script | not met |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 221.454 x 185.220 um, 1.196; die 225.774 x 189.540 um | r05, r07 | met, frozen |
| SLVT share | at most 32% of cells | 6.50% of 96,471 cells | r07, own script | met |
| fanout | at most 24 loads on any net, registers cloned | 24 at most | r07, own script | met |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 81.2 ps, from `gain_` to `acc_` | r07, own script | met |
| scan | every chain shifts | 16 chains along the clock tree, all pass on the final netlist | r07, own script | met |
| four-state start | no control output unknown after reset, a stream disabled | all seven known in 11,977 cycles | own script (RTL) | met |
| power | estimate at the workload | 49.2 mW (typical SRAM view, an estimate) | r06 sign-off | recorded |
| coverage, mutants | 90% of lines and branches; the mutant bars | 100% and 100%; 30 of 30 and 18 of 20 | CI | met |

The latency target is held on the netlist by the gate-level simulation, in which
every bench run checks the constant latency. Flat timing across a hierarchy does
not apply, because the block is flat.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register contract
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`, from r06's
  views) and the design review (`doc/design_review.rst`, R1 to R15).
- The bit-exact reference model (`model/dfe_model_pkg.sv`) and two protocol
  models of the register-ring crossing and the reorder queue (`model/murphi/`,
  `make model`).
- The RTL of every unit at three streams, and the self-checking testbench with
  nine runs, passing with its mutants (CI).
- RTL freeze at commit 6b158c6: `STREAMS` = 3, core 221.454 x 185.220 um (41,018
  um2, aspect 1.196), die 225.774 x 189.540 um. The flow takes this outline from
  `flow/stages.mk`, and the specification's limits hold the die's area and width
  as goals. After the freeze an RTL change needs a reason from a report, a review
  or a failing test.
- Synthesis leaves no cell whose output drives nothing (`scripts/check_unloaded.tcl`,
  in CI on the synthesized netlist, with a bad input): the keep attributes that
  hold the stage-register names are dropped once the register cells are named,
  and every wire's keep is dropped after mapping. Synthesis runs with `-nordff`,
  since merging the ring node's address register into the ROM of its address
  decode created a register (`agc_field`) behind the decode that the RTL check
  could not match. The synthesized netlist has 88,701 cells (r07).
- The clock tree from the floorplan (`flow/scripts/cts.tcl`, r07): a root buffer at
  the `clk` pin, a centre buffer and hubs feed one driver per region of the
  floorplan, one per interface's port registers, and the three stream gates;
  TritonCTS builds only the subtrees below them; the script balances the
  subtrees' mean arrivals with delay buffers measured by the timer, upsizes clock
  buffers to 55 ps of slew at SS, and moves each SRAM column gate to a nearby
  free-running net 80 ps ahead of its registers at SS.
- Scan chains restitched along the clock tree before hold repair
  (`flow/scripts/scan_restitch.tcl`): hold buffers at the tree stage fell from
  12,352 (r06) to 5,387 (r07).
- The hand-off views (`make views`): GDS, abstract LEF with a cover on M1 to M7,
  Liberty at SS and FF with leakage and supply pins, netlists with and without
  supplies, SPEF, the chain list and stand-alone SDCs per mode, each checked, with
  bad inputs (`make views-bad`).
- Coverage of all bench runs: 100% of lines and branches with two exclusions
  that give their reasons; coverage is part of CI from the freeze on.

Open:

- r07's sign-off (with `--record`) and own scripts ran on its final database by
  hand, in the steps of `make signoff RECORD=1` (sign-off beside the views, then
  our own scripts), to fit the session; `make signoff` itself has not run on r07.
  Its sign-off closes equivalence, the RTL check and clock slew, and misses hold
  (-6.9 ps at SS, -14.0 ps at FF), port skew at SS (55.1 ps against 50 ps) and the
  slew of five data pins at SS (326.2 ps against 320 ps), each in
  `signoff/pending` with its cause. The verdict line of that run:
  `SIGNOFF FAIL uplink_dfe (not signed off): 25 passed; failed: clocks,
  electrical; open: slack`, with DRC, LVS, routing, mutants and the outline
  goals among the passes. Our own scripts on r07's final database: stage
  balance 81.2 ps, largest fanout 24, SLVT 6.50% of 96,471 cells, four-state
  start, scan shift on 16 chains and the view checks pass; utilization (55.19%)
  and unused outputs (one BUFx8 that drives nothing) fail and are listed.
- Detailed routing still takes more than three hours (11,845 s in r07, 36.4 GB
  peak), against the two hours aimed at. r07's first pass took 43
  minutes and left 27,508 violations, within a few percent of r06's in number,
  kind and layer, although r07 has about 7,100 fewer hold buffers, so the hold
  buffers were not the cause. Nine tenths are end-of-line, short and recheck
  markers on M2 and M3. After the second pass the violations follow the local
  cell density (correlation 0.62 over 20 um squares), worst in the middle of the
  west part, where the multipliers and coefficient copies fill up to 73% of a
  square; the next run should spread that area.
- Hold after extraction: r06 lost up to 16 ps of hold between global routing
  and extraction. A 20 ps margin at global routing found 12,695 endpoints to
  repair on one thread and was stopped, so both repairs keep 10 ps. The setting
  `ROUTE_HOLD_MARGIN` in `flow/stages.mk` is unused since, and stays until r07's
  database is signed off, because `flow/stages.mk` is an input of every stage.
- Utilization on the frozen outline is 55.19% against 56% +-0.5, since synthesis
  no longer leaves 3,650 unused cells; the outline is frozen, and no cell is
  added to reach a size.
- The ECO stage (`make eco`) is not in the chain. Detailed routing in OpenROAD
  routes the whole design again after any change (the trial on r06 read all
  949,400 guides and took 45 minutes for its first pass), so an ECO costs about
  as much as the first route. Hold is repaired with a 10 ps margin at the tree and
  at global routing instead.

Known weaknesses:

- The flow's SDC leaves `scan_en` free and gives its paths five core cycles. The
  scan shift simulation asserts that `scan_en` holds for five cycles around each
  change; nothing else holds the tester to it.
- The clock tree of r07 arrives later than r06's: 700 to 830 ps at SS, against 503
  to 650 ps, with 16 to 26 cells from the pin and 352 delay buffers. Every region
  is delayed to the deepest subtree, a stream gate's, whose synthesized clock
  gates drive up to 1,152 flops each, and TritonCTS adds its own delay strings on
  the trunk nets it is told to skip.
- The clock stage names each buffer it adds and that buffer's output net alike,
  which a Verilog netlist cannot hold; the fill stage renames such nets (142 in
  r07). The clock stage should name them apart at the next run from the tree.
- In shift mode OpenSTA finds no constrained path from `scan_in[15]` to its first
  flop; the cause is not traced.
- The bench did not catch r06's gated SRAM clock (queue 2's SRAMs clocked
  through stream 1's gate): all 18 gate-level runs passed on that netlist, and
  only the equivalence check found it.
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
entry, and the unused-cell check on the synthesized netlist. It took 25.5 minutes
on this machine, 8 flow threads, while a placement run shared the machine (the
run at commit d0f911e).

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`
(timing at placement in `build/flow/reports/3_place_timing.rpt`), `make cts`,
`make route`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlists,
SPEF, chain list and stand-alone SDCs in `build/flow/results/views/`, then their
checks), `make signoff` (the sign-off command, then our own scripts: stage
balance, fanout, SLVT share, utilization, unused cells, four-state simulation,
scan shift simulation, and the bad inputs of the restitch and the view checks;
`RECORD=1` renews `runs/signoff.csv`), `make clock-tree-report` (clock arrival,
levels, slew, port-register deviation and SRAM lead of a database at one corner,
`REPORT_CORNER=slow`, `fast` or `typical`), and `make model` (the protocol
models, outside CI, about 9 minutes). `make own-checks-bad` and
`make scan-shift-broken` run our own scripts on their bad inputs. Every stage
reruns when the content of its inputs changes, and every stage runs on 8 threads,
the only count at which its results repeat. `build/` may be a link to a cache
folder. From synthesis to GDS took about 5 hours in r06, three of them in
detailed routing on 8 threads, which needs about 37 GB (r04 routed in 101
minutes); the sign-off run takes about 31 minutes.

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
