rtl/vpf_sync.sv
rtl/vpf_clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/lane_ring.sv
tests/unit/lane_ring/tb_lane_ring.sv
