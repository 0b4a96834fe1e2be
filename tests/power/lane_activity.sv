// ---------------------------------------------------------------------------
// lane_activity.sv : testbench add-on that records u_lane0's ports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_activity;

  // The routed lanes' scan chains end on datapath flops, which have no
  // reset, so scan_out is unknown in functional mode. The testbench counts
  // scan_out among its control outputs, so it is held low here.
  initial force vpf_tb.scan_out = '0;

  // ===========================================================================
  // Input beat times
  // ===========================================================================
  // The activity window of the workload is chosen from these lines.
  longint beats = 0;

  always @(posedge vpf_tb.clk) begin
    if (vpf_tb.vol_tvalid === 1'b1 && vpf_tb.vol_tready === 1'b1) begin
      beats = beats + 1;
      if (beats % 512 == 0) $display("ACTIVITY vol beat %0d at %0d ps", beats, longint'($realtime * 1000.0));
    end
  end

  // ===========================================================================
  // Port record of u_lane0
  // ===========================================================================
  // Every change of the lane's clocks, inputs and outputs is written with
  // its time in ps, so that lane_replay_tb can drive a lone lane exactly
  // as the top drove it.
  logic [673:0] inputs;
  logic [620:0] outputs;
  string        path;
  int           file;

  assign inputs = {
    vpf_tb.dut.u_lane0.rst_n,        vpf_tb.dut.u_lane0.ring_rst_n,   vpf_tb.dut.u_lane0.lane_id,
    vpf_tb.dut.u_lane0.scan_en,      vpf_tb.dut.u_lane0.scan_in,      vpf_tb.dut.u_lane0.bin_valid,
    vpf_tb.dut.u_lane0.bin_data,     vpf_tb.dut.u_lane0.bin_info,     vpf_tb.dut.u_lane0.xslot,
    vpf_tb.dut.u_lane0.xrsp_valid,   vpf_tb.dut.u_lane0.xrsp_data,    vpf_tb.dut.u_lane0.breq_valid,
    vpf_tb.dut.u_lane0.breq_data,    vpf_tb.dut.u_lane0.slab_hist,    vpf_tb.dut.u_lane0.slab_reads,
    vpf_tb.dut.u_lane0.res_req,      vpf_tb.dut.u_lane0.hdma_valid,   vpf_tb.dut.u_lane0.hdma_write,
    vpf_tb.dut.u_lane0.hdma_addr,    vpf_tb.dut.u_lane0.hfill_data,   vpf_tb.dut.u_lane0.ring_din,
    vpf_tb.dut.u_lane0.ring_din_valid
  };

  assign outputs = {
    vpf_tb.dut.u_lane0.bin_free,     vpf_tb.dut.u_lane0.xreq_valid,   vpf_tb.dut.u_lane0.xreq_data,
    vpf_tb.dut.u_lane0.brsp_valid,   vpf_tb.dut.u_lane0.brsp_data,    vpf_tb.dut.u_lane0.slab_rd_done,
    vpf_tb.dut.u_lane0.slab_wr_done, vpf_tb.dut.u_lane0.res_avail,    vpf_tb.dut.u_lane0.res_valid,
    vpf_tb.dut.u_lane0.res_data,     vpf_tb.dut.u_lane0.hspill_valid, vpf_tb.dut.u_lane0.hspill_data,
    vpf_tb.dut.u_lane0.take_done,    vpf_tb.dut.u_lane0.lane_busy,    vpf_tb.dut.u_lane0.ring_dout,
    vpf_tb.dut.u_lane0.ring_dout_valid, vpf_tb.dut.u_lane0.scan_out
  };

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    file = 0;
    if ($value$plusargs("record=%s", path)) file = $fopen(path, "w");
  end

  always @(vpf_tb.dut.u_lane0.clk)      if (file) $fwrite(file, "C %0d %b\n", now_ps(), vpf_tb.dut.u_lane0.clk);
  always @(vpf_tb.dut.u_lane0.ring_clk) if (file) $fwrite(file, "R %0d %b\n", now_ps(), vpf_tb.dut.u_lane0.ring_clk);
  always @(inputs)                      if (file) $fwrite(file, "I %0d %h\n", now_ps(), inputs);
  always @(outputs)                     if (file) $fwrite(file, "O %0d %h\n", now_ps(), outputs);

  final if (file) $fclose(file);

endmodule
