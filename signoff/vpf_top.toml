# ---------------------------------------------------------------------------
# vpf_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/vpf_top.limits.toml"
design  = "designs/vpf_top.json"
patience = 4

[files]
synth = "build/vpf_top/synth.v"
def   = "build/vpf_top/final.def"
gds   = "build/vpf_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpf_top_shift.sdc"]

# Memories and partitions
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vpf_lane"
lef  = "build/vpf_lane/vpf_lane.lef"
gds  = "build/vpf_lane/final.gds"
lib  = { slow = "build/vpf_lane/vpf_lane_SS.lib", typical = "build/vpf_lane/vpf_lane_TT.lib", fast = "build/vpf_lane/vpf_lane_FF.lib" }

# Scan ports in the functional mode
# The chains carry nothing while scan_en is held low. Their ports take the
# budgets of the stream ports, which the ring chain's 4.5 ns also meets.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Coverage
[[coverage.exclude]]
module = "top_ring"
text   = ["default: read_data_q <= 16'd0;"]
reason = "only addresses 0x00 to 0x04 cross to the core, so the access address never holds 5 to 7"

[[coverage.exclude]]
module = "lane_ring"
text   = ["end else if (!core_ack_sync) begin"]
reason = "a ring reset lasts 8 ring_clk cycles, in which the core side sees the request low and drops its acknowledge while lane_busy keeps its clock running, so no later request finds the acknowledge high"

[[coverage.exclude]]
module = "lane_ring"
text   = ["if (!din_valid_q) begin"]
reason = "a word arrives at a node with a response pending only if a second frame is in the ring, and the host keeps one request outstanding"
