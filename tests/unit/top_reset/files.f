rtl/vpf_pkg.sv
rtl/vpf_reset_sync.sv
rtl/vpf_clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/top_fifo.sv
rtl/top_clocks.sv
rtl/top_in.sv
rtl/top_out.sv
rtl/top_dma.sv
rtl/top_slab.sv
tests/unit/top_reset/tb_top_reset.sv
