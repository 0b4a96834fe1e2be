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
  // Resets across the core handshake
  // ---------------------------------------------------------------------------
  // A reset comes a swept number of cycles after the request header enters
  // ring_din, from before the core request rises to after the response. A
  // core reset must give a response, refused exactly when STATUS bit 0 is
  // set, with a served read returning the stored word. Once the reset comes
  // after the request, refusals must stop at one delay and never start
  // again. A ring reset may lose the response. Either way the next read, of
  // another register, must return its own value, so that a stale acknowledge
  // or read shows.
  int    request_lead;
  int    handshake_clk;
  int    handshake_ring;
  string core_outcomes;

  task automatic access_outcome(input logic write, input logic [7:0] address, input logic [15:0] data,
                                output bit ok, output bit refused, output logic [15:0] value);
    int          waited;
    logic [15:0] header;
    send({write ? 2'b01 : 2'b10, NODE, 2'b00, address}, data);
    waited = 0;
    while (!ring_dout_valid && waited < 64) begin
      @(negedge ring_clk);
      waited++;
    end
    ok      = ring_dout_valid;
    header  = ring_dout;
    refused = header[9];
    @(negedge ring_clk);
    value = ring_dout;
    if (ok && header !== {2'b11, NODE, refused, 1'b0, address}) begin
      errors++;
      $display("response header %04x to address %02x", header, address);
    end
  endtask

  task automatic sweep_core_pass(input int delay, input bit write);
    bit          ok;
    bit          refused;
    logic [15:0] value;
    fork
      access_outcome(write, write ? 8'h08 : 8'h07, 16'h1000 + 16'(delay), ok, refused, value);
      begin
        @(posedge ring_din_valid);
        repeat (delay) @(posedge clk);
        #0.2 rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
    if (!ok) begin
      errors++;
      $display("core reset %0d clk cycles after a header: no response, write %0d", delay, write);
    end else if (!write && value !== (refused ? 16'h0000 : 16'h1234)) begin
      errors++;
      $display("core reset %0d clk cycles after a read header: refused %0d, data %04x", delay, refused, value);
    end
    if (!write && delay >= request_lead) core_outcomes = {core_outcomes, refused ? "r" : "s"};
    access(1'b0, 8'hFF, 16'h0000, 1'b0, {15'd0, refused});
    access(1'b1, 8'hFF, 16'h0001, 1'b0, 16'h0001);
    access(1'b0, 8'h40, 16'h0000, 1'b0, 16'h0005);
  endtask

  task automatic sweep_ring_pass(input int delay);
    bit          ok;
    bit          refused;
    logic [15:0] value;
    fork
      access_outcome(1'b0, 8'h07, 16'h0000, ok, refused, value);
      begin
        @(posedge ring_din_valid);
        repeat (delay) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
      end
    join
    if (ok && (refused || value !== 16'h1234)) begin
      errors++;
      $display("ring reset %0d ring cycles after a read header: refused %0d, data %04x", delay, refused, value);
    end
    repeat (12) @(negedge ring_clk);
    access(1'b0, 8'h40, 16'h0000, 1'b0, 16'h0005);
    access(1'b0, 8'h07, 16'h0000, 1'b0, 16'h1234);
    if (ok) begin
      $display("ring reset %0d ring cycles after the header: read answered", delay);
    end else begin
      $display("ring reset %0d ring cycles after the header: read lost", delay);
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

    // A clean handshake timed, from the header to the core request and from
    // the request to the response
    fork
      access(1'b0, 8'h07, 16'h0000, 1'b0, 16'h1234);
      begin
        @(posedge ring_din_valid);
        request_lead = 0;
        while (!u_ring.core_request) begin
          @(posedge clk);
          request_lead++;
        end
        handshake_clk = 0;
        while (u_ring.state != 3'd4) begin
          @(posedge clk);
          handshake_clk++;
        end
      end
    join
    handshake_ring = (request_lead + handshake_clk + 9) / 10;
    $display("handshake: core request %0d clk cycles after the header, response %0d after the request",
             request_lead, handshake_clk);

    // Core reset in each clk cycle from the header to the response and beyond
    for (int delay = 0; delay <= request_lead + handshake_clk + 4; delay++) begin
      sweep_core_pass(delay, 1'b0);
      sweep_core_pass(delay, 1'b1);
    end
    $display("core reset sweep, outcome by delay from the core request (r refused, s served): %s", core_outcomes);
    begin
      int changes;
      changes = 0;
      for (int index = 1; index < core_outcomes.len(); index++) begin
        if (core_outcomes[index] != core_outcomes[index - 1]) changes++;
      end
      if (core_outcomes[0] != "r" || core_outcomes[core_outcomes.len() - 1] != "s" || changes != 1) begin
        errors++;
        $display("core reset sweep: outcomes %s, expected refusals and then services", core_outcomes);
      end
    end

    // Ring reset in each ring_clk cycle from the header to the response
    for (int delay = 0; delay <= handshake_ring + 3; delay++) begin
      sweep_ring_pass(delay);
    end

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
