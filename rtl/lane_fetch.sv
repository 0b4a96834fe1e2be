// ---------------------------------------------------------------------------
// lane_fetch.sv : window requests in crossbar slots
// ---------------------------------------------------------------------------
module lane_fetch
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [2:0]              slab_hist,

  // Input entries
  input  logic [IN_ENTRIES-1:0]   entry_started,
  input  logic [INFO_BITS-1:0]    entry_info [IN_ENTRIES],
  input  logic [IN_ENTRIES-1:0]   entry_last,

  // Window handshake
  input  logic                    window_free,
  output logic                    fetch_start,
  output logic [1:0]              fetch_entry,

  // Crossbar requests
  input  logic [2:0]              xslot,
  output logic                    xreq_valid,
  output logic [REQUEST_BITS-1:0] xreq_data,

  // Local plane reads
  output logic                    local_valid,
  output logic [1:0]              local_region,
  output logic [5:0]              local_slot,
  output logic [1:0]              local_plane,

  // Window writes, aligned with the returned data
  input  logic                    xrsp_valid,
  input  logic                    local_return_valid,
  output logic                    local_write,
  output logic [1:0]              local_write_plane,
  output logic                    remote_write,
  output logic [2:0]              remote_write_neighbor,
  output logic [1:0]              remote_write_item,
  output logic                    fill_done,

  output logic                    slab_rd_done,
  output logic                    busy
);

  // Cycles from the request register to the return in the lane input register
  localparam int ROUND_TRIP = 4 + 2 * HUB_STAGES;

  // Neighbour numbering used by the window
  localparam logic [2:0] RIGHT       = 3'd0;
  localparam logic [2:0] LEFT        = 3'd1;
  localparam logic [2:0] BELOW       = 3'd2;
  localparam logic [2:0] ABOVE       = 3'd3;
  localparam logic [2:0] BELOW_RIGHT = 3'd4;
  localparam logic [2:0] ABOVE_LEFT  = 3'd5;
  localparam logic [2:0] BELOW_LEFT  = 3'd6;
  localparam logic [2:0] ABOVE_RIGHT = 3'd7;

  // ---------------------------------------------------------------------------
  // Port input register
  // ---------------------------------------------------------------------------
  logic [2:0] slot_q;

  always_ff @(posedge clk) begin
    slot_q <= xslot;
  end

  // Neighbour served in a slot offset; offset 4 serves two corners
  function automatic logic [2:0] neighbor_of(input logic [2:0] offset, input logic second);
    case (offset)
      3'd1:    neighbor_of = RIGHT;
      3'd7:    neighbor_of = LEFT;
      3'd3:    neighbor_of = BELOW;
      3'd5:    neighbor_of = ABOVE;
      3'd4:    neighbor_of = second ? ABOVE_LEFT : BELOW_RIGHT;
      3'd2:    neighbor_of = BELOW_LEFT;
      3'd6:    neighbor_of = ABOVE_RIGHT;
      default: neighbor_of = RIGHT;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Next brick
  // ---------------------------------------------------------------------------
  // The entry at the head is read into a register and its slots are planned
  // in a second one, so a brick can start two cycles after its first beat.
  // The head moves on only after the last request, so the plan holds for the
  // whole brick.
  logic [1:0]           next_entry;
  logic [INFO_BITS-2:0] next_info;
  logic                 next_started;
  logic                 advance;

  always_ff @(posedge clk) begin
    next_info <= entry_info[next_entry][INFO_BITS-2:0];
  end

  logic [1:0] nx_code;
  logic [4:0] bx;
  logic [5:0] by;
  logic [6:0] ny;
  logic [5:0] slot;
  logic [5:0] row_step;
  logic [5:0] slot_right;
  logic [5:0] slot_left;
  logic       has_left;
  logic       has_right;
  logic       has_above;
  logic       has_below;
  logic [4:0] request_count;

  assign slot          = next_info[5:0];
  assign bx            = next_info[15:11];
  assign by            = next_info[21:16];
  assign nx_code       = next_info[23:22];
  assign ny            = next_info[30:24];
  assign row_step      = 6'd1 << nx_code;
  assign slot_right    = slot + {5'd0, bx[2:0] == 3'd7};
  assign slot_left     = slot - {5'd0, bx[2:0] == 3'd0};
  assign has_left      = bx != 5'd0;
  assign has_right     = ({1'b0, bx} + 6'd1) != (6'd8 << nx_code);
  assign has_above     = by != 6'd0;
  assign has_below     = ({1'b0, by} + 7'd1) != ny;

  // Four local planes, four planes per edge neighbour, two pairs per corner
  assign request_count = 5'd4 +
                         {1'b0, has_right, 2'd0} + {1'b0, has_left, 2'd0} +
                         {1'b0, has_below, 2'd0} + {1'b0, has_above, 2'd0} +
                         {3'd0, has_right && has_below, 1'b0} + {3'd0, has_left && has_above, 1'b0} +
                         {3'd0, has_left && has_below, 1'b0} + {3'd0, has_right && has_above, 1'b0};

  logic       plan_started;
  logic [1:0] region;
  logic [5:0] own_slot;
  logic [2:0] plan_tag;
  logic       plan_last;
  logic [3:0] plan_edges;
  logic [4:0] plan_count;
  logic [5:0] neighbor_slot [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_started <= 1'b0;
      plan_started <= 1'b0;
    end else begin
      next_started <= entry_started[next_entry] && !advance;
      plan_started <= next_started && !advance;
    end
  end

  always_ff @(posedge clk) begin
    region        <= next_info[7:6];
    own_slot      <= slot;
    plan_tag      <= next_info[10:8];
    plan_last     <= entry_last[next_entry];
    plan_edges    <= {has_above, has_below, has_left, has_right};
    plan_count    <= request_count;
    neighbor_slot[RIGHT]       <= slot_right;
    neighbor_slot[LEFT]        <= slot_left;
    neighbor_slot[BELOW]       <= slot + row_step;
    neighbor_slot[ABOVE]       <= slot - row_step;
    neighbor_slot[BELOW_RIGHT] <= slot_right + row_step;
    neighbor_slot[ABOVE_LEFT]  <= slot_left - row_step;
    neighbor_slot[BELOW_LEFT]  <= slot_left + row_step;
    neighbor_slot[ABOVE_RIGHT] <= slot_right - row_step;
  end

  // ---------------------------------------------------------------------------
  // Brick start
  // ---------------------------------------------------------------------------
  logic [2:0] hist_distance;
  logic       hist_ready;
  logic       active;

  assign hist_distance = slab_hist - plan_tag;
  assign hist_ready    = hist_distance != 3'd0 && hist_distance < 3'd4;
  assign fetch_start   = !active && window_free && plan_started && hist_ready;
  assign fetch_entry   = next_entry;

  // ---------------------------------------------------------------------------
  // Brick state
  // ---------------------------------------------------------------------------
  // Pending items per slot offset: offsets 1, 3, 5 and 7 carry four planes of
  // one neighbour, offset 4 two pairs of each corner, offsets 2 and 6 two pairs.
  logic [3:0] pending [8];
  logic [4:0] remaining;
  logic       cleared;
  logic [2:0] cleared_offset;
  logic [1:0] cleared_item;
  logic       last_in_slab;

  logic       issue;
  logic       issue_local;
  logic [1:0] issue_item;
  logic       issue_last;

  // The next item and neighbour slot of every offset are registered one
  // cycle behind the pending masks. An offset comes round only every eight
  // cycles, so the lag never shows, and the first request of a brick waits
  // one cycle after its start.
  logic [7:0] offer_valid;
  logic [1:0] offer_item [8];
  logic [5:0] offer_slot [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 8'd0;
    end else begin
      for (int offset = 0; offset < 8; offset++) begin
        offer_valid[offset] <= pending[offset] != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 8; offset++) begin
      logic [1:0] item;
      item = 2'd0;
      for (int bit_index = 3; bit_index >= 0; bit_index--) begin
        if (pending[offset][bit_index]) begin
          item = 2'(bit_index);
        end
      end
      offer_item[offset] <= item;
      offer_slot[offset] <= neighbor_slot[neighbor_of(3'(offset), item[1])];
    end
  end

  assign issue_item  = offer_item[slot_q];
  assign issue       = active && offer_valid[slot_q];
  assign issue_local = slot_q == 3'd0;
  assign issue_last  = remaining == 5'd1;
  assign advance     = issue && issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      next_entry <= 2'd0;
      remaining  <= 5'd0;
      for (int offset = 0; offset < 8; offset++) begin
        pending[offset] <= 4'd0;
      end
    end else if (fetch_start) begin
      active     <= 1'b1;
      remaining  <= plan_count;
      pending[0] <= 4'b1111;
      pending[1] <= {4{plan_edges[0]}};
      pending[7] <= {4{plan_edges[1]}};
      pending[3] <= {4{plan_edges[2]}};
      pending[5] <= {4{plan_edges[3]}};
      pending[4] <= {{2{plan_edges[1] && plan_edges[3]}}, {2{plan_edges[0] && plan_edges[2]}}};
      pending[2] <= {2'b00, {2{plan_edges[1] && plan_edges[2]}}};
      pending[6] <= {2'b00, {2{plan_edges[0] && plan_edges[3]}}};
    end else begin
      if (cleared) begin
        pending[cleared_offset][cleared_item] <= 1'b0;
      end
      if (issue) begin
        remaining <= remaining - 5'd1;
        if (issue_last) begin
          active     <= 1'b0;
          next_entry <= (next_entry == 2'(IN_ENTRIES - 1)) ? 2'd0 : next_entry + 2'd1;
        end
      end
    end
  end

  // An issued item leaves its mask one cycle later, which its offset never
  // sees, because the offset comes round again only after eight cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= issue;
    end
  end

  always_ff @(posedge clk) begin
    cleared_offset <= slot_q;
    cleared_item   <= issue_item;
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      last_in_slab <= plan_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Request formation
  // ---------------------------------------------------------------------------
  logic [2:0] issue_neighbor;
  logic [2:0] issue_piece;
  logic [1:0] issue_plane;

  assign issue_neighbor = neighbor_of(slot_q, issue_item[1]);

  always_comb begin
    issue_plane = issue_item;
    case (slot_q)
      3'd1:    issue_piece = 3'd0;
      3'd7:    issue_piece = 3'd1;
      3'd3:    issue_piece = 3'd2;
      3'd5:    issue_piece = 3'd3;
      3'd2:    issue_piece = 3'd5;
      3'd6:    issue_piece = 3'd6;
      3'd4: begin
        issue_piece = issue_item[1] ? 3'd7 : 3'd4;
        issue_plane = {1'b0, issue_item[0]};
      end
      default: issue_piece = 3'd0;
    endcase
  end

  // The request leaves its register in the slot that xslot announced two
  // cycles earlier, so slot_q already names the slot of the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq_valid  <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      xreq_valid  <= issue & ~issue_local;
      local_valid <= issue & issue_local;
    end
  end

  always_ff @(posedge clk) begin
    xreq_data <= {region, offer_slot[slot_q], issue_plane, issue_piece};
  end

  // A local read takes the region and slot of the brick, which hold until
  // the next brick starts, and keeps its plane apart from the port register.
  always_ff @(posedge clk) begin
    if (issue && issue_local) begin
      local_plane <= issue_item;
    end
  end

  assign local_region = region;
  assign local_slot   = own_slot;

  // ---------------------------------------------------------------------------
  // Return tracking
  // ---------------------------------------------------------------------------
  logic       track_valid    [ROUND_TRIP+1];
  logic       track_local    [ROUND_TRIP+1];
  logic       track_last     [ROUND_TRIP+1];
  logic [2:0] track_neighbor [ROUND_TRIP+1];
  logic [1:0] track_item     [ROUND_TRIP+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= ROUND_TRIP; stage++) begin
        track_valid[stage] <= 1'b0;
      end
    end else begin
      track_valid[0] <= issue;
      for (int stage = 1; stage <= ROUND_TRIP; stage++) begin
        track_valid[stage] <= track_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track_local[0]    <= issue_local;
    track_last[0]     <= issue_last;
    track_neighbor[0] <= issue_neighbor;
    track_item[0]     <= slot_q == 3'd4 ? {1'b0, issue_item[0]} : issue_item;
    for (int stage = 1; stage <= ROUND_TRIP; stage++) begin
      track_local[stage]    <= track_local[stage-1];
      track_last[stage]     <= track_last[stage-1];
      track_neighbor[stage] <= track_neighbor[stage-1];
      track_item[stage]     <= track_item[stage-1];
    end
  end

  // A local plane is written one cycle before a crossbar return of the same
  // request cycle, because the crossbar return also passes the input register.
  assign local_write           = track_valid[ROUND_TRIP-1] & track_local[ROUND_TRIP-1] & local_return_valid;
  assign local_write_plane     = track_item[ROUND_TRIP-1];
  assign remote_write          = track_valid[ROUND_TRIP] & ~track_local[ROUND_TRIP] & xrsp_valid;
  assign remote_write_neighbor = track_neighbor[ROUND_TRIP];
  assign remote_write_item     = track_item[ROUND_TRIP];
  assign fill_done             = (local_write & track_last[ROUND_TRIP-1]) |
                                 (track_valid[ROUND_TRIP] & ~track_local[ROUND_TRIP] & track_last[ROUND_TRIP]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slab_rd_done <= 1'b0;
    end else begin
      slab_rd_done <= fill_done & last_in_slab;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  logic tracking;

  always_comb begin
    tracking = 1'b0;
    for (int stage = 0; stage <= ROUND_TRIP; stage++) begin
      tracking = tracking | track_valid[stage];
    end
  end

  assign busy = active | tracking;

  // ---------------------------------------------------------------------------
  // Round-trip assertions
  // ---------------------------------------------------------------------------
  // A reset clears the tracking stages together with the returns in flight,
  // so a request that a reset cuts short is neither expected nor returned.
  // The checks start CHECK_START edges into a run, after the first core reset
  // of every bench run, because a run can start the lane from a random state
  // in which the tracking stages, the hub and the banks disagree. Verilator
  // gives $past the value 0 before the run has that many edges. A four-state
  // run starts unknown instead, and an unknown condition skips the check.
  localparam int CHECK_START = 64;

  always_ff @(posedge clk) begin
    if (rst_n && $past(1'b1, CHECK_START)) begin
      if (track_valid[ROUND_TRIP] && !track_local[ROUND_TRIP]) begin
        remote_return_on_time: assert (xrsp_valid);
      end
      if (xrsp_valid) begin
        remote_return_expected: assert (track_valid[ROUND_TRIP] && !track_local[ROUND_TRIP]);
      end
      if (track_valid[ROUND_TRIP-1] && track_local[ROUND_TRIP-1]) begin
        local_return_on_time: assert (local_return_valid);
      end
      if (local_return_valid) begin
        local_return_expected: assert (track_valid[ROUND_TRIP-1] && track_local[ROUND_TRIP-1]);
      end
    end
  end

endmodule
