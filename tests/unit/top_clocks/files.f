rtl/vpf_pkg.sv
rtl/vpf_reset_sync.sv
rtl/vpf_clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/top_clocks.sv
tests/unit/top_clocks/tb_top_clocks.sv
