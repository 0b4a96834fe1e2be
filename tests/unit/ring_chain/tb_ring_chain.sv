// ---------------------------------------------------------------------------
// tb_ring_chain.sv : top node and eight lane nodes in series
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_ring_chain;

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [3:0] BROADCAST   = 4'hF;

  // Response bounds in ring_clk cycles, header in to header out
  localparam int LANE_BOUND      = 64;
  localparam int BROADCAST_BOUND = 128;
  localparam int BROADCASTS      = 40;

  // Clocks at their functional periods, the ring slightly off 10 ns so that
  // the two clocks meet at every phase during the run. +ring_ns=P runs the
  // ring at another period.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] lane_rst_n;
  real        ring_half = 5.00373;

  initial begin
    real period;
    if ($value$plusargs("ring_ns=%f", period)) begin
      ring_half = period / 2.0;
    end
  end

  always #0.5         clk      = !clk;
  always #(ring_half) ring_clk = !ring_clk;

  // ---------------------------------------------------------------------------
  // Top node and lane nodes
  // ---------------------------------------------------------------------------
  logic [15:0] ring_din;
  logic        ring_din_valid;
  logic [15:0] ring_dout;
  logic        ring_dout_valid;
  logic        ring_busy;
  logic [1:0]  shadow_nx;
  logic [6:0]  shadow_ny;
  logic [15:0] shadow_ns;
  logic        commit_request;

  logic [8:0][15:0] link;
  logic [8:0]       link_valid;

  top_ring u_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .chain_out       (link[0]),
    .chain_out_valid (link_valid[0]),
    .chain_in        (link[8]),
    .chain_in_valid  (link_valid[8]),
    .ring_busy       (ring_busy),
    .shadow_nx       (shadow_nx),
    .shadow_ny       (shadow_ny),
    .shadow_ns       (shadow_ns),
    .commit_request  (commit_request),
    .commit_taken    (1'b0),
    .commit_busy     (1'b0),
    .clocks_stopped  (1'b0),
    .prefill_done    (1'b0)
  );

  logic [7:0][1023:0] shadow_weights;
  logic [7:0][2:0]    shadow_threshold;
  logic [7:0]         lane_busy;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lane_ring u_ring (
      .ring_clk         (ring_clk),
      .ring_rst_n       (ring_rst_n),
      .lane_id          (3'(lane)),
      .ring_din         (link[lane]),
      .ring_din_valid   (link_valid[lane]),
      .ring_dout        (link[lane+1]),
      .ring_dout_valid  (link_valid[lane+1]),
      .clk              (clk),
      .rst_n            (lane_rst_n[lane]),
      .scan_en          (1'b0),
      .shadow_weights   (shadow_weights[lane]),
      .shadow_threshold (shadow_threshold[lane]),
      .busy             (lane_busy[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------
  int          errors = 0;
  int          lane_worst = 0;
  int          broadcast_worst = 0;
  logic [15:0] got_header;
  logic [15:0] got_data;

  // Sends one frame and returns its response with the ring_clk cycles from
  // the header's edge at ring_din to the response header's edge at ring_dout.
  task automatic request(input logic [15:0] header, input logic [15:0] data, input int bound,
                         output int cycles);
    @(negedge ring_clk);
    ring_din       = header;
    ring_din_valid = 1'b1;
    @(negedge ring_clk);
    ring_din       = data;
    @(negedge ring_clk);
    ring_din_valid = 1'b0;
    ring_din       = 'x;
    cycles = 2;
    while (!ring_dout_valid && cycles <= 4 * bound) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (!ring_dout_valid) begin
      $error("no response to %h", header);
      errors++;
      got_header = 'x;
      got_data   = 'x;
      return;
    end
    got_header = ring_dout;
    @(negedge ring_clk);
    got_data = ring_dout;
    if (cycles > bound) begin
      $error("response to %h after %0d ring cycles, bound %0d", header, cycles, bound);
      errors++;
    end
  endtask

  task automatic expect_response(input logic [3:0] node, input logic [7:0] address, input logic refused,
                                 input logic [15:0] data, input string what);
    if (got_header !== {OP_RESPONSE, node, refused, 1'b0, address} || got_data !== data) begin
      $error("%s: response %h %h, expected %h %h", what, got_header, got_data,
             {OP_RESPONSE, node, refused, 1'b0, address}, data);
      errors++;
    end
  endtask

  task automatic broadcast_write(input logic [7:0] address, input logic [15:0] data, input logic refused);
    int cycles;
    request({OP_WRITE, BROADCAST, 2'b00, address}, data, BROADCAST_BOUND, cycles);
    expect_response(BROADCAST, address, refused, data, "broadcast write");
    if (cycles > broadcast_worst) begin
      broadcast_worst = cycles;
    end
  endtask

  task automatic lane_access(input logic [1:0] op, input int lane, input logic [7:0] address,
                             input logic [15:0] data, input logic refused, input logic [15:0] expected);
    int cycles;
    request({op, 4'(lane + 1), 2'b00, address}, data, LANE_BOUND, cycles);
    expect_response(4'(lane + 1), address, refused, expected, "lane access");
    if (cycles > lane_worst) begin
      lane_worst = cycles;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int          cycles;
    logic [7:0]  address;
    logic [15:0] data;

    ring_din_valid = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    lane_rst_n     = '0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n      = 1'b1;
    lane_rst_n = '1;
    repeat (10) @(negedge ring_clk);

    // Broadcast writes reach every lane's shadow table
    for (int index = 0; index < BROADCASTS; index++) begin
      address = 8'($urandom_range(0, 63));
      data    = 16'($urandom);
      broadcast_write(address, data, 1'b0);
      for (int lane = 0; lane < 8; lane++) begin
        if (shadow_weights[lane][16*address +: 16] !== data) begin
          $error("lane %0d word %0d is %h after a broadcast of %h", lane, address,
                 shadow_weights[lane][16*address +: 16], data);
          errors++;
        end
      end
    end
    broadcast_write(8'h40, 16'h0006, 1'b0);
    for (int lane = 0; lane < 8; lane++) begin
      if (shadow_threshold[lane] !== 3'd6) begin
        $error("lane %0d threshold %0d after a broadcast of 6", lane, shadow_threshold[lane]);
        errors++;
      end
    end

    // Each lane alone, the farthest one last
    for (int lane = 0; lane < 8; lane++) begin
      lane_access(OP_WRITE, lane, 8'h11, 16'(16'h1100 + lane), 1'b0, 16'(16'h1100 + lane));
      lane_access(OP_READ, lane, 8'h11, 16'h0000, 1'b0, 16'(16'h1100 + lane));
    end

    // One lane's core in reset: the broadcast is refused, that lane keeps its
    // word and flags the refusal, the others take the write
    @(negedge clk);
    lane_rst_n[3] = 1'b0;
    repeat (4) @(negedge ring_clk);
    broadcast_write(8'h11, 16'h7E7E, 1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      data = (lane == 3) ? 16'h1103 : 16'h7E7E;
      if (shadow_weights[lane][16*8'h11 +: 16] !== data) begin
        $error("lane %0d word 17 is %h after a broadcast with lane 3 in reset", lane,
               shadow_weights[lane][16*8'h11 +: 16]);
        errors++;
      end
    end
    lane_access(OP_READ, 3, 8'hFF, 16'h0000, 1'b0, 16'h0003);
    lane_access(OP_READ, 2, 8'hFF, 16'h0000, 1'b0, 16'h0000);
    @(negedge clk);
    lane_rst_n[3] = 1'b1;
    repeat (4) @(negedge ring_clk);
    broadcast_write(8'hFF, 16'h0001, 1'b0);
    lane_access(OP_READ, 3, 8'hFF, 16'h0000, 1'b0, 16'h0000);

    // A broadcast read is served by no lane
    request({OP_READ, BROADCAST, 2'b00, 8'h11}, 16'h5555, BROADCAST_BOUND, cycles);
    expect_response(BROADCAST, 8'h11, 1'b1, 16'h0000, "broadcast read");

    repeat (20) @(negedge ring_clk);
    if (lane_busy !== 8'd0 || ring_busy !== 1'b0) begin
      $error("still busy after the last response: lanes %b, ring %b", lane_busy, ring_busy);
      errors++;
    end

    $display("FIGURE lane_response_cycles %0d", lane_worst);
    $display("FIGURE broadcast_response_cycles %0d", broadcast_worst);
    if (errors != 0) begin
      $fatal(1, "FAIL ring_chain: %0d errors", errors);
    end
    $display("PASS ring_chain: worst response %0d ring cycles to one lane, %0d to a broadcast",
             lane_worst, broadcast_worst);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL ring_chain: time-out");
  end

endmodule
