// ---------------------------------------------------------------------------
// tb_lane_slab.sv : eight lanes on a model crossbar, checked per slab
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_lane_slab;
  import vpf_pkg::*;

  localparam int MAX_SLABS  = 4;
  localparam int MAX_BRICKS = MAX_SLABS * 512;
  localparam int IMAGE      = MAX_SLABS * 8 * 256;

  // ---------------------------------------------------------------------------
  // Case images
  // ---------------------------------------------------------------------------
  logic [31:0]          params    [4];
  logic [255:0]         fill      [IMAGE];
  logic [255:0]         expected_history    [IMAGE];
  logic [31:0]          infos     [MAX_BRICKS];
  logic [191:0]         planes    [4*MAX_BRICKS];
  logic [191:0]         filtered  [4*MAX_BRICKS];
  logic [15:0]          table_words [8*64];
  logic [7:0]           thresholds  [8];

  int nx_code;
  int ny;
  int slabs;
  int bricks;
  int per_lane;
  string case_dir;

  int stall_limit = 0;
  int gap_limit   = 0;
  int late_hist   = 0;
  int reset_at    = 0;

  initial begin
    void'($value$plusargs("stall=%d", stall_limit));
    void'($value$plusargs("gap=%d", gap_limit));
    void'($value$plusargs("late_hist=%d", late_hist));
    void'($value$plusargs("reset_at=%d", reset_at));
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/fill.hex"}, fill);
    $readmemh({case_dir, "/expect.hex"}, expected_history);
    $readmemh({case_dir, "/info.hex"}, infos);
    $readmemh({case_dir, "/planes.hex"}, planes);
    $readmemh({case_dir, "/filtered.hex"}, filtered);
    $readmemh({case_dir, "/table.hex"}, table_words);
    $readmemh({case_dir, "/threshold.hex"}, thresholds);
    nx_code  = int'(params[0]);
    ny       = int'(params[1]);
    slabs    = int'(params[2]);
    bricks   = int'(params[3]);
    per_lane = ((8 << nx_code) * ny) / 8;
  end

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;
  always #0.65 ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [7:0]   bin_valid;
  logic [191:0] bin_data;
  logic [31:0]  bin_info;
  logic [7:0]   bin_free;
  logic [2:0]   xslot;
  logic [7:0]   xreq_valid;
  logic [12:0]  xreq_data [8];
  logic [7:0]   xrsp_valid;
  logic [127:0] xrsp_data [8];
  logic [7:0]   breq_valid;
  logic [12:0]  breq_data [8];
  logic [7:0]   brsp_valid;
  logic [127:0] brsp_data [8];
  logic [2:0]   slab_hist;
  logic [2:0]   slab_reads;
  logic [7:0]   slab_rd_done;
  logic [7:0]   slab_wr_done;
  logic [7:0]   res_avail;
  logic [7:0]   res_req;
  logic [7:0]   res_valid;
  logic [191:0] res_data [8];
  logic [7:0]   hdma_valid;
  logic [7:0]   hdma_write;
  logic [9:0]   hdma_addr [8];
  logic [255:0] hfill_data [8];
  logic [7:0]   hspill_valid;
  logic [255:0] hspill_data [8];
  logic [7:0]   take_done;
  logic [7:0]   lane_busy;
  logic [15:0]  ring_link [9];
  logic [8:0]   ring_link_valid;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [4:0] scan_out;

    vpf_lane u_lane (
      .clk             (clk),
      .ring_clk        (ring_clk),
      .rst_n           (rst_n),
      .ring_rst_n      (ring_rst_n),
      .lane_id         (3'(lane)),
      .scan_en         (1'b0),
      .scan_in         (5'd0),
      .scan_out        (scan_out),
      .bin_valid       (bin_valid[lane]),
      .bin_data        (bin_data),
      .bin_info        (bin_info),
      .bin_free        (bin_free[lane]),
      .xslot           (xslot),
      .xreq_valid      (xreq_valid[lane]),
      .xreq_data       (xreq_data[lane]),
      .xrsp_valid      (xrsp_valid[lane]),
      .xrsp_data       (xrsp_data[lane]),
      .breq_valid      (breq_valid[lane]),
      .breq_data       (breq_data[lane]),
      .brsp_valid      (brsp_valid[lane]),
      .brsp_data       (brsp_data[lane]),
      .slab_hist       (slab_hist),
      .slab_reads      (slab_reads),
      .slab_rd_done    (slab_rd_done[lane]),
      .slab_wr_done    (slab_wr_done[lane]),
      .res_avail       (res_avail[lane]),
      .res_req         (res_req[lane]),
      .res_valid       (res_valid[lane]),
      .res_data        (res_data[lane]),
      .hdma_valid      (hdma_valid[lane]),
      .hdma_write      (hdma_write[lane]),
      .hdma_addr       (hdma_addr[lane]),
      .hfill_data      (hfill_data[lane]),
      .hspill_valid    (hspill_valid[lane]),
      .hspill_data     (hspill_data[lane]),
      .take_done       (take_done[lane]),
      .lane_busy       (lane_busy[lane]),
      .ring_din        (ring_link[lane]),
      .ring_din_valid  (ring_link_valid[lane]),
      .ring_dout       (ring_link[lane+1]),
      .ring_dout_valid (ring_link_valid[lane+1])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar model, HUB_STAGES registers each way
  // ---------------------------------------------------------------------------
  // As in the top, the wire stages come before the rotators and the last
  // register of each direction follows them.
  localparam int WIRE_STAGES = HUB_STAGES - 1;
  localparam int LAST_WIRE   = WIRE_STAGES == 0 ? 0 : WIRE_STAGES - 1;

  logic [2:0] slot_count = 3'd0;
  int         xbar_errors = 0;

  logic [7:0]   wire_req_valid [HUB_STAGES] = '{default: '0};
  logic [12:0]  wire_req_data  [HUB_STAGES][8];
  logic [7:0]   wire_rsp_valid [HUB_STAGES] = '{default: '0};
  logic [127:0] wire_rsp_data  [HUB_STAGES][8];
  logic [7:0]   hub_req_valid;
  logic [12:0]  hub_req_data   [8];
  logic [7:0]   hub_rsp_valid;
  logic [127:0] hub_rsp_data   [8];

  always @(posedge clk) begin
    slot_count <= slot_count + 3'd1;
  end

  assign xslot = slot_count + 3'd2;

  always @(posedge clk) begin
    wire_req_valid[0] <= xreq_valid;
    wire_req_data[0]  <= xreq_data;
    wire_rsp_valid[0] <= brsp_valid;
    wire_rsp_data[0]  <= brsp_data;
    for (int stage = 1; stage < WIRE_STAGES; stage++) begin
      wire_req_valid[stage] <= wire_req_valid[stage-1];
      wire_req_data[stage]  <= wire_req_data[stage-1];
      wire_rsp_valid[stage] <= wire_rsp_valid[stage-1];
      wire_rsp_data[stage]  <= wire_rsp_data[stage-1];
    end
  end

  always_comb begin
    hub_req_valid = WIRE_STAGES == 0 ? xreq_valid : wire_req_valid[LAST_WIRE];
    hub_req_data  = WIRE_STAGES == 0 ? xreq_data  : wire_req_data[LAST_WIRE];
    hub_rsp_valid = WIRE_STAGES == 0 ? brsp_valid : wire_rsp_valid[LAST_WIRE];
    hub_rsp_data  = WIRE_STAGES == 0 ? brsp_data  : wire_rsp_data[LAST_WIRE];
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      breq_valid[bank] <= hub_req_valid[3'(bank) - slot_count + 3'(WIRE_STAGES)];
      breq_data[bank]  <= hub_req_data[3'(bank) - slot_count + 3'(WIRE_STAGES)];
    end
    for (int lane = 0; lane < 8; lane++) begin
      xrsp_valid[lane] <= hub_rsp_valid[3'(lane) + slot_count - 3'(2 + 2 * HUB_STAGES)];
      xrsp_data[lane]  <= hub_rsp_data[3'(lane) + slot_count - 3'(2 + 2 * HUB_STAGES)];
      if (xreq_valid[lane] && slot_count == 3'd0) begin
        xbar_errors = xbar_errors + 1;
      end
    end
  end

  // Round trip of every request, counted at the lane ports
  longint request_time [8][$];
  int     round_trip_errors = 0;
  int     returns = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      returns = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        request_time[lane].delete();
      end
      if (xreq_valid[lane]) begin
        request_time[lane].push_back(cycle);
      end
      if (xrsp_valid[lane] && rst_n) begin
        longint sent;
        sent = request_time[lane].pop_front();
        returns = returns + 1;
        if (cycle - sent != 64'(3 + 2 * HUB_STAGES)) begin
          round_trip_errors = round_trip_errors + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Barriers
  // ---------------------------------------------------------------------------
  int rd_done_count [8];
  int wr_done_count [8];
  int take_count = 0;
  int reads_complete;

  always @(posedge clk) begin
    if (!rst_n) begin
      take_count = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        rd_done_count[lane] <= 0;
        wr_done_count[lane] <= 0;
      end
      if (slab_rd_done[lane]) rd_done_count[lane] <= rd_done_count[lane] + 1;
      if (slab_wr_done[lane]) wr_done_count[lane] <= wr_done_count[lane] + 1;
      if (take_done[lane]) take_count = take_count + 1;
    end
  end

  always_comb begin
    reads_complete = rd_done_count[0];
    for (int lane = 1; lane < 8; lane++) begin
      if (rd_done_count[lane] < reads_complete) reads_complete = rd_done_count[lane];
    end
  end

  assign slab_reads = 3'(reads_complete);

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  // A lane holding a brick or an unread result must report busy, allowing
  // two cycles for the pulse and the busy register.
  int busy_errors = 0;
  int idle_run [8];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst_n && (credits[lane] < 3 || avail[lane] > 0) && !lane_busy[lane]) begin
        idle_run[lane] = idle_run[lane] + 1;
        if (idle_run[lane] > 2) begin
          busy_errors = busy_errors + 1;
        end
      end else begin
        idle_run[lane] = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------
  int ring_errors = 0;

  task automatic ring_access(input logic [3:0] node, input logic write, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] header, output logic [15:0] value);
    @(negedge ring_clk);
    ring_link[0]       = {write ? 2'b01 : 2'b10, node, 2'b00, address};
    ring_link_valid[0] = 1'b1;
    @(negedge ring_clk);
    ring_link[0]       = data;
    @(negedge ring_clk);
    ring_link_valid[0] = 1'b0;
    while (!ring_link_valid[8]) @(negedge ring_clk);
    header = ring_link[8];
    @(negedge ring_clk);
    value = ring_link[8];
    if (!ring_link_valid[8]) ring_errors++;
  endtask

  task automatic ring_check(input logic [3:0] node, input logic write, input logic [7:0] address,
                            input logic [15:0] data, input logic refused, input logic [15:0] expected);
    logic [15:0] header;
    logic [15:0] value;
    ring_access(node, write, address, data, header, value);
    if (header !== {2'b11, node, refused, 1'b0, address} || value !== expected) begin
      ring_errors++;
      $display("ring: node %0d address %02x gave %04x %04x, expected refused %0d data %04x",
               node, address, header, value, refused, expected);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Brick input with credits
  // ---------------------------------------------------------------------------
  int credits [8];
  int sent_bricks = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (bin_free[lane]) credits[lane] = credits[lane] + 1;
    end
  end

  task automatic send_bricks();
    for (int brick = 0; brick < bricks; brick++) begin
      int bx;
      int by;
      int lane;
      bx   = int'(infos[brick][15:11]);
      by   = int'(infos[brick][21:16]);
      lane = (bx + 3 * by) % 8;
      while (credits[lane] == 0) @(negedge clk);
      credits[lane] = credits[lane] - 1;
      for (int z = 0; z < 4; z++) begin
        bin_valid       = 8'd1 << lane;
        bin_data        = planes[4*brick+z];
        bin_info        = infos[brick];
        @(negedge clk);
        if (gap_limit > 0) begin
          bin_valid = 8'd0;
          repeat ($urandom_range(gap_limit)) @(negedge clk);
        end
      end
      bin_valid = 8'd0;
      sent_bricks++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result output in arrival order
  // ---------------------------------------------------------------------------
  int avail [8];
  int result_errors = 0;
  int received = 0;
  longint avail_time [8][$];

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (res_avail[lane]) begin
        avail[lane] = avail[lane] + 1;
        avail_time[lane].push_back(cycle);
      end
    end
  end

  task automatic collect_results();
    for (int brick = 0; brick < bricks; brick++) begin
      int lane;
      lane = (int'(infos[brick][15:11]) + 3 * int'(infos[brick][21:16])) % 8;
      while (avail[lane] == 0) @(negedge clk);
      if (stall_limit > 0) begin
        repeat ($urandom_range(stall_limit)) @(negedge clk);
      end
      avail[lane] = avail[lane] - 1;
      res_req = 8'd1 << lane;
      @(negedge clk);
      res_req = 8'd0;
      for (int z = 0; z < 4; z++) begin
        @(negedge clk);
        if (res_valid !== (8'd1 << lane) || res_data[lane] !== filtered[4*brick+z]) begin
          result_errors++;
          if (result_errors < 10) begin
            $display("result: brick %0d lane %0d plane %0d valid %b data %h expected %h",
                     brick, lane, z, res_valid, res_data[lane], filtered[4*brick+z]);
          end
        end
      end
      received++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spill check of every results region
  // ---------------------------------------------------------------------------
  int spill_errors = 0;
  int spill_checked = 0;

  task automatic check_spill(input int slab);
    for (int address = 0; address < 4 * per_lane + 3; address++) begin
      if (address >= 3) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (hspill_valid[lane] !== 1'b1 ||
              hspill_data[lane] !== expected_history[(slab * 8 + lane) * 256 + address - 3]) begin
            spill_errors++;
            if (spill_errors < 10) begin
              $display("spill: slab %0d lane %0d address %0d data %h expected %h", slab, lane,
                       address - 3, hspill_data[lane], expected_history[(slab * 8 + lane) * 256 + address - 3]);
            end
          end
          spill_checked++;
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        hdma_valid[lane] = address < 4 * per_lane;
        hdma_write[lane] = 1'b0;
        hdma_addr[lane]  = {2'((1 - slab + 3 * 4) % 3), 8'(address)};
      end
      @(negedge clk);
    end
    hdma_valid = 8'd0;
  endtask

  // ---------------------------------------------------------------------------
  // Fill and traffic
  // ---------------------------------------------------------------------------
  task automatic fill_and_run(output longint start_cycle);
    // Fill every slab's history region
    @(negedge clk);
    for (int slab = 0; slab < slabs; slab++) begin
      for (int address = 0; address < 4 * per_lane; address++) begin
        for (int lane = 0; lane < 8; lane++) begin
          hdma_valid[lane] = 1'b1;
          hdma_write[lane] = 1'b1;
          hdma_addr[lane]  = {2'((3 - slab % 3) % 3), 8'(address)};
          hfill_data[lane] = fill[(slab * 8 + lane) * 256 + address];
        end
        @(negedge clk);
      end
    end
    hdma_valid = 8'd0;
    repeat (3) @(negedge clk);
    slab_hist = late_hist > 0 ? 3'd1 : 3'(slabs);

    // Traffic
    start_cycle = cycle;
    fork
      send_bricks();
      collect_results();
      begin
        if (late_hist > 0) begin
          repeat (late_hist) @(negedge clk);
          slab_hist = 3'(slabs);
        end
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [15:0] header;
    logic [15:0] value;
    longint start_cycle;
    longint intervals;
    longint interval_count;
    int     expected_returns;

    bin_valid          = 8'd0;
    bin_data           = '0;
    bin_info           = '0;
    res_req            = 8'd0;
    hdma_valid         = 8'd0;
    hdma_write         = 8'd0;
    slab_hist          = 3'd0;
    ring_link[0]       = '0;
    ring_link_valid[0] = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      credits[lane]    = 3;
      avail[lane]      = 0;
      hdma_addr[lane]  = '0;
      hfill_data[lane] = '0;
    end

    // Ring write while the core is held in reset must be refused
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_check(4'd3, 1'b1, 8'h05, 16'h1234, 1'b1, 16'h1234);
    ring_check(4'd3, 1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0003);
    ring_check(4'd3, 1'b1, 8'hFF, 16'h0001, 1'b0, 16'h0001);
    ring_check(4'd3, 1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0002);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Control outputs known after reset
    if ($isunknown({bin_free, xreq_valid, brsp_valid, slab_rd_done, slab_wr_done, res_avail, res_valid,
                    hspill_valid, take_done, lane_busy, ring_link_valid})) begin
      $display("unknown control output after reset");
      ring_errors++;
    end
    ring_check(4'd3, 1'b0, 8'hFF, 16'h0000, 1'b0, 16'h0000);

    // Shadow tables
    for (int lane = 0; lane < 8; lane++) begin
      for (int word = 0; word < 64; word++) begin
        ring_check(4'(lane + 1), 1'b1, 8'(word), table_words[64*lane+word], 1'b0, table_words[64*lane+word]);
      end
      ring_check(4'(lane + 1), 1'b1, 8'h40, {8'd0, thresholds[lane]}, 1'b0, {8'd0, thresholds[lane]});
    end
    ring_check(4'd5, 1'b0, 8'h11, 16'h0000, 1'b0, table_words[64*4+17]);
    ring_check(4'd8, 1'b0, 8'h40, 16'h0000, 1'b0, {13'd0, thresholds[7][2:0]});
    ring_access(4'd0, 1'b1, 8'h01, 16'h00AA, header, value);
    if (header !== 16'h4001 || value !== 16'h00AA) ring_errors++;
    $display("ring accesses done at cycle %0d, errors %0d", cycle, ring_errors);

    // A core reset in the middle of a first pass, then a clean pass
    if (reset_at > 0) begin
      fork
        fill_and_run(start_cycle);
        repeat (reset_at) @(negedge clk);
      join_any
      disable fork;
      rst_n      = 1'b0;
      bin_valid  = 8'd0;
      res_req    = 8'd0;
      hdma_valid = 8'd0;
      slab_hist  = 3'd0;
      repeat (16) @(negedge clk);
      for (int lane = 0; lane < 8; lane++) begin
        credits[lane] = 3;
        avail[lane]   = 0;
        avail_time[lane].delete();
      end
      received    = 0;
      sent_bricks = 0;
      rst_n       = 1'b1;
      repeat (4) @(negedge clk);
      $display("core reset %0d cycles into the first pass, second pass at cycle %0d", reset_at, cycle);
    end
    fill_and_run(start_cycle);
    $display("bricks done at cycle %0d (%0d cycles)", cycle, cycle - start_cycle);

    while (wr_done_count[0] < slabs || wr_done_count[7] < slabs) @(negedge clk);
    repeat (10) @(negedge clk);
    for (int slab = 0; slab < slabs; slab++) begin
      check_spill(slab);
    end
    repeat (40) @(negedge clk);

    // Steady-state interval between results of one lane
    intervals = 0;
    interval_count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 2; index < avail_time[lane].size(); index++) begin
        intervals += avail_time[lane][index] - avail_time[lane][index-1];
        interval_count++;
      end
    end
    if (interval_count > 0) begin
      $display("FIGURE brick_cycles %0.1f", real'(intervals) / real'(interval_count));
    end
    $display("FIGURE diff_columns %0d", DIFF_COLUMNS);

    for (int lane = 0; lane < 8; lane++) begin
      if (rd_done_count[lane] != slabs || wr_done_count[lane] != slabs) begin
        $display("lane %0d: %0d read and %0d write barriers, expected %0d", lane,
                 rd_done_count[lane], wr_done_count[lane], slabs);
        result_errors++;
      end
    end
    if (lane_busy !== 8'd0) begin
      $display("lanes still busy: %b", lane_busy);
      result_errors++;
    end
    if (take_count != 8) begin
      $display("take-up pulses %0d, expected 8", take_count);
      result_errors++;
    end

    $display("results %0d, result errors %0d, spill words %0d, spill errors %0d, ring errors %0d",
             received, result_errors, spill_checked, spill_errors, ring_errors);
    $display("crossbar returns %0d, round-trip errors %0d, slot errors %0d",
             returns, round_trip_errors, xbar_errors);
    // Every neighbour inside the slab gives four returns, edge or corner pair alike
    expected_returns = 0;
    for (int brick = 0; brick < bricks; brick++) begin
      int bx;
      int by;
      bit left;
      bit right;
      bit above;
      bit below;
      bx    = int'(infos[brick][15:11]);
      by    = int'(infos[brick][21:16]);
      left  = bx > 0;
      right = bx < (8 << nx_code) - 1;
      above = by > 0;
      below = by < ny - 1;
      expected_returns += 4 * (int'(left) + int'(right) + int'(above) + int'(below));
      expected_returns += 2 * (int'(left && above) + int'(left && below) + int'(right && above) + int'(right && below));
    end
    if (returns != expected_returns) begin
      $display("crossbar returns %0d, expected %0d", returns, expected_returns);
      result_errors++;
    end

    if (busy_errors != 0) begin
      $display("lanes idle while holding work in %0d cycles", busy_errors);
      result_errors++;
    end

    if (result_errors == 0 && spill_errors == 0 && ring_errors == 0 && round_trip_errors == 0 &&
        xbar_errors == 0 && received == bricks && spill_checked == 8 * slabs * 4 * per_lane && returns > 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "FAIL: time-out at cycle %0d, sent %0d, received %0d", cycle, sent_bricks, received);
  end

endmodule
