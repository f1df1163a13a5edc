# Guanabana-DFE: `uplink_dfe`

`uplink_dfe` is the uplink path of a 4T4R, 100 MHz O-RAN radio unit, hardened as
one flat block in ASAP7 at 1.0 GHz. It filters and decimates the DDC's samples
with a 47-tap half-band filter, scales each carrier with its AGC and sends the
samples to the FFT. The FFT's bins come back and are compressed to 9-bit block
floating point one PRB at a time, held in per-stream reorder queues of two SRAMs
each, and sent to the eCPRI framer in ascending PRB order. This build has three
streams and six SRAMs.

![Placement of run r04](runs/r04/placement.png)

The design is not signed off. It is placed, with no clock tree or routing yet.

## Targets and results

Figures come from the runs named, recorded in `runs/`, and from the testbench at
commit a42c1f9 (r04) and, for the bench, commit ea00203. The sign-off targets are the specification's, kept in
`signoff/uplink_dfe.limits.toml`.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock at SS | 1.0 GHz, setup met after routing | WNS +29.3 ps at placement (ideal clocks, estimated wires) | r04 | open: not signed off |
| placed timing | worst setup slack at SS no worse than -50 ps | +29.3 ps, TNS 0 | r04 | met at placement |
| hold at SS and FF | met after routing | +26.8 ps at SS at placement | r04 | open |
| latency, DDC to FFT port | constant, at most 20 cycles | 18 in every run | bench | met |
| DDC input rate | one sample per stream every 4.07 cycles, never stalled | 4.069 cycles | bench `workload` | met |
| PRB rate | one PRB every 130.7 cycles per stream | 38.65 cycles | bench `workload` | met |
| size | `STREAMS` 3 to 5, nearest 50,000 cells | 3 streams, 90,463 cells after synthesis | r01, r04 | chosen |
| utilization | 56% at floorplan | 55.99% with scan flops | r04 | met |
| outline | rectangle, 1:1 to 1.4:1, fixed at RTL freeze | core 221.454 x 185.220 um, 1.196 | r05 | met, frozen |
| SLVT share | at most 32% of cells | 6.8% at placement | r04 | open: not routed |
| fanout | at most 24 loads on any net, registers cloned | 610 register clones, 974 fanout-tree buffers at placement | r04 | open: not routed |
| stage balance | `mul_`, `acc_`, `rnd_`, `gain_` worst slacks within 150 ps | 252 ps at placement (r03) | own script | open |
| static IR drop | 3% per rail | not run | - | open |
| sign-off | `signoff run` gives SIGNOFF PASS | lock, design, bench and mutants pass; `--early` passes on the global placement | CI | open |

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
- The flow through detailed placement on the designed floorplan, with placed
  timing inside the target (r04), scan chains stitched by placement.
- RTL freeze at commit 6b158c6: `STREAMS` = 3, 93,630 cells after synthesis
  (r05), core 221.454 x 185.220 um (41,018 um2, aspect 1.196), die 225.774 x
  189.540 um. The flow takes this outline from `flow/stages.mk`. After the freeze
  an RTL change needs a reason from a report, a review or a failing test.
- Coverage of all bench runs: 100% of lines and branches with two exclusions
  that give their reasons; coverage is part of CI from the freeze on.

Open:

- Clock trees, routing, GDS, the hand-off views and the full sign-off in both
  modes. The stages and `make gds`, `make views` exist; no run has reached GDS
  yet, and `signoff/pending` does not exist because no full sign-off run has been
  made.
- Coverage, gate-level simulation and equivalence, which come with the routed
  netlist.
- Stage balance: 252 ps at placement in r03, against 150 ps.

Known weaknesses:

- The flow's SDC leaves `scan_en` free and gives its paths five core cycles. The
  scan shift simulation asserts that `scan_en` holds for five cycles around each
  change; nothing else holds the tester to it.
- r04's netlist names the multiply registers after the adder inputs they feed;
  synthesis is fixed from commit aa30ecb on.
- The reorder queue's protocol model predates the queue's restructuring for
  timing; `model/murphi/README.rst` lists where the cycle timing now differs.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/uplink_dfe.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then the floorplan check with its two
bad inputs and `signoff run --early` on the placed database. It took 20 minutes
on this machine with 8 flow threads.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`
(timing at placement in `build/flow/reports/3_place_timing.rpt`), `make model`
(the protocol models, outside CI, about 9 minutes). Every stage reruns when the
content of its inputs changes. `build/` may be a link to a cache folder.

Tools this project needs, all installed on the build machine:

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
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
