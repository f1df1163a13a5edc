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

# Crossings between clk and ring_clk, as the integration notes list them (Clock domains and
# crossings). The handshake's four single-bit signals each enter a sync_2ff; the address, data and
# status that travel with them are held stable by the handshake and captured on its synchronized
# edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.u_ring_node.core_request", "u_reg_ring.u_reg_file.ack", "u_reg_ring.u_reg_file.ready", "u_reg_ring.u_ready_sync.q"]
reason = "request into clk, acknowledge and core ready into ring_clk, and the ready echo back into clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.u_ring_node.core_write", "u_reg_ring.u_ring_node.core_address", "u_reg_ring.u_ring_node.core_write_data"]
to = ["u_reg_ring.u_reg_file.command_write*", "u_reg_ring.u_reg_file.command_address*", "u_reg_ring.u_reg_file.coef_write_data*"]
reason = "held by the ring node from the request's rise until it sees the acknowledge or answers ERROR; the register file captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.u_reg_file.read_data", "u_reg_ring.u_reg_file.status"]
to = ["u_reg_ring.u_ring_node.core_write_data*", "u_reg_ring.u_ring_node.status*"]
reason = "held by the register file while its acknowledge is high; the ring node captures them on the synchronized acknowledge"
