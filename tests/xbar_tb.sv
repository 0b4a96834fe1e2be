`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// xbar_tb.sv : crossbar round trip seen at the partition ports
// ---------------------------------------------------------------------------
module xbar_tb;

  import vpf_pkg::*;

  localparam int ROUND_TRIP = 3 + 2 * vpf_pkg::HUB_STAGES;
  localparam int BANK_STAGE = vpf_pkg::HUB_STAGES;
  localparam int HISTORY    = 16;
  localparam int SRAM_WORDS = 256;
  localparam int BRICK_WINDOW = 48;

  // Expected delay, which +round_trip=N replaces to show that the check fails
  int round_trip;

  // =========================================================================
  // Bench with its stimulus and checks
  // =========================================================================
  vpf_tb u_bench ();

  // =========================================================================
  // Partition ports
  // =========================================================================
  logic         clk;
  logic         rst_n;
  logic         xreq_valid [LANES];
  logic [12:0]  xreq_data  [LANES];
  logic         xrsp_valid [LANES];
  logic [127:0] xrsp_data  [LANES];
  logic         breq_valid [LANES];
  logic [12:0]  breq_data  [LANES];
  logic [2:0]   xslot      [LANES];
  logic         hdma_valid [LANES];
  logic         hdma_write [LANES];
  logic [9:0]   hdma_addr  [LANES];
  logic [255:0] hfill_data [LANES];
  logic         local_req  [LANES];
  logic [9:0]   local_addr [LANES];
  logic         local_ret  [LANES];
  logic [255:0] local_data [LANES];

  assign clk   = u_bench.clk;
  assign rst_n = u_bench.rst_n;

`define XBAR_LANE(N) \
  assign xreq_valid[N] = u_bench.dut.u_lane``N.xreq_valid; \
  assign xreq_data[N]  = u_bench.dut.u_lane``N.xreq_data; \
  assign xrsp_valid[N] = u_bench.dut.u_lane``N.xrsp_valid; \
  assign xrsp_data[N]  = u_bench.dut.u_lane``N.xrsp_data; \
  assign breq_valid[N] = u_bench.dut.u_lane``N.breq_valid; \
  assign breq_data[N]  = u_bench.dut.u_lane``N.breq_data; \
  assign xslot[N]      = u_bench.dut.u_lane``N.xslot; \
  assign hdma_valid[N] = u_bench.dut.u_lane``N.hdma_valid; \
  assign hdma_write[N] = u_bench.dut.u_lane``N.hdma_write; \
  assign hdma_addr[N]  = u_bench.dut.u_lane``N.hdma_addr; \
  assign hfill_data[N] = u_bench.dut.u_lane``N.hfill_data;

  `XBAR_LANE(0)
  `XBAR_LANE(1)
  `XBAR_LANE(2)
  `XBAR_LANE(3)
  `XBAR_LANE(4)
  `XBAR_LANE(5)
  `XBAR_LANE(6)
  `XBAR_LANE(7)

  // Own-bank reads inside the partitions. A netlist keeps only the partition
  // ports, so there the own-bank path cannot be seen and its monitor is tied off.
`ifdef XBAR_GATES
`define XBAR_LOCAL(N) \
  assign local_req[N]  = 1'b0; \
  assign local_addr[N] = '0; \
  assign local_ret[N]  = 1'b0; \
  assign local_data[N] = '0;
`else
`define XBAR_LOCAL(N) \
  assign local_req[N]  = u_bench.dut.u_lane``N.local_valid; \
  assign local_addr[N] = {u_bench.dut.u_lane``N.local_region, u_bench.dut.u_lane``N.local_slot, \
                          u_bench.dut.u_lane``N.local_plane}; \
  assign local_ret[N]  = u_bench.dut.u_lane``N.local_return_valid; \
  assign local_data[N] = u_bench.dut.u_lane``N.local_return_data;
`endif

  `XBAR_LOCAL(0)
  `XBAR_LOCAL(1)
  `XBAR_LOCAL(2)
  `XBAR_LOCAL(3)
  `XBAR_LOCAL(4)
  `XBAR_LOCAL(5)
  `XBAR_LOCAL(6)
  `XBAR_LOCAL(7)

  // =========================================================================
  // Monitor state
  // =========================================================================
  // History words written by the fill into each bank, region and address
  logic [255:0] bank_words [LANES][3][SRAM_WORDS];

  logic         sent_valid [LANES][HISTORY];
  logic [12:0]  sent_data  [LANES][HISTORY];
  int           sent_bank  [LANES][HISTORY];
  logic [2:0]   slot_seen  [LANES][HISTORY];

  longint      pending_cycle [LANES][$];
  longint      local_cycle   [LANES][$];
  logic [9:0]  local_pending [LANES][$];
  int          pending_bank  [LANES][$];
  logic [12:0] pending_data  [LANES][$];

  longint cycle;
  int     errors;
  longint requests;
  longint local_requests;
  longint pair_count   [LANES][LANES];
  int     pair_min     [LANES][LANES];
  int     pair_max     [LANES][LANES];
  longint boundary_pairs;
  longint region_cycle [LANES][4];
  longint region_count [4];
  bit     debug;
  int     region_lane  [LANES][4];
  bit     armed;

  initial begin
    cycle          = 0;
    errors         = 0;
    requests       = 0;
    local_requests = 0;
    boundary_pairs = 0;
    armed          = 1'b0;
    debug          = $test$plusargs("xbar_debug");
    if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = ROUND_TRIP;
    region_count   = '{default: 0};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int region = 0; region < 4; region++) begin
        region_cycle[lane][region] = -1000;
        region_lane[lane][region]  = -1;
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        sent_valid[lane][slot] = 1'b0;
        sent_data[lane][slot]  = '0;
        sent_bank[lane][slot]  = 0;
        slot_seen[lane][slot]  = '0;
      end
      for (int bank = 0; bank < LANES; bank++) begin
        pair_count[lane][bank] = 0;
        pair_min[lane][bank]   = 1 << 30;
        pair_max[lane][bank]   = -1;
      end
      for (int region = 0; region < 3; region++)
        for (int word = 0; word < SRAM_WORDS; word++) bank_words[lane][region][word] = '0;
    end
  end

  function automatic void xbar_fail(input string message);
    errors = errors + 1;
    if (errors <= 30) $display("XBAR ERROR %0t ns: %s", $realtime, message);
  endfunction

  // =========================================================================
  // Expected return of one request
  // =========================================================================
  function automatic logic [127:0] expected_return(input int bank, input logic [12:0] request);
    logic [127:0] words;
    int           region;
    int           slot;
    int           plane;
    int           piece;
    int           x0;
    int           y0;
    int           z;
    int           word;
    logic [255:0] row;
    region = request[12:11];
    slot   = request[10:5];
    plane  = request[4:3];
    piece  = request[2:0];
    words  = '0;
    x0 = (piece == 1 || piece == 5 || piece == 7) ? 2 : 0;
    y0 = (piece == 3 || piece == 6 || piece == 7) ? 2 : 0;
    if (region > 2) return 'x;
    for (int w = 0; w < 8; w++) begin
      int x;
      int y;
      case (piece)
        0, 1: begin
          z = plane;
          y = w / 2;
          x = x0 + w % 2;
        end
        2, 3: begin
          z = plane;
          y = y0 + w / 4;
          x = w % 4;
        end
        default: begin
          z = 2 * plane + w / 4;
          y = y0 + (w / 2) % 2;
          x = x0 + w % 2;
        end
      endcase
      row  = bank_words[bank][region][4 * slot + z];
      word = 4 * y + x;
      words[16 * w +: 16] = row[16 * word +: 16];
    end
    return words;
  endfunction

  // =========================================================================
  // Per-cycle monitor
  // =========================================================================
  // Values are sampled at each rising edge, so they belong to the cycle that
  // ends there. xslot in cycle c names the slot of cycle c+2.
  always @(posedge clk) begin
    int           now;
    int           past;
    int           slot;
    int           bank;
    logic [127:0] expected;
    logic [12:0]  request;
    int           latency;
    int           region;
    bit           found;

    cycle = cycle + 1;
    now   = int'(cycle % HISTORY);
    if (!rst_n) begin
      armed = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending_cycle[lane].delete();
        pending_bank[lane].delete();
        pending_data[lane].delete();
        local_cycle[lane].delete();
        local_pending[lane].delete();
      end
    end
    if (rst_n && u_bench.core_x_armed) armed = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      slot_seen[lane][now]  = xslot[lane];
      sent_valid[lane][now] = 1'b0;
    end

    if (armed) begin
      // Requests leaving the lanes, and the bank of each
      for (int lane = 0; lane < LANES; lane++) begin
        if (xreq_valid[lane] === 1'b1) begin
          slot = slot_seen[lane][int'((cycle - 2) % HISTORY)];
          bank = (lane + slot) % LANES;
          if (slot == 0) local_requests = local_requests + 1;
          sent_valid[lane][now] = 1'b1;
          sent_data[lane][now]  = xreq_data[lane];
          sent_bank[lane][now]  = bank;
          requests = requests + 1;
          pending_cycle[lane].push_back(cycle);
          pending_bank[lane].push_back(bank);
          pending_data[lane].push_back(xreq_data[lane]);
        end
      end

      // Each bank sees exactly the request routed to it one cycle earlier
      past = int'((cycle - BANK_STAGE) % HISTORY);
      for (int target = 0; target < LANES; target++) begin
        found = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (sent_valid[lane][past] && sent_bank[lane][past] == target) begin
            found = 1'b1;
            if (breq_valid[target] !== 1'b1 || breq_data[target] !== sent_data[lane][past])
              xbar_fail($sformatf("bank %0d: request %04h of lane %0d did not arrive (breq %b %04h)", target,
                                  sent_data[lane][past], lane, breq_valid[target], breq_data[target]));

            // Two lanes on different slabs at one bank within one brick interval
            region = sent_data[lane][past][12:11];
            for (int other = 0; other < 4; other++)
              if (other != region && region_lane[target][other] != lane &&
                  cycle - region_cycle[target][other] <= BRICK_WINDOW)
                boundary_pairs = boundary_pairs + 1;
            region_count[region] = region_count[region] + 1;
            if (cycle - region_cycle[target][region] > 1000 || region_cycle[target][region] < 0)
              if (debug) $display("bank %0d region %0d first request of a run from lane %0d at cycle %0d", target, region, lane, cycle);
            region_cycle[target][region] = cycle;
            region_lane[target][region]  = lane;
          end
        end
        if (!found && breq_valid[target] === 1'b1)
          xbar_fail($sformatf("bank %0d: request %04h with none routed to it", target, breq_data[target]));
      end

      // Returns, matched in order with their requests, one round trip later
      for (int lane = 0; lane < LANES; lane++) begin
        if (xrsp_valid[lane] === 1'b1) begin
          if (pending_cycle[lane].size() == 0) begin
            xbar_fail($sformatf("lane %0d: return without a request", lane));
          end else begin
            latency  = int'(cycle - pending_cycle[lane].pop_front());
            bank     = pending_bank[lane].pop_front();
            request  = pending_data[lane].pop_front();
            expected = expected_return(bank, request);
            pair_count[lane][bank] = pair_count[lane][bank] + 1;
            if (latency < pair_min[lane][bank]) pair_min[lane][bank] = latency;
            if (latency > pair_max[lane][bank]) pair_max[lane][bank] = latency;
            if (latency != round_trip)
              xbar_fail($sformatf("lane %0d: return from bank %0d after %0d cycles", lane, bank, latency));
            if (xrsp_data[lane] !== expected)
              xbar_fail($sformatf("lane %0d: return of request %04h from bank %0d is %032h, history holds %032h",
                                  lane, request, bank, xrsp_data[lane], expected));
          end
        end
        if (pending_cycle[lane].size() > 0 && cycle - pending_cycle[lane][0] > round_trip + 2) begin
          xbar_fail($sformatf("lane %0d: no return for request %04h to bank %0d", lane, pending_data[lane][0],
                              pending_bank[lane][0]));
          void'(pending_cycle[lane].pop_front());
          void'(pending_bank[lane].pop_front());
          void'(pending_data[lane].pop_front());
        end
      end
    end

    // Own-bank reads on the internal path, seen inside the partition. Their
    // return stage gives the plane as many cycles after the request as the
    // crossbar gives a return at the lane's port.
    if (armed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (local_req[lane] === 1'b1) begin
          local_cycle[lane].push_back(cycle);
          local_pending[lane].push_back(local_addr[lane]);
        end
        if (local_ret[lane] === 1'b1) begin
          if (local_cycle[lane].size() == 0) begin
            xbar_fail($sformatf("lane %0d: local return without a request", lane));
          end else begin
            logic [9:0] address;
            latency = int'(cycle - local_cycle[lane].pop_front());
            address = local_pending[lane].pop_front();
            pair_count[lane][lane] = pair_count[lane][lane] + 1;
            if (latency < pair_min[lane][lane]) pair_min[lane][lane] = latency;
            if (latency > pair_max[lane][lane]) pair_max[lane][lane] = latency;
            if (latency != round_trip)
              xbar_fail($sformatf("lane %0d: local return after %0d cycles", lane, latency));
            if (local_data[lane] !== bank_words[lane][address[9:8]][4 * address[7:2] + address[1:0]])
              xbar_fail($sformatf("lane %0d: local plane %03h is %064h, history holds %064h", lane, address,
                                  local_data[lane], bank_words[lane][address[9:8]][4 * address[7:2] + address[1:0]]));
          end
        end
      end
    end

    // History written by the fill engine
    for (int lane = 0; lane < LANES; lane++)
      if (hdma_valid[lane] === 1'b1 && hdma_write[lane] === 1'b1 && hdma_addr[lane][9:8] < 3)
        bank_words[lane][hdma_addr[lane][9:8]][hdma_addr[lane][7:0]] = hfill_data[lane];
  end

  // Slab counters seen by lane 0, for the record of a run
  logic [2:0] slab_hist;
  logic [2:0] slab_reads;
  assign slab_hist  = u_bench.dut.u_lane0.slab_hist;
  assign slab_reads = u_bench.dut.u_lane0.slab_reads;

  always @(posedge clk)
    if (debug && (slab_hist !== $past(slab_hist) || slab_reads !== $past(slab_reads)))
      $display("cycle %0d: lane 0 sees slab_hist %0d slab_reads %0d", cycle, slab_hist, slab_reads);

  // =========================================================================
  // Table of round trips
  // =========================================================================
  always @(posedge u_bench.run_done) begin
    string  line;
    int     cross_pairs;
    int     own_pairs;
    longint bank_count [2];
    int     bank_min   [2];
    int     bank_max   [2];
    bit     own_visible;
    cross_pairs = 0;
    own_pairs   = 0;
`ifdef XBAR_GATES
    own_visible = 1'b0;
`else
    own_visible = 1'b1;
`endif
    $display("crossbar round trip in cycles from xreq_valid to xrsp_valid (min/max over the requests seen)");
    line = "lane \\ bank";
    for (int bank = 0; bank < LANES; bank++) line = {line, $sformatf("  %6d", bank)};
    $display("%s", line);
    for (int lane = 0; lane < LANES; lane++) begin
      line = $sformatf("%11d", lane);
      for (int bank = 0; bank < LANES; bank++) begin
        if (pair_count[lane][bank] > 0) begin
          line = {line, $sformatf("  %2d/%-3d", pair_min[lane][bank], pair_max[lane][bank])};
          if (bank == lane) own_pairs = own_pairs + 1;
          else cross_pairs = cross_pairs + 1;
        end else begin
          line = {line, "       -"};
        end
      end
      $display("%s", line);
    end

    // One line per bank, other lanes' requests first, then its own lane's
    $display("round trip per bank, expected %0d cycles", round_trip);
    for (int bank = 0; bank < LANES; bank++) begin
      bank_count = '{default: 0};
      bank_min   = '{default: 1 << 30};
      bank_max   = '{default: -1};
      for (int lane = 0; lane < LANES; lane++) begin
        int kind;
        kind = (lane == bank) ? 1 : 0;
        if (pair_count[lane][bank] > 0) begin
          bank_count[kind] = bank_count[kind] + pair_count[lane][bank];
          if (pair_min[lane][bank] < bank_min[kind]) bank_min[kind] = pair_min[lane][bank];
          if (pair_max[lane][bank] > bank_max[kind]) bank_max[kind] = pair_max[lane][bank];
        end
      end
      line = $sformatf("bank %0d  crossbar %6d returns  %2d/%-2d", bank, bank_count[0], bank_min[0], bank_max[0]);
      if (!own_visible)
        line = {line, "  own lane not observable in the netlist"};
      else if (bank_count[1] > 0)
        line = {line, $sformatf("  own lane %6d returns  %2d/%-2d", bank_count[1], bank_min[1], bank_max[1])};
      else
        line = {line, "  own lane none seen"};
      $display("%s", line);
    end

    $display("requests %0d, pairs seen %0d of %0d with another lane's bank and %0d of %0d with the own bank%s",
             requests, cross_pairs, LANES * (LANES - 1), own_pairs, LANES, own_visible ? "" : " (not observable)");
    $display("requests in slot 0 at the ports %0d", local_requests);
    $display("requests at a bank within %0d cycles of another lane's request for another slab: %0d", BRICK_WINDOW,
             boundary_pairs);
    $display("requests per region: %0d %0d %0d", region_count[0], region_count[1], region_count[2]);
    if (own_visible)
      $display("own-bank pairs (the diagonal) use the internal slot-0 path, timed from the request to its return stage");
    else
      $display("own-bank pairs (the diagonal) use the internal slot-0 path, which has no port on the partition netlist");
    if (errors == 0 && cross_pairs == LANES * (LANES - 1) && (own_pairs == LANES || !own_visible) &&
        boundary_pairs > 0 && requests > 0)
      $display("XBAR PASS");
    else
      $display("XBAR FAIL: %0d errors, %0d + %0d pairs, %0d boundary pairs", errors, cross_pairs, own_pairs,
               boundary_pairs);
  end

endmodule
