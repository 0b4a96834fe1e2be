// ---------------------------------------------------------------------------
// tb_top_ring.sv : ring top node, top registers and refusals
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_ring;

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic [15:0] ring_din;
  logic        ring_din_valid;
  logic [15:0] ring_dout;
  logic        ring_dout_valid;
  logic [15:0] chain_out;
  logic        chain_out_valid;
  logic [15:0] chain_in;
  logic        chain_in_valid;
  logic        ring_busy;
  logic [1:0]  shadow_nx;
  logic [6:0]  shadow_ny;
  logic [15:0] shadow_ns;
  logic        commit_request;
  logic        commit_taken;
  logic        commit_busy;
  logic        clocks_stopped;
  logic        prefill_done;

  top_ring dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .chain_out       (chain_out),
    .chain_out_valid (chain_out_valid),
    .chain_in        (chain_in),
    .chain_in_valid  (chain_in_valid),
    .ring_busy       (ring_busy),
    .shadow_nx       (shadow_nx),
    .shadow_ny       (shadow_ny),
    .shadow_ns       (shadow_ns),
    .commit_request  (commit_request),
    .commit_taken    (commit_taken),
    .commit_busy     (commit_busy),
    .clocks_stopped  (clocks_stopped),
    .prefill_done    (prefill_done)
  );

  // The ring clock runs at a period unrelated to the core clock.
  always #0.5    clk      = !clk;
  always #4.9873 ring_clk = !ring_clk;

  int errors;

  // ---------------------------------------------------------------------------
  // Lane node models
  // ---------------------------------------------------------------------------
  // Each node registers its input and output, removes a request for itself
  // and answers it when its input is idle. A broadcast write is taken by
  // every node and sent on with the node's refusal added to bit 9.
  logic [8:0][15:0] link;
  logic [8:0]       link_valid;
  logic [7:0]       lane_refuse;
  int               broadcasts_seen [8];

  assign link[0]       = chain_out;
  assign link_valid[0] = chain_out_valid;
  assign chain_in       = link[8];
  assign chain_in_valid = link_valid[8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0] in_q;
    logic        in_valid_q;
    logic [15:0] out_q;
    logic        out_valid_q;
    logic        phase_q;
    logic        mine_q;
    logic [15:0] header_q;
    logic        pending_q;
    logic        second_q;
    logic [15:0] answer_header_q;
    logic [15:0] answer_data_q;
    logic        is_mine;

    assign is_mine = in_valid_q && !phase_q &&
                     (((in_q[15:14] inside {OP_WRITE, OP_READ}) && (in_q[13:10] == 4'(lane + 1))) ||
                      ((in_q[15:14] == OP_WRITE) && (in_q[13:10] == 4'hF)));

    always @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        in_valid_q  <= 1'b0;
        out_valid_q <= 1'b0;
        phase_q     <= 1'b0;
        mine_q      <= 1'b0;
        pending_q   <= 1'b0;
        second_q    <= 1'b0;
      end else begin
        in_q       <= link[lane];
        in_valid_q <= link_valid[lane];
        phase_q    <= in_valid_q && !phase_q;
        mine_q     <= is_mine;
        if (is_mine) begin
          header_q <= in_q;
        end
        second_q <= 1'b0;
        if (in_valid_q && phase_q && mine_q && header_q[13:10] == 4'hF) begin
          pending_q       <= 1'b1;
          answer_header_q <= {header_q[15:10], header_q[9] | lane_refuse[lane], header_q[8:0]};
          answer_data_q   <= in_q;
          out_valid_q     <= 1'b0;
          broadcasts_seen[lane]++;
        end else if (in_valid_q && phase_q && mine_q) begin
          pending_q       <= 1'b1;
          answer_header_q <= {OP_RESPONSE, header_q[13:10], 2'b00, header_q[7:0]};
          answer_data_q   <= (header_q[15:14] == OP_WRITE) ? in_q : 16'hA000 + 16'(lane);
          out_valid_q     <= 1'b0;
        end else if (pending_q && !in_valid_q && !link_valid[lane]) begin
          out_q       <= answer_header_q;
          out_valid_q <= 1'b1;
          pending_q   <= 1'b0;
          second_q    <= 1'b1;
        end else if (second_q) begin
          out_q       <= answer_data_q;
          out_valid_q <= 1'b1;
        end else begin
          out_q       <= in_q;
          out_valid_q <= in_valid_q && !is_mine;
        end
      end
    end

    assign link[lane + 1]       = out_q;
    assign link_valid[lane + 1] = out_valid_q;
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------
  logic [15:0] got_header;
  logic [15:0] got_data;

  task automatic send_frame(input logic [15:0] header, input logic [15:0] data);
    @(posedge ring_clk);
    #0.1;
    ring_din_valid = 1'b1;
    ring_din       = header;
    @(posedge ring_clk);
    #0.1;
    ring_din       = data;
    @(posedge ring_clk);
    #0.1;
    ring_din_valid = 1'b0;
    ring_din       = 'x;
  endtask

  task automatic receive_frame(output bit ok);
    int waited;
    ok     = 1'b0;
    waited = 0;
    while (!ring_dout_valid && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_dout_valid) begin
      return;
    end
    got_header = ring_dout;
    @(posedge ring_clk);
    if (!ring_dout_valid) begin
      $error("frame of one word on ring_dout");
      errors++;
      return;
    end
    got_data = ring_dout;
    ok       = 1'b1;
    @(posedge ring_clk);
  endtask

  // One access: request, then its response, checked against the expectation.
  task automatic access(input logic [1:0] op, input logic [3:0] node, input logic [7:0] addr,
                        input logic [15:0] data, input bit refused, input logic [15:0] expected,
                        input string what);
    bit ok;
    fork
      send_frame({op, node, 2'b00, addr}, data);
      receive_frame(ok);
    join
    if (!ok) begin
      $error("%s: no response", what);
      errors++;
    end else if (got_header !== {OP_RESPONSE, node, refused, 1'b0, addr}) begin
      $error("%s: response header %h, expected %h", what, got_header, {OP_RESPONSE, node, refused, 1'b0, addr});
      errors++;
    end else if (got_data !== expected) begin
      $error("%s: response data %h, expected %h", what, got_data, expected);
      errors++;
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // One access whose outcome is judged by the caller
  task automatic access_outcome(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data,
                                output bit ok, output bit refused, output logic [15:0] value);
    fork
      send_frame({op, 4'd0, 2'b00, addr}, data);
      receive_frame(ok);
    join
    refused = got_header[9];
    value   = got_data;
    if (ok && got_header !== {OP_RESPONSE, 4'd0, refused, 1'b0, addr}) begin
      $error("response header %h to address %h", got_header, addr);
      errors++;
    end
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic write_top(input logic [7:0] addr, input logic [15:0] data, input bit refused, input string what);
    access(OP_WRITE, 4'd0, addr, data, refused, data, what);
  endtask

  task automatic read_top(input logic [7:0] addr, input logic [15:0] expected, input bit refused, input string what);
    access(OP_READ, 4'd0, addr, 16'h0000, refused, expected, what);
  endtask

  // ---------------------------------------------------------------------------
  // Lane access keeps the partition clocks awake
  // ---------------------------------------------------------------------------
  int busy_cycles;

  always @(posedge clk) begin
    if (ring_busy) begin
      busy_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets across the core handshake
  // ---------------------------------------------------------------------------
  // A reset comes a swept number of cycles after the request header enters
  // ring_din, from before the core request rises to after the response. A
  // core reset must give a response, refused exactly when STATUS bit 0 is
  // set, and a refused write leaves the register at its reset value. An
  // access served while the reset came after the request was served before
  // the reset, so a read returns the old value and a write is undone. One
  // served while the reset came first was served after it. Once the reset
  // comes after the request, refusals must stop at one delay and never start
  // again. A ring reset may lose the response. Either way the next access,
  // to another register, must be served with its own value, so that a stale
  // acknowledge or read shows.
  int    request_lead;
  int    handshake_clk;
  int    handshake_ring;
  string core_outcomes;

  task automatic sweep_core_pass(input int delay, input bit write);
    bit          ok;
    bit          refused;
    bit          served;
    logic [15:0] value;
    logic [15:0] expected;
    write_top(8'h01, 16'd33, 1'b0, "GEOM_NY before a core reset pass");
    fork
      if (write) access_outcome(OP_WRITE, 8'h02, 16'd77, ok, refused, value);
      else access_outcome(OP_READ, 8'h01, 16'h0000, ok, refused, value);
      begin
        @(posedge ring_din_valid);
        repeat (delay) @(posedge clk);
        #0.2 rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
    join
    repeat (5) @(posedge ring_clk);
    if (!ok) begin
      $error("core reset %0d clk cycles after a %s header: no response", delay, write ? "write" : "read");
      errors++;
    end else if (!write && value !== (refused ? 16'd0 : (delay >= request_lead) ? 16'd33 : 16'd64)) begin
      $error("core reset %0d clk cycles after a read header: refused %0d, data %h", delay, refused, value);
      errors++;
    end
    if (!write && delay >= request_lead) core_outcomes = {core_outcomes, refused ? "r" : "s"};
    read_top(8'hFF, {15'd0, refused}, 1'b0, "STATUS after a core reset pass");
    write_top(8'hFF, 16'h0001, 1'b0, "STATUS clear");
    if (write) begin
      expected = (refused || delay >= request_lead) ? 16'd1 : 16'd77;
      access_outcome(OP_READ, 8'h02, 16'h0000, ok, served, value);
      if (value !== expected) begin
        $error("core reset %0d clk cycles after a write header: GEOM_NS %0d after a write refused %0d", delay, value,
               refused);
        errors++;
      end
    end
    read_top(8'h01, 16'd64, 1'b0, "GEOM_NY after a core reset pass");
  endtask

  task automatic sweep_ring_pass(input int delay);
    bit          ok;
    bit          refused;
    logic [15:0] value;
    write_top(8'h00, 16'h0002, 1'b0, "GEOM_NX before a ring reset pass");
    write_top(8'h01, 16'd33, 1'b0, "GEOM_NY before a ring reset pass");
    fork
      access_outcome(OP_READ, 8'h01, 16'h0000, ok, refused, value);
      begin
        @(posedge ring_din_valid);
        repeat (delay) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
      end
    join
    if (ok && (refused || value !== 16'd33)) begin
      $error("ring reset %0d ring cycles after a read header: refused %0d, data %h", delay, refused, value);
      errors++;
    end
    read_top(8'h00, 16'h0002, 1'b0, "GEOM_NX after a ring reset pass");
    read_top(8'h01, 16'd33, 1'b0, "GEOM_NY after a ring reset pass");
    if (ok) begin
      $display("ring reset %0d ring cycles after the header: read answered", delay);
    end else begin
      $display("ring reset %0d ring cycles after the header: read lost", delay);
    end
  endtask

  // Refused for the early delays, served for the late ones, one change
  task automatic check_outcomes(input string what, input string outcomes);
    int changes;
    changes = 0;
    for (int index = 1; index < outcomes.len(); index++) begin
      if (outcomes[index] != outcomes[index - 1]) changes++;
    end
    $display("%s sweep, outcome by delay from the core request (r refused, s served): %s", what, outcomes);
    if (outcomes[0] != "r" || outcomes[outcomes.len() - 1] != "s" || changes != 1) begin
      $error("%s sweep: outcomes %s, expected refusals and then services", what, outcomes);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    bit ok;
    errors         = 0;
    busy_cycles    = 0;
    lane_refuse    = 8'h00;
    ring_din_valid = 1'b0;
    commit_taken   = 1'b0;
    commit_busy    = 1'b0;
    clocks_stopped = 1'b0;
    prefill_done   = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    repeat (20) @(posedge ring_clk);
    #0.2 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // Reset values
    read_top(8'h00, 16'd0, 1'b0, "GEOM_NX after reset");
    read_top(8'h01, 16'd64, 1'b0, "GEOM_NY after reset");
    read_top(8'h02, 16'd1, 1'b0, "GEOM_NS after reset");
    read_top(8'h03, 16'd1, 1'b0, "COMMIT pending after reset");
    read_top(8'h04, 16'd0, 1'b0, "STATE after reset");
    read_top(8'hFF, 16'd0, 1'b0, "STATUS after reset");

    // Writes and read back
    write_top(8'h00, 16'h0002, 1'b0, "GEOM_NX write");
    write_top(8'h01, 16'h0021, 1'b0, "GEOM_NY write");
    write_top(8'h02, 16'd1000, 1'b0, "GEOM_NS write");
    read_top(8'h00, 16'h0002, 1'b0, "GEOM_NX read back");
    read_top(8'h01, 16'h0021, 1'b0, "GEOM_NY read back");
    read_top(8'h02, 16'd1000, 1'b0, "GEOM_NS read back");
    if (shadow_nx !== 2'd2 || shadow_ny !== 7'd33 || shadow_ns !== 16'd1000) begin
      $error("shadow geometry %0d %0d %0d", shadow_nx, shadow_ny, shadow_ns);
      errors++;
    end

    // STATE follows its inputs
    clocks_stopped = 1'b1;
    prefill_done   = 1'b1;
    read_top(8'h04, 16'd3, 1'b0, "STATE idle and prefill done");
    clocks_stopped = 1'b0;

    // COMMIT pending clears on take-up and holds while lanes take up
    @(posedge clk);
    #0.1 commit_taken = 1'b1;
    commit_busy       = 1'b1;
    @(posedge clk);
    #0.1 commit_taken = 1'b0;
    if (commit_request !== 1'b0) begin
      $error("COMMIT request not cleared by the take-up");
      errors++;
    end
    read_top(8'h03, 16'd1, 1'b0, "COMMIT pending while lanes take up");
    write_top(8'h03, 16'h0001, 1'b0, "COMMIT write while pending");
    if (commit_request !== 1'b0) begin
      $error("COMMIT write while pending set a new request");
      errors++;
    end
    commit_busy = 1'b0;
    read_top(8'h03, 16'd0, 1'b0, "COMMIT done");
    write_top(8'h03, 16'h0001, 1'b0, "COMMIT write");
    if (commit_request !== 1'b1) begin
      $error("COMMIT write did not set the request");
      errors++;
    end
    read_top(8'h03, 16'd1, 1'b0, "COMMIT pending after write");

    // Illegal values are refused and flagged
    write_top(8'h00, 16'h0003, 1'b1, "GEOM_NX code 3");
    read_top(8'hFF, 16'h0001, 1'b0, "STATUS after a refusal");
    write_top(8'hFF, 16'h0001, 1'b0, "STATUS clear");
    read_top(8'hFF, 16'h0000, 1'b0, "STATUS cleared");
    write_top(8'h01, 16'h0000, 1'b1, "GEOM_NY 0");
    write_top(8'h01, 16'h0041, 1'b1, "GEOM_NY 65");
    write_top(8'h02, 16'h0000, 1'b1, "GEOM_NS 0");
    read_top(8'h00, 16'h0002, 1'b0, "GEOM_NX kept");
    read_top(8'h01, 16'h0021, 1'b0, "GEOM_NY kept");
    read_top(8'h02, 16'd1000, 1'b0, "GEOM_NS kept");
    write_top(8'hFF, 16'h0001, 1'b0, "STATUS clear");

    // Unmapped address
    read_top(8'h20, 16'h0000, 1'b0, "unmapped read");

    // Frames for lanes and reserved frames pass through
    access(OP_WRITE, 4'd3, 8'h12, 16'hBEEF, 1'b0, 16'hBEEF, "lane 2 write");
    access(OP_READ, 4'd8, 8'h40, 16'h0000, 1'b0, 16'hA007, "lane 7 read");
    if (busy_cycles == 0) begin
      $error("ring_busy never rose for a lane core access");
      errors++;
    end
    repeat (5) @(posedge ring_clk);
    if (ring_busy !== 1'b0) begin
      $error("ring_busy still high after the response");
      errors++;
    end
    busy_cycles = 0;
    access(OP_READ, 4'd5, 8'hFF, 16'h0000, 1'b0, 16'hA004, "lane 4 STATUS read");
    if (busy_cycles != 0) begin
      $error("ring_busy rose for a STATUS access");
      errors++;
    end

    // Broadcasts: a write is answered by the top with the lanes' refusals,
    // a read is refused with data 0
    lane_refuse = 8'h00;
    busy_cycles = 0;
    access(OP_WRITE, 4'hF, 8'h21, 16'hCAFE, 1'b0, 16'hCAFE, "broadcast write");
    for (int lane = 0; lane < 8; lane++) begin
      if (broadcasts_seen[lane] != 1) begin
        $error("lane %0d took %0d broadcast writes, expected 1", lane, broadcasts_seen[lane]);
        errors++;
      end
    end
    if (busy_cycles == 0) begin
      $error("ring_busy never rose for a broadcast write");
      errors++;
    end
    repeat (5) @(posedge ring_clk);
    if (ring_busy !== 1'b0) begin
      $error("ring_busy still high after the broadcast response");
      errors++;
    end
    lane_refuse = 8'h20;
    access(OP_WRITE, 4'hF, 8'h22, 16'h1357, 1'b1, 16'h1357, "broadcast write refused by lane 5");
    lane_refuse = 8'h80;
    access(OP_WRITE, 4'hF, 8'h23, 16'h2468, 1'b1, 16'h2468, "broadcast write refused by lane 7");
    lane_refuse = 8'h00;
    access(OP_READ, 4'hF, 8'h21, 16'h5555, 1'b1, 16'h0000, "broadcast read");
    for (int lane = 0; lane < 8; lane++) begin
      if (broadcasts_seen[lane] != 3) begin
        $error("lane %0d took %0d broadcast writes, expected 3", lane, broadcasts_seen[lane]);
        errors++;
      end
    end
    busy_cycles = 0;
    access(OP_WRITE, 4'hF, 8'hFF, 16'h0001, 1'b0, 16'h0001, "broadcast STATUS write");
    if (busy_cycles != 0) begin
      $error("ring_busy rose for a broadcast STATUS write");
      errors++;
    end
    read_top(8'hFF, 16'h0000, 1'b0, "top STATUS untouched by broadcasts");

    fork
      send_frame(16'h0123, 16'h4567);
      receive_frame(ok);
    join
    if (!ok || got_header !== 16'h0123 || got_data !== 16'h4567) begin
      $error("reserved frame not forwarded unchanged: %h %h", got_header, got_data);
      errors++;
    end
    fork
      send_frame({OP_RESPONSE, 4'd6, 2'b10, 8'h33}, 16'h7777);
      receive_frame(ok);
    join
    if (!ok || got_header !== {OP_RESPONSE, 4'd6, 2'b10, 8'h33} || got_data !== 16'h7777) begin
      $error("response frame not forwarded unchanged");
      errors++;
    end

    // Core in reset: refused and flagged, registers untouched
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (40) @(posedge clk);
    write_top(8'h00, 16'h0001, 1'b1, "GEOM_NX write during core reset");
    read_top(8'h01, 16'h0000, 1'b1, "GEOM_NY read during core reset");
    read_top(8'hFF, 16'h0003, 1'b0, "STATUS during core reset");
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);
    read_top(8'hFF, 16'h0001, 1'b0, "STATUS after core reset");
    read_top(8'h00, 16'h0000, 1'b0, "GEOM_NX reset by the core reset");
    write_top(8'hFF, 16'h0001, 1'b0, "STATUS clear");

    // A core reset that arrives during the handshake refuses the access
    fork
      write_top(8'h02, 16'd77, 1'b1, "GEOM_NS write cut by a core reset");
      begin
        @(posedge dut.cross_request_q);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (30) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
    join
    repeat (5) @(posedge ring_clk);
    read_top(8'h02, 16'd1, 1'b0, "GEOM_NS reset value after the cut access");
    read_top(8'hFF, 16'h0001, 1'b0, "STATUS after the cut access");
    write_top(8'hFF, 16'h0001, 1'b0, "STATUS clear");

    // Ring reset alone in the middle of a frame, then a clean access
    fork
      send_frame({OP_READ, 4'd0, 2'b00, 8'h00}, 16'h0000);
      begin
        @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
      end
    join
    repeat (30) @(posedge ring_clk);
    read_top(8'h01, 16'd64, 1'b0, "GEOM_NY after a ring reset");
    read_top(8'hFF, 16'h0000, 1'b0, "STATUS reset by the ring reset");

    // A clean handshake timed, from the header to the request and from the
    // request to the queued response
    write_top(8'h01, 16'd33, 1'b0, "GEOM_NY before the sweeps");
    fork
      read_top(8'h01, 16'd33, 1'b0, "GEOM_NY, handshake timed");
      begin
        @(posedge ring_din_valid);
        request_lead = 0;
        while (!dut.cross_request_q) begin
          @(posedge clk);
          request_lead++;
        end
        handshake_clk = 0;
        while (!(dut.cross_state_q == 2'd2 && !dut.ack_ring)) begin
          @(posedge clk);
          handshake_clk++;
        end
      end
    join
    handshake_ring = (request_lead + handshake_clk + 9) / 10;
    $display("handshake: request %0d clk cycles after the header, response %0d after the request",
             request_lead, handshake_clk);

    // Core reset in each clk cycle from the header to the response and beyond
    for (int delay = 0; delay <= request_lead + handshake_clk + 4; delay++) begin
      sweep_core_pass(delay, 1'b0);
      sweep_core_pass(delay, 1'b1);
    end
    check_outcomes("core reset", core_outcomes);

    // Ring reset in each ring_clk cycle from the header to the response
    for (int delay = 0; delay <= handshake_ring + 3; delay++) begin
      sweep_ring_pass(delay);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL top_ring: %0d errors", errors);
    end
    $display("PASS top_ring: register, refusal, forwarding and reset checks");
    $finish;
  end

endmodule
