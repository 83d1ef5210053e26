include = "signoff/mrd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mrd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrd/base/6_final.odb"
gds = "build/flow/results/asap7/mrd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports in functional mode, and every port in scan shift, get half a functional core period or
# their partners' budgets; the SDC of each mode states them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan flop after the floorplan and stitches eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into the two-flop mrd_reset_sync of its own domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive in scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
to = ["u_registers.u_request_sync.stage1"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
to = ["u_ring_node.u_ack_sync.stage1"]
reason = "acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_registers.*"]
reason = "address, write flag and write data are held by the ring side while the request stands"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*"]
to = ["u_ring_node.*"]
reason = "read data and refusal are held by the core side while the acknowledge stands"
