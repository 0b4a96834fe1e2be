// ---------------------------------------------------------------------------
// tb_top_clocks.sv : reset release, idle gating and wake
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_clocks;
  import vpf_pkg::*;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic activity;
  logic [LANES-1:0] lane_busy;
  logic rst_sync_n;
  logic core_reset_n;
  logic ring_reset_n;
  logic [LANES-1:0] lane_clk;
  logic stream_enable;
  logic clocks_stopped;

  top_clocks dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .activity       (activity),
    .lane_busy      (lane_busy),
    .rst_sync_n     (rst_sync_n),
    .core_reset_n   (core_reset_n),
    .ring_reset_n   (ring_reset_n),
    .lane_clk       (lane_clk),
    .stream_enable  (stream_enable),
    .clocks_stopped (clocks_stopped)
  );

  always #0.5 clk      = !clk;
  always #5.0 ring_clk = !ring_clk;

  int errors;

  // ---------------------------------------------------------------------------
  // Edge bookkeeping
  // ---------------------------------------------------------------------------
  // stream_enable sets the tready flops, so a stream can take a beat in the
  // cycle after it. That beat must find the partition clocks running on the
  // two edges before it and on the edge that takes it.
  int        core_edges;
  int        lane_edges [LANES];
  bit        ran_q;
  bit        ran_delay1_q;
  bit        ran_delay2_q;
  bit        enable_seen_q;
  bit        ready_model_q;

  always @(posedge clk) begin
    core_edges++;
    #0.05;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_clk[lane] !== lane_clk[0]) begin
        $error("partition clocks %0d and 0 differ", lane);
        errors++;
      end
    end
    ran_delay2_q = ran_delay1_q;
    ran_delay1_q = ran_q;
    ran_q        = (lane_clk[0] === 1'b1);
    if (ready_model_q && !(ran_q && ran_delay1_q && ran_delay2_q)) begin
      $error("edge %0d: a stream could take a beat while the partition clocks were stopped", core_edges);
      errors++;
    end
    ready_model_q = enable_seen_q;
  end

  always @(negedge clk) begin
    enable_seen_q = stream_enable && core_reset_n;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    always @(posedge lane_clk[lane]) begin
      lane_edges[lane]++;
    end
  end

  task automatic expect_running(input int cycles, input bit running, input string what);
    int edges_before;
    #0.1;
    edges_before = lane_edges[0];
    repeat (cycles) @(posedge clk);
    #0.1;
    if (running && (lane_edges[0] - edges_before) != cycles) begin
      $error("%s: %0d partition edges in %0d cycles", what, lane_edges[0] - edges_before, cycles);
      errors++;
    end
    if (!running && (lane_edges[0] != edges_before)) begin
      $error("%s: %0d partition edges while stopped", what, lane_edges[0] - edges_before);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int stop_edge;
    errors     = 0;
    core_edges = 0;
    scan_en    = 1'b0;
    activity   = 1'b0;
    lane_busy  = '0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge clk);

    // The clocks run through reset.
    expect_running(8, 1'b1, "during reset");
    if (core_reset_n !== 1'b0 || stream_enable !== 1'b0 && rst_sync_n) begin
      $error("core reset not asserted");
      errors++;
    end

    // Release: two synchronizer edges, then the distribution stage
    #0.3 rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b0) begin
      $error("reset released after one edge");
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b1 || core_reset_n !== 1'b0) begin
      $error("synchronized reset %b, staged %b after two edges", rst_sync_n, core_reset_n);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (core_reset_n !== 1'b1) begin
      $error("staged reset still low after three edges");
      errors++;
    end

    // Idle for exactly IDLE_HOLD cycles stops the clocks.
    activity = 1'b1;
    repeat (3) @(posedge clk);
    #0.1 activity = 1'b0;
    stop_edge = lane_edges[0];
    repeat (IDLE_HOLD + 3) @(posedge clk);
    #0.1;
    if (clocks_stopped !== 1'b1) begin
      $error("clocks not stopped after %0d idle cycles", IDLE_HOLD + 3);
      errors++;
    end
    if (lane_edges[0] - stop_edge != IDLE_HOLD) begin
      $error("%0d partition edges after the last activity, expected %0d", lane_edges[0] - stop_edge, IDLE_HOLD);
      errors++;
    end
    expect_running(20, 1'b0, "idle");

    // A short activity, shorter than the hold, is seen and wakes the clocks.
    @(negedge clk);
    activity = 1'b1;
    @(negedge clk);
    activity = 1'b0;
    expect_running(3, 1'b1, "after wake");
    if (clocks_stopped !== 1'b0) begin
      $error("clocks_stopped still set after wake");
      errors++;
    end
    repeat (IDLE_HOLD + 4) @(posedge clk);
    expect_running(10, 1'b0, "idle again");

    // A busy lane keeps the clocks running, then they stop.
    @(negedge clk);
    activity  = 1'b1;
    lane_busy = 8'b0010_0000;
    @(negedge clk);
    activity  = 1'b0;
    repeat (2) @(posedge clk);
    expect_running(40, 1'b1, "lane busy");
    @(negedge clk);
    lane_busy = '0;
    repeat (IDLE_HOLD + 4) @(posedge clk);
    expect_running(10, 1'b0, "after lane busy");

    // Scan shift: every gate transparent
    scan_en = 1'b1;
    expect_running(10, 1'b1, "scan shift");
    scan_en = 1'b0;
    expect_running(10, 1'b0, "after scan shift");

    // A reset while the clocks are stopped opens the gates at once.
    #0.3 rst_n = 1'b0;
    #0.01;
    if (rst_sync_n !== 1'b0) begin
      $error("synchronized reset not asserted at once");
      errors++;
    end
    repeat (2) @(posedge clk);
    expect_running(10, 1'b1, "reset from idle");
    #0.3 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (stream_enable !== 1'b1) begin
      $error("streams not enabled after reset");
      errors++;
    end
    repeat (IDLE_HOLD + 4) @(posedge clk);
    expect_running(10, 1'b0, "idle after reset");

    // Ring reset path
    #0.3 ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #0.1;
    if (ring_reset_n !== 1'b1) begin
      $error("ring reset not released after three ring edges");
      errors++;
    end
    #0.3 ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #0.1;
    if (ring_reset_n !== 1'b0) begin
      $error("ring reset not staged low one ring edge after assertion");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL top_clocks: %0d errors", errors);
    end
    $display("PASS top_clocks: reset release, idle hold %0d, wake, busy lane, scan shift", IDLE_HOLD);
    $finish;
  end

endmodule
