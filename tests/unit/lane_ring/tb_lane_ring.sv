// ---------------------------------------------------------------------------
// tb_lane_ring.sv : ring node of one lane, resets and refusals
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_lane_ring;

  localparam logic [3:0] NODE = 4'd6;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [15:0]   ring_din = '0;
  logic          ring_din_valid = 1'b0;
  logic [15:0]   ring_dout;
  logic          ring_dout_valid;
  logic [1023:0] shadow_weights;
  logic [2:0]    shadow_threshold;
  logic          busy;
  int            errors = 0;

  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  lane_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .lane_id          (NODE[2:0] - 3'd1),
    .ring_din         (ring_din),
    .ring_din_valid   (ring_din_valid),
    .ring_dout        (ring_dout),
    .ring_dout_valid  (ring_dout_valid),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .shadow_weights   (shadow_weights),
    .shadow_threshold (shadow_threshold),
    .busy             (busy)
  );

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  task automatic send(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_din       = header;
    ring_din_valid = 1'b1;
    @(negedge ring_clk);
    ring_din       = data;
    @(negedge ring_clk);
    ring_din_valid = 1'b0;
  endtask

  task automatic receive(output logic [15:0] header, output logic [15:0] data, input int limit);
    int waited;
    waited = 0;
    while (!ring_dout_valid && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_dout_valid) begin
      errors++;
      $display("no frame within %0d ring cycles", limit);
      header = 'x;
      data   = 'x;
    end else begin
      header = ring_dout;
      @(negedge ring_clk);
      data = ring_dout;
      if (!ring_dout_valid) begin
        errors++;
        $display("frame of one word");
      end
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        input logic refused, input logic [15:0] expected);
    logic [15:0] header;
    logic [15:0] value;
    send({write ? 2'b01 : 2'b10, NODE, 2'b00, address}, data);
    receive(header, value, 64);
    if (header !== {2'b11, NODE, refused, 1'b0, address} || value !== expected) begin
      errors++;
      $display("access %s %02x: got %04x %04x, expected refused %0d data %04x",
               write ? "write" : "read", address, header, value, refused, expected);
    end
  endtask

  task automatic forward(input logic [15:0] header, input logic [15:0] data);
    logic [15:0] got_header;
    logic [15:0] got_data;
    send(header, data);
    receive(got_header, got_data, 8);
    if (got_header !== header || got_data !== data) begin
      errors++;
      $display("forward %04x %04x: got %04x %04x", header, data, got_header, got_data);
    end
  endtask

  // A broadcast write leaves as the same frame, with the refusal in bit 9.
  task automatic broadcast(input logic [1:0] flags, input logic [7:0] address, input logic [15:0] data,
                           input logic refused);
    logic [15:0] got_header;
    logic [15:0] got_data;
    send({2'b01, 4'hF, flags, address}, data);
    receive(got_header, got_data, 64);
    if (got_header !== {2'b01, 4'hF, flags[1] | refused, flags[0], address} || got_data !== data) begin
      errors++;
      $display("broadcast %02x %04x with flags %b: got %04x %04x, expected refused %0d",
               address, data, flags, got_header, got_data, refused);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // Core in reset: refused, sticky status, status reads without crossing
    access(1'b1, 8'h07, 16'hBEEF, 1'b1, 16'hBEEF);
    access(1'b0, 8'h07, 16'h0000, 1'b1, 16'h0000);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0003);
    access(1'b1, 8'hFF, 16'h0001, 1'b0, 16'h0001);
    broadcast(2'b00, 8'h07, 16'hBEEF, 1'b1);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0003);

    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0001);
    access(1'b1, 8'hFF, 16'h0001, 1'b0, 16'h0001);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0000);

    // Normal writes and reads
    access(1'b1, 8'h07, 16'h1234, 1'b0, 16'h1234);
    access(1'b1, 8'h3F, 16'hA5C3, 1'b0, 16'hA5C3);
    access(1'b1, 8'h40, 16'hFFFD, 1'b0, 16'hFFFD);
    access(1'b0, 8'h07, 16'h0000, 1'b0, 16'h1234);
    access(1'b0, 8'h3F, 16'h0000, 1'b0, 16'hA5C3);
    access(1'b0, 8'h40, 16'h0000, 1'b0, 16'h0005);
    access(1'b1, 8'h55, 16'h7777, 1'b0, 16'h7777);
    access(1'b0, 8'h55, 16'h0000, 1'b0, 16'h0000);
    if (shadow_weights[16*7 +: 16] !== 16'h1234 || shadow_weights[16*63 +: 16] !== 16'hA5C3 ||
        shadow_threshold !== 3'd5) begin
      errors++;
      $display("shadow outputs %04x %04x %0d", shadow_weights[16*7 +: 16], shadow_weights[16*63 +: 16],
               shadow_threshold);
    end

    // Broadcast writes: performed here and passed on, keeping an earlier
    // node's refusal; broadcast reads pass unchanged
    broadcast(2'b00, 8'h05, 16'h5A5A, 1'b0);
    broadcast(2'b10, 8'h06, 16'h6B6B, 1'b0);
    broadcast(2'b01, 8'h06, 16'h6B6B, 1'b0);
    broadcast(2'b00, 8'h40, 16'h0002, 1'b0);
    access(1'b0, 8'h05, 16'h0000, 1'b0, 16'h5A5A);
    access(1'b0, 8'h06, 16'h0000, 1'b0, 16'h6B6B);
    access(1'b0, 8'h40, 16'h0000, 1'b0, 16'h0002);
    access(1'b0, 8'h07, 16'h0000, 1'b0, 16'h1234);
    forward({2'b10, 4'hF, 2'b00, 8'h05}, 16'h0000);
    forward({2'b10, 4'hF, 2'b00, 8'hFF}, 16'h0000);
    access(1'b1, 8'h40, 16'h0005, 1'b0, 16'h0005);

    // Frames for other nodes, responses and reserved frames pass unchanged
    forward({2'b01, 4'd5, 2'b00, 8'h07}, 16'h1111);
    forward({2'b10, 4'd0, 2'b00, 8'h02}, 16'h2222);
    forward({2'b11, NODE, 2'b00, 8'h07}, 16'h3333);
    forward({2'b00, NODE, 2'b00, 8'h07}, 16'h4444);
    forward({2'b01, 4'd12, 2'b00, 8'h07}, 16'h5555);

    // Core reset as the request rises: the write must be refused and, since
    // the request is still high when the short reset ends, never served.
    fork
      access(1'b1, 8'h07, 16'h9999, 1'b1, 16'h9999);
      begin
        @(posedge u_ring.core_request);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
    access(1'b0, 8'h07, 16'h0000, 1'b0, 16'h1234);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0001);
    broadcast(2'b00, 8'hFF, 16'h0001, 1'b0);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0000);

    // Broadcast write during a core reset: refused, flagged, not written
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    broadcast(2'b01, 8'h07, 16'hDEAD, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    access(1'b0, 8'h07, 16'h0000, 1'b0, 16'h1234);
    access(1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0001);
    access(1'b1, 8'hFF, 16'h0001, 1'b0, 16'h0001);

    // Ring reset in the middle of an access, then a clean access
    send({2'b01, NODE, 2'b00, 8'h08}, 16'h6666);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);
    access(1'b1, 8'h09, 16'h0909, 1'b0, 16'h0909);
    access(1'b0, 8'h09, 16'h0000, 1'b0, 16'h0909);

    repeat (10) @(negedge ring_clk);
    if (busy !== 1'b0) begin
      errors++;
      $display("core side still busy");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
