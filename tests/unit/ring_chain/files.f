rtl/vpf_sync.sv
rtl/vpf_clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/top_ring.sv
rtl/lane_ring.sv
tests/unit/ring_chain/tb_ring_chain.sv
