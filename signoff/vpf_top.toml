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
