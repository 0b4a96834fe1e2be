// ---------------------------------------------------------------------------
// top_in.sv : volume input, brick counter and lane broadcast
// ---------------------------------------------------------------------------
module top_in
  import vpf_pkg::*;
#(
  parameter int                            COLUMNS     = 4,
  parameter logic [LANES-1:0][1:0]         LANE_COLUMN = '0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_sync_n,
  input  logic                         stream_enable,

  input  logic [BEAT_BITS-1:0]         vol_tdata,
  input  logic                         vol_tvalid,
  input  logic                         vol_tuser,
  output logic                         vol_tready,

  input  logic [2:0]                   geom_write_ptr,
  input  logic [3:0][1:0]              geom_nx,
  input  logic [3:0][6:0]              geom_ny,
  input  logic [3:0][15:0]             geom_ns_last,

  input  logic                         commit_request,
  output logic                         commit_taken,
  output logic                         commit_busy,
  input  logic [LANES-1:0]             take_done,

  output logic [LANES-1:0]             bin_valid,
  output logic [COLUMNS-1:0][PACKED_BITS-1:0] bin_data,
  output logic [COLUMNS-1:0][INFO_BITS-1:0]   bin_info,
  input  logic [LANES-1:0]             bin_free,

  output logic                         seq_push,
  output logic [2:0]                   seq_lane,
  output logic                         seq_volume_start,

  output logic                         active,
  output logic                         credits_home
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_WIDTH = PACKED_BITS + 1;
  localparam int VOXELS      = BEAT_BITS / WORD_BITS;

  typedef enum logic [1:0] {
    ACCEPT_DISCARD,
    ACCEPT_START,
    ACCEPT_RUN
  } accept_state_t;

  // Port registers
  logic [PACKED_BITS-1:0] in_data_q;
  logic                   in_user_q;
  logic                   in_valid_q;
  logic                   valid_seen_q;
  logic                   ready_q;
  logic                   accepted;

  // Acceptance
  accept_state_t          accept_state_q;
  accept_state_t          accept_state_d;
  logic [2:0]             accept_ptr_q;
  logic [1:0]             accept_z_q;
  logic [8:0]             accept_brick_q;
  logic [15:0]            accept_slab_q;
  logic [9:0]             bricks_q;
  logic [9:0]             brick_last_q;
  logic [15:0]            slab_last_q;
  logic [9:0]             accept_bricks;
  logic                   accept_known;
  logic                   counted;
  logic                   first_beat;
  logic                   last_brick;
  logic                   position_last;
  logic                   position_second_last;
  logic                   last_at;
  logic                   volume_done;
  logic                   next_known;
  logic                   in_take;

  // Input queue
  logic                          queue_pop;
  logic                          queue_valid;
  logic [QUEUE_WIDTH-1:0]        queue_head;
  logic [$clog2(QUEUE_DEPTH):0]  queue_count;
  logic [PACKED_BITS-1:0]        head_data;
  logic                          head_take;

  // Brick counter
  logic                   running_q;
  logic [2:0]             volume_ptr_q;
  logic                   load;
  logic [1:0]             nx_q;
  logic [6:0]             ny_q;
  logic [5:0]             ny_last_q;
  logic [15:0]            ns_last_q;
  logic [1:0]             z_q;
  logic [4:0]             bx_q;
  logic [5:0]             by_q;
  logic [2:0]             bank_q;
  logic [2:0]             row_bank_q;
  logic [5:0]             slot_q;
  logic [15:0]            slab_q;
  logic [2:0]             tag_q;
  logic [1:0]             region_q;
  logic                   first_brick_q;
  logic                   bx_last;
  logic                   by_last;
  logic                   slab_last;
  logic [4:0]             nx_last;

  // Issue
  logic                   credit_ok;
  logic                   issue;
  logic                   brick_start;
  logic                   brick_end;

  // Credits and take-up
  logic [LANES-1:0]       bin_free_q;
  logic [LANES-1:0]       take_done_q;
  logic [LANES-1:0][1:0]  credit_q;
  logic                   take_queued_q;
  logic [LANES-1:0]       take_arm_q;
  logic [LANES-1:0][1:0]  take_pending_q;
  logic [LANES-1:0]       lane_select_q;
  logic [LANES-1:0]       lane_credit_q;
  logic [LANES-1:0][1:0]  credit_d;
  logic [LANES-1:0]       lane_credit_full;
  logic [LANES-1:0]       lane_take_pending;

  // Broadcast registers
  logic [LANES-1:0]       bin_valid_q;
  logic [COLUMNS-1:0][LANES-1:0]       column_lanes;
  logic [COLUMNS-1:0]                  column_select;
  logic [INFO_BITS-1:0]                brick_info;
  logic [COLUMNS-1:0][PACKED_BITS-1:0] bin_data_q;
  logic [COLUMNS-1:0][INFO_BITS-1:0]   bin_info_q;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  assign accepted = vol_tvalid & vol_tready;

  // Only bits 11:0 of each voxel are registered; bits 15:12 are zero by format.
  always_ff @(posedge clk) begin
    for (int voxel = 0; voxel < VOXELS; voxel++) begin
      in_data_q[VOXEL_BITS*voxel +: VOXEL_BITS] <= vol_tdata[WORD_BITS*voxel +: VOXEL_BITS];
    end
    in_user_q <= vol_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= 1'b0;
      valid_seen_q <= 1'b0;
    end else begin
      in_valid_q   <= accepted;
      valid_seen_q <= vol_tvalid;
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  // Beats are counted one cycle after the pins. Before the first vol_tuser
  // after reset they are taken and discarded.
  assign counted    = in_valid_q & ((accept_state_q != ACCEPT_DISCARD) | in_user_q);
  assign first_beat = (accept_state_q != ACCEPT_RUN);

  // Geometry of the volume being counted
  assign accept_known  = (accept_ptr_q != geom_write_ptr);
  assign accept_bricks = {geom_ny[accept_ptr_q[1:0]], 3'b000} << geom_nx[accept_ptr_q[1:0]];

  // The brick count takes two stages. A first beat is counted two cycles or
  // more after its geometry was latched, so both stages hold it by then.
  always_ff @(posedge clk) begin
    if (accept_state_q != ACCEPT_RUN) begin
      bricks_q     <= accept_bricks;
      brick_last_q <= bricks_q - 10'd1;
      slab_last_q  <= geom_ns_last[accept_ptr_q[1:0]];
    end
  end

  assign last_brick           = ({1'b0, accept_brick_q} == brick_last_q) & (accept_slab_q == slab_last_q);
  assign position_last        = last_brick & (accept_z_q == 2'd3);
  assign position_second_last = last_brick & (accept_z_q == 2'd2);
  assign last_at              = counted ? position_second_last : position_last;
  assign volume_done          = counted & position_last;
  assign next_known           = volume_done ? ((accept_ptr_q + 3'd1) != geom_write_ptr) : accept_known;

  always_comb begin
    accept_state_d = accept_state_q;
    case (accept_state_q)
      ACCEPT_DISCARD, ACCEPT_START: begin
        if (counted) begin
          accept_state_d = ACCEPT_RUN;
        end
      end
      default: begin
        if (volume_done) begin
          accept_state_d = ACCEPT_START;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_state_q <= ACCEPT_DISCARD;
      accept_ptr_q   <= 3'd0;
      accept_z_q     <= 2'd0;
      accept_brick_q <= 9'd0;
      accept_slab_q  <= 16'd0;
      ready_q        <= 1'b0;
    end else begin
      accept_state_q <= accept_state_d;
      if (volume_done) begin
        accept_ptr_q <= accept_ptr_q + 3'd1;
      end
      if (counted) begin
        accept_z_q <= accept_z_q + 2'd1;
        if (accept_z_q == 2'd3) begin
          if ({1'b0, accept_brick_q} != brick_last_q) begin
            accept_brick_q <= accept_brick_q + 9'd1;
          end else begin
            accept_brick_q <= 9'd0;
            accept_slab_q  <= (accept_slab_q == slab_last_q) ? 16'd0 : accept_slab_q + 16'd1;
          end
        end
      end

      // Ready two entries ahead, because a beat can arrive in the cycle
      // after the queue is seen to be nearly full. The beat that may end a
      // volume is offered tready for one cycle at a time, so the first beat
      // of the next volume is never taken before its geometry exists.
      // Before the first volume after reset, tready rises only for a beat
      // already seen waiting with vol_tuser = 0, which a source must hold,
      // so junk is discarded without taking a vol_tuser beat early.
      ready_q <= stream_enable
               & ((queue_count + {3'b000, in_valid_q}) <= 4'(QUEUE_DEPTH - 2))
               & !(ready_q & last_at)
               & ((accept_state_d == ACCEPT_RUN)
                  | next_known
                  | ((accept_state_d == ACCEPT_DISCARD) & vol_tvalid & !vol_tuser & !ready_q));
    end
  end

  assign vol_tready = ready_q & rst_sync_n;

  // COMMIT take-up at the first beat of a volume
  assign in_take      = first_beat & commit_request;
  assign commit_taken = counted & in_take;

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------
  top_fifo #(
    .WIDTH (QUEUE_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (counted),
    .push_data  ({in_take, in_data_q}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign head_take = queue_head[PACKED_BITS];
  assign head_data = queue_head[PACKED_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Brick counter
  // ---------------------------------------------------------------------------
  assign load = queue_valid & !running_q;

  assign nx_last   = {nx_q == 2'd2, nx_q != 2'd0, 3'b111};
  assign bx_last   = (bx_q == nx_last);
  assign by_last   = (by_q == ny_last_q);
  assign slab_last = (slab_q == ns_last_q);

  assign credit_ok   = |(lane_select_q & lane_credit_q);
  assign issue       = queue_valid & running_q & ((z_q != 2'd0) | credit_ok);
  assign queue_pop   = issue;
  assign brick_start = issue & (z_q == 2'd0);
  assign brick_end   = issue & (z_q == 2'd3);

  // Geometry of the volume, latched by the fill side before its first beat
  // was taken
  always_ff @(posedge clk) begin
    if (load) begin
      nx_q      <= geom_nx[volume_ptr_q[1:0]];
      ny_q      <= geom_ny[volume_ptr_q[1:0]];
      ny_last_q <= 6'(geom_ny[volume_ptr_q[1:0]] - 7'd1);
      ns_last_q <= geom_ns_last[volume_ptr_q[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      volume_ptr_q  <= 3'd0;
      first_brick_q <= 1'b0;
      z_q           <= 2'd0;
      bx_q          <= 5'd0;
      by_q          <= 6'd0;
      bank_q        <= 3'd0;
      lane_select_q <= LANES'(1);
      row_bank_q    <= 3'd0;
      slot_q        <= 6'd0;
      slab_q        <= 16'd0;
      tag_q         <= 3'd0;
      region_q      <= 2'd0;
    end else begin
      if (load) begin
        running_q     <= 1'b1;
        first_brick_q <= 1'b1;
      end
      if (issue) begin
        z_q <= z_q + 2'd1;
      end
      if (brick_end) begin
        first_brick_q <= 1'b0;
        if (!bx_last) begin
          bx_q          <= bx_q + 5'd1;
          bank_q        <= bank_q + 3'd1;
          lane_select_q <= {lane_select_q[LANES-2:0], lane_select_q[LANES-1]};
          slot_q        <= slot_q + {5'd0, bx_q[2:0] == 3'd7};
        end else if (!by_last) begin
          bx_q          <= 5'd0;
          by_q          <= by_q + 6'd1;
          row_bank_q    <= row_bank_q + 3'd3;
          bank_q        <= row_bank_q + 3'd3;
          lane_select_q <= LANES'(1) << (row_bank_q + 3'd3);
          slot_q        <= slot_q + 6'd1;
        end else begin
          bx_q          <= 5'd0;
          by_q          <= 6'd0;
          row_bank_q    <= 3'd0;
          bank_q        <= 3'd0;
          lane_select_q <= LANES'(1);
          slot_q        <= 6'd0;
          tag_q         <= tag_q + 3'd1;
          region_q      <= (region_q == 2'd0) ? 2'd2 : region_q - 2'd1;
          if (!slab_last) begin
            slab_q <= slab_q + 16'd1;
          end else begin
            slab_q       <= 16'd0;
            running_q    <= 1'b0;
            volume_ptr_q <= volume_ptr_q + 3'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and take-up marks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_free_q  <= '0;
      take_done_q <= '0;
    end else begin
      bin_free_q  <= bin_free;
      take_done_q <= take_done;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_state
    assign lane_credit_full[lane]  = (credit_q[lane] == 2'(IN_ENTRIES));
    assign lane_take_pending[lane] = (take_pending_q[lane] != 2'd0);

    // Three input entries per lane; a credit returns with each bin_free.
    // Whether a credit is left is kept in its own flop for the issue path.
    assign credit_d[lane] = credit_q[lane] + {1'b0, bin_free_q[lane]} - {1'b0, brick_start & lane_select_q[lane]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[lane]        <= 2'(IN_ENTRIES);
        lane_credit_q[lane] <= 1'b1;
      end else begin
        credit_q[lane]        <= credit_d[lane];
        lane_credit_q[lane] <= (credit_d[lane] != 2'd0);
      end
    end

    // Take-up: armed at a volume start, marks that lane's first brick
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_arm_q[lane]     <= 1'b0;
        take_pending_q[lane] <= 2'd0;
      end else begin
        if (load) begin
          take_arm_q[lane] <= head_take;
        end else if (brick_end & lane_select_q[lane]) begin
          take_arm_q[lane] <= 1'b0;
        end
        take_pending_q[lane] <= take_pending_q[lane]
                              + {1'b0, brick_start & lane_select_q[lane] & take_arm_q[lane]}
                              - {1'b0, take_done_q[lane]};
      end
    end
  end

  assign credits_home = &lane_credit_full;
  // The take-up stays pending from its first beat's acceptance to the last
  // lane's take_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_queued_q <= 1'b0;
    end else if (commit_taken) begin
      take_queued_q <= 1'b1;
    end else if (load) begin
      take_queued_q <= 1'b0;
    end
  end

  assign commit_busy = take_queued_q | (|take_arm_q) | (|lane_take_pending);

  // ---------------------------------------------------------------------------
  // Broadcast to the lanes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_q <= '0;
    end else begin
      bin_valid_q <= issue ? lane_select_q : '0;
    end
  end

  // One copy of the bus for each partition column, loaded only for a brick
  // of that column, so that each copy drives two lanes over a short wire.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign column_lanes[column][lane] = (LANE_COLUMN[lane] == 2'(column));
    end

    assign column_select[column] = |(lane_select_q & column_lanes[column]);

    always_ff @(posedge clk) begin
      if (issue & column_select[column]) begin
        bin_data_q[column] <= head_data;
        bin_info_q[column] <= brick_info;
      end
    end
  end

  assign brick_info = {|(take_arm_q & lane_select_q), ny_q, nx_q, by_q, bx_q, tag_q, region_q, slot_q};

  assign bin_valid = bin_valid_q;
  assign bin_data  = bin_data_q;
  assign bin_info  = bin_info_q;

  // Sequence of lanes for the output
  assign seq_push         = brick_start;
  assign seq_lane         = bank_q;
  assign seq_volume_start = first_brick_q;

  assign active = valid_seen_q | in_valid_q | queue_valid | (|bin_valid_q);

endmodule
