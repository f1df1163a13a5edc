# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Routed layout of run r06](runs/r06/routed.png)

The design is not signed off. Run r06 took the frozen RTL from synthesis to GDS
with the clock structure of the plan, and its sign-off passed 21 checks.
Equivalence and the RTL check failed on a fault of the flow that is now fixed but
not rerun (queue 2's SRAM clocks were hung on a gated branch), and the RTL check
also cannot match 19 ring-node registers. Hold and the clock checks miss by a few
ps. Every miss is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in `runs/`: r06 is the frozen RTL
(6b158c6) taken to GDS by the flow of commit 419e475 and signed off in the
checkout of commit 711292e, r05 the synthesis of the frozen RTL, and "bench" the
testbench at commit 73956d0 and later. The sign-off targets are the
specification's, kept in `signoff/uplink_dfe.limits.toml`; `runs/signoff.csv` holds
the figures that the sign-off command recorded from r06.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, every mode and corner | +24.0 ps after extraction | r06 sign-off | met |
| hold at SS, TT and FF | no negative slack | -3.9 ps at SS (1 endpoint), met at TT, -6.3 ps at FF (8 endpoints) | r06 sign-off | not met |
| clock structure | port registers within 50 ps of the mean arrival, clock slew at most 60 ps | 20 of 451 port registers up to 82 ps off at SS, two clock pins at 70.4 ps at TT | r06 sign-off | not met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all within | r06 sign-off | met |
| equivalence, RTL against netlist | every register and macro input equal | queue 2's SRAM clock gate differs (flow fault, fixed in ae1f7f8, not rerun); 19 ring-node registers unmatched | r06 sign-off | not met |
| DRC, LVS | no error beyond a stock block's | DRC 3 of 3, LVS 7 of 7 pass | r06 sign-off | met |
| static IR drop | 3% per rail | 0.54% VDD, 0.53% VSS | r06 sign-off | met |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run, RTL and netlist | bench, r06 gate simulation | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams, 93,630 cells after synthesis | r01, r05 | chosen, frozen |
| utilization | 56% at floorplan | 56.02% with scan flops | r06, own script | met |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 221.454 x 185.220 um, 1.196 | r05 | met, frozen |
| SLVT share | at most 32% of cells | 4.57% of 107,741 cells | r06, own script | met |
| fanout | at most 24 loads on any net, registers cloned | 24 at most, 626 register clones, clock nets 23 at most | r06, own script | met |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 91.5 ps (mul_ +193.8, acc_ +231.5, rnd_ +271.1, gain_ +179.6) | r06, own script | met |
| scan | every chain shifts | 16 chains, all pass on the final netlist | r06, own script | met |
| four-state start | no control output unknown after reset, a stream disabled | all seven known in 11,977 cycles | own script (RTL) | met |
| power | estimate at the workload | 49.2 mW (typical SRAM view, an estimate) | r06 sign-off | recorded |
| coverage, mutants | 90% of lines and branches; the mutant bars | 100% and 100%; 30 of 30 and 18 of 20 | CI | met |

The latency target is held on the netlist by the gate-level simulation, in which
every bench run checks the constant latency. Flat timing across a hierarchy does
not apply, because the block is flat.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register contract
  (`doc/interface.rst`), the integration notes and the design review
  (`doc/design_review.rst`, R1 to R15).
- The bit-exact reference model (`model/dfe_model_pkg.sv`) and two protocol
  models of the register-ring crossing and the reorder queue (`model/murphi/`,
  `make model`).
- The RTL of every unit at three streams, and the self-checking testbench with
  nine runs, passing with its mutants (CI).
- The flow from synthesis to GDS and the hand-off views (`make gds`, `make
  views`), with scan chains stitched by placement, run in full on the frozen RTL
  (r06), and `make signoff`, which runs the sign-off command and our own scripts.
- The clock structure of the plan (r06): `clk` enters at the centre of the south
  edge (checked by the floorplan check), TritonCTS roots each stream gate's
  subtree and puts each SRAM column gate in its channel, the SRAM clock pins are
  moved after the tree to lead their registers (64 to 74 ps at SS, about 20 ps at
  FF), `ring_clk` has its own tree, leaf clusters hold at most 20 sinks (clock
  nets 23 loads at most), and clock wires are estimated with M5's RC. r04's
  record gave the clk latency a 386 ps spread; that figure mixed the FF minimum
  with the SS maximum. Measured one corner at a time in r06, the clk registers
  arrive within 503 to 650 ps at SS and 295 to 372 ps at FF.
- Stage balance on the routed database: 91.5 ps (r06).
- RTL freeze at commit 6b158c6: `STREAMS` = 3, 93,630 cells after synthesis
  (r05), core 221.454 x 185.220 um (41,018 um2, aspect 1.196), die 225.774 x
  189.540 um. The flow takes this outline from `flow/stages.mk`. After the freeze
  an RTL change needs a reason from a report, a review or a failing test.
- Coverage of all bench runs: 100% of lines and branches with two exclusions
  that give their reasons; coverage is part of CI from the freeze on.

Open:

- Sign-off of r06, as `signoff/pending` lists with causes: hold (-3.9 ps at SS,
  -6.3 ps at FF), clock port skew (20 of 451 port registers, worst 82 ps) and
  clock slew at TT (70.4 ps on two pins), and equivalence and RTL against netlist.
  The equivalence fault is the flow's: queue 2's SRAM column gate was hung on a
  delay buffer inside stream 1's gate subtree. Commit ae1f7f8 fixes the flow; no
  run has been made with it yet. The RTL check also cannot match 19 ring-node
  registers to the netlist; the cause is not traced yet.
- The ECO stage (`make eco`) has not finished on a routed database yet: a trial
  on r06 repaired 6 slew nets and 522 hold endpoints (571 buffers) against
  extracted wires and was still routing them when this README was written, so
  fill still reads the detailed route.
- r06's stages from pin placement to detailed placement ran on 6 threads and the
  rest on 8, so a rebuild at the Makefile's default of 8 may differ in placement.

Known weaknesses:

- The flow's SDC leaves `scan_en` free and gives its paths five core cycles. The
  scan shift simulation asserts that `scan_en` holds for five cycles around each
  change; nothing else holds the tester to it.
- r04's netlist names the multiply registers after the adder inputs they feed;
  synthesis is fixed from commit aa30ecb on.
- Synthesis leaves 3,707 cells whose outputs drive nothing (r06's `1_synth.odb`).
  Most are inverters from a register's QN to its kept Q wire, which the keep
  attribute that holds the stage-register names (`flow/scripts/synth_names.tcl`)
  protects; the rest are unused halves of the filter's carry-select adders.
- Scan chains are ordered by placement alone, so a chain joins registers of
  different clock subtrees, and most of the 12,352 hold buffers of r06's tree
  stage sit on scan inputs.
- The bench did not catch r06's gated SRAM clock (queue 2's SRAMs clocked
  through stream 1's gate): all 18 gate-level runs passed on that netlist, and
  only the equivalence check found it.
- The hand-off SDC sources the sign-off tool's `sdc.tcl` for the mean clock
  arrival, so the chip team needs that file or the numbers it gives.
- The reorder queue's protocol model predates the queue's restructuring for
  timing; `model/murphi/README.rst` lists where the cycle timing now differs.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/uplink_dfe.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, register cloning and scan stitching,
then the floorplan check (utilization, outline, keep-outs, pin sides, clock
entry, SRAM orientation, routing layers, scan flops and chains) with its bad inputs and
`signoff run --early` on the stitched database, and a fourth bad input for the
clock entry. It took 23 minutes on this machine with 6 flow threads while a
routing run shared the machine (the run at commit 19b7715).

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`
(timing at placement in `build/flow/reports/3_place_timing.rpt`), `make cts`,
`make route`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlist,
SPEF and SDC in `build/flow/results/views/`), `make signoff` (the sign-off
command, then our own scripts: stage balance, fanout, SLVT share, utilization,
four-state simulation and scan shift simulation), and `make model` (the protocol
models, outside CI, about 9 minutes). `make own-checks-bad` and
`make scan-shift-broken` run our own scripts on their bad inputs. Every stage
reruns when the content of its inputs changes. `build/` may be a link to a cache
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
