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
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
