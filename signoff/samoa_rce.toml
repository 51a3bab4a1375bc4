# Samoa-RCE sign-off configuration

include = "signoff/samoa_rce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/samoa_rce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/samoa_rce/base/6_final.odb"
gds = "build/flow/results/asap7/samoa_rce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/samoa_rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samoa_rce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement; the RTL ties scan_out low."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset port enters its own two-flop reset synchronizer (samoa_reset_sync) in its clock domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan shift the reset synchronizers' flops take their scan inputs, so the reset ports reach no flop."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.cfg_req", "u_ring.u_core.cfg_ack", "u_ring.u_core.status_req", "u_ring.u_link.status_ack"]
reason = "The four-phase handshakes between the ring and the core: each request and acknowledge enters a two-flop synchronizer (samoa_sync) in the other domain."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.cfg_data", "u_ring.u_core.status_data"]
reason = "The configuration and the status snapshot are held stable while their request is up; the receiving side loads them through clock gates enabled by the synchronized request."

[power]
mode = "func"
