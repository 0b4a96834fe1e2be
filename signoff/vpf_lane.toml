# ---------------------------------------------------------------------------
# vpf_lane.toml : sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/vpf_lane.limits.toml"
design  = "designs/vpf_lane.json"

[files]
synth = "build/vpf_lane/synth.v"
def   = "build/vpf_lane/final.def"
gds   = "build/vpf_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vpf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpf_lane_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

# Partition port budgets, from the specification's port section
[[timing.port]]
name      = ["ring_d*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 60

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 60

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 60

# Crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_ack", "u_ring.core_request"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset reaches the ring side only through the core-running synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_address", "u_ring.request_write", "u_ring.request_data"]
reason = "held stable by the ring side while the request is high; the core acts on them only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_read_data"]
to     = ["u_ring.request_data"]
reason = "read data held stable by the core until the acknowledge, which the ring side takes through its synchronizer"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Coverage
[[coverage.exclude]]
module = "lane_ring"
text   = ["end else if (!core_ack_sync) begin"]
reason = "a ring reset lasts 8 ring_clk cycles, in which the core side sees the request low and drops its acknowledge while lane_busy keeps its clock running, so no later request finds the acknowledge high"

[[coverage.exclude]]
module = "lane_ring"
text   = ["if (!din_valid_q) begin"]
reason = "a word arrives at a node with a response pending only if a second frame is in the ring, and the host keeps one request outstanding"
