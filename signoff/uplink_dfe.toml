include = "signoff/uplink_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL only declares their ports with scan_out tied low"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[coverage.exclude]]
module = "reg_file"
text = ["default: ;"]
reason = "The staged AGC write case runs only under agc_staged_hit, which limits the field to 0 to 2. Its default arm is a defensive one that no access reaches."

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (!core_ack) begin"]
reason = "ANSWER_WAIT waits only while the synchronized acknowledge of a request withdrawn by a ring reset is still high. That acknowledge is low within 4 ring cycles of the reset acting, and a new request needs 6 bytes after the reset ends, so with clk at least 4 times as fast as ring_clk (interface specification, Resets) the wait never holds."
