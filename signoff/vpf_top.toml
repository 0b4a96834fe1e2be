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
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; each partition's scan inputs are rewired from the top's scan ports to the top's flops at the head of its chains, and with scan_en at 0 the partition reads them nowhere, so they are held for the comparison"

# Crossings of the top ring node and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ack_core_q", "u_ring.cross_request_q", "u_ring.ring_busy_q", "u_ring.core_blocked_q"]
reason = "four-phase request and acknowledge between ring_clk and clk, the ring-busy level that keeps the partition clocks running, and the core side's blocked flag that the ring side reads as the core-reset status, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clocks.u_ring_reset_sync.stage1", "u_clocks.u_ring_reset_sync.stage2"]
reason = "the ring reset is asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clocks.u_core_reset_sync.stage1", "u_clocks.u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.read_data_q"]
to     = ["u_ring.cross_read_q"]
reason = "read data held stable by the core until its acknowledge, which the ring side takes through its synchronizer before it loads cross_read_q"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cross_addr_q", "u_ring.cross_data_q", "u_ring.cross_write_q"]
to     = ["u_ring.commit_request_q", "u_ring.geom_ns_q", "u_ring.geom_nx_q", "u_ring.geom_ny_q", "u_ring.read_data_q"]
reason = "address, data and write flag held stable by the ring side while the request is high; the core acts on them only after the request synchronizer"

# Ports that the specification leaves unused
[[allow]]
what   = "unread_input"
names  = [
  "vol_tdata[12]", "vol_tdata[13]", "vol_tdata[14]", "vol_tdata[15]",
  "vol_tdata[28]", "vol_tdata[29]", "vol_tdata[30]", "vol_tdata[31]",
  "vol_tdata[44]", "vol_tdata[45]", "vol_tdata[46]", "vol_tdata[47]",
  "vol_tdata[60]", "vol_tdata[61]", "vol_tdata[62]", "vol_tdata[63]",
  "vol_tdata[76]", "vol_tdata[77]", "vol_tdata[78]", "vol_tdata[79]",
  "vol_tdata[92]", "vol_tdata[93]", "vol_tdata[94]", "vol_tdata[95]",
  "vol_tdata[108]", "vol_tdata[109]", "vol_tdata[110]", "vol_tdata[111]",
  "vol_tdata[124]", "vol_tdata[125]", "vol_tdata[126]", "vol_tdata[127]",
  "vol_tdata[140]", "vol_tdata[141]", "vol_tdata[142]", "vol_tdata[143]",
  "vol_tdata[156]", "vol_tdata[157]", "vol_tdata[158]", "vol_tdata[159]",
  "vol_tdata[172]", "vol_tdata[173]", "vol_tdata[174]", "vol_tdata[175]",
  "vol_tdata[188]", "vol_tdata[189]", "vol_tdata[190]", "vol_tdata[191]",
  "vol_tdata[204]", "vol_tdata[205]", "vol_tdata[206]", "vol_tdata[207]",
  "vol_tdata[220]", "vol_tdata[221]", "vol_tdata[222]", "vol_tdata[223]",
  "vol_tdata[236]", "vol_tdata[237]", "vol_tdata[238]", "vol_tdata[239]",
  "vol_tdata[252]", "vol_tdata[253]", "vol_tdata[254]", "vol_tdata[255]",
  "vol_tlast", "fill_tlast",
]
reason = "an input voxel takes bits 11:0 of its 16-bit lane, bits 15:12 are zero and not read, and vol_tlast and fill_tlast are not read, because the block counts four beats a brick (VPF Interface Specification, sections 2 and 3.1)"

[[allow]]
what   = "constant_output"
names  = [
  "filt_tdata[12]", "filt_tdata[13]", "filt_tdata[14]", "filt_tdata[15]",
  "filt_tdata[28]", "filt_tdata[29]", "filt_tdata[30]", "filt_tdata[31]",
  "filt_tdata[44]", "filt_tdata[45]", "filt_tdata[46]", "filt_tdata[47]",
  "filt_tdata[60]", "filt_tdata[61]", "filt_tdata[62]", "filt_tdata[63]",
  "filt_tdata[76]", "filt_tdata[77]", "filt_tdata[78]", "filt_tdata[79]",
  "filt_tdata[92]", "filt_tdata[93]", "filt_tdata[94]", "filt_tdata[95]",
  "filt_tdata[108]", "filt_tdata[109]", "filt_tdata[110]", "filt_tdata[111]",
  "filt_tdata[124]", "filt_tdata[125]", "filt_tdata[126]", "filt_tdata[127]",
  "filt_tdata[140]", "filt_tdata[141]", "filt_tdata[142]", "filt_tdata[143]",
  "filt_tdata[156]", "filt_tdata[157]", "filt_tdata[158]", "filt_tdata[159]",
  "filt_tdata[172]", "filt_tdata[173]", "filt_tdata[174]", "filt_tdata[175]",
  "filt_tdata[188]", "filt_tdata[189]", "filt_tdata[190]", "filt_tdata[191]",
  "filt_tdata[204]", "filt_tdata[205]", "filt_tdata[206]", "filt_tdata[207]",
  "filt_tdata[220]", "filt_tdata[221]", "filt_tdata[222]", "filt_tdata[223]",
  "filt_tdata[236]", "filt_tdata[237]", "filt_tdata[238]", "filt_tdata[239]",
  "filt_tdata[252]", "filt_tdata[253]", "filt_tdata[254]", "filt_tdata[255]",
]
reason = "a filtered voxel carries its value in bits 11:0 of its 16-bit lane and bits 15:12 are zero (Volume Persistence Filter Specification, section 2)"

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
