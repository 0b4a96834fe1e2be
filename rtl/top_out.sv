// ---------------------------------------------------------------------------
// top_out.sv : in-order result gather and filtered output
// ---------------------------------------------------------------------------
module top_out
  import vpf_pkg::*;
#(
  parameter int                            COLUMNS     = 4,
  parameter logic [LANES-1:0][1:0]         LANE_COLUMN = '0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_sync_n,

  input  logic                                seq_push,
  input  logic [2:0]                          seq_lane,
  input  logic                                seq_volume_start,

  input  logic [LANES-1:0]                    res_avail,
  output logic [LANES-1:0]                    res_req,
  input  logic [LANES-1:0]                    res_valid,
  input  logic [LANES-1:0][PACKED_BITS-1:0]   res_data,

  output logic [BEAT_BITS-1:0]                filt_tdata,
  output logic                                filt_tvalid,
  output logic                                filt_tlast,
  output logic                                filt_tuser,
  input  logic                                filt_tready,

  output logic                                active
);

  localparam int SEQ_DEPTH    = 64;
  localparam int BUFFER_DEPTH = 8;
  localparam int VOXELS       = BEAT_BITS / WORD_BITS;

  // Sequence of lanes
  // Every lane holds at most five bricks between broadcast and request
  // (three input and two result entries), so 40 entries are in use at most.
  // The storage and the head register hold 65.
  logic                         seq_stored;
  logic                         seq_refill;
  logic                         seq_valid;
  logic [3:0]                   seq_head;
  logic [SEQ_DEPTH-1:0][3:0]    seq_entries_q;
  logic [6:0]                   seq_write_ptr_q;
  logic [6:0]                   seq_read_ptr_q;
  logic [2:0]                   head_lane;
  logic                         head_volume_start;

  // Requests
  logic [LANES-1:0]             res_avail_q;
  logic [LANES-1:0][1:0]        avail_q;
  logic [LANES-1:0]             lane_avail;
  logic [LANES-1:0]             lane_select;
  logic [1:0]                   spacing_q;
  logic                         room;
  logic                         request;
  logic [LANES-1:0]             res_req_q;

  // Gather
  logic [COLUMNS-1:0][LANES-1:0]        column_lanes;
  logic [COLUMNS-1:0]                   column_valid_q;
  logic [COLUMNS-1:0][PACKED_BITS-1:0]  column_data_q;
  logic [COLUMNS-1:0][PACKED_BITS-1:0]  column_data_d;
  logic [PACKED_BITS-1:0]               gathered;

  // Beat buffer, one brick in each aligned block of four entries
  logic [BUFFER_DEPTH-1:0][PACKED_BITS-1:0] buffer_q;
  logic [1:0]                   block_user_q;
  logic [3:0]                   alloc_ptr_q;
  logic [3:0]                   write_ptr_q;
  logic [3:0]                   read_ptr_q;
  logic [BUFFER_DEPTH-1:0]      read_select_q;
  logic [PACKED_BITS-1:0]       buffer_read;
  logic                         buffer_valid;
  logic                         load;

  // Output registers
  logic                         out_valid_q;
  logic [PACKED_BITS-1:0]       out_data_q;
  logic                         out_last_q;
  logic                         out_user_q;

  // ---------------------------------------------------------------------------
  // Sequence of lanes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (seq_push) begin
      seq_entries_q[seq_write_ptr_q[5:0]] <= {seq_volume_start, seq_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & seq_push) begin
      assert ((seq_write_ptr_q - seq_read_ptr_q) < 7'(SEQ_DEPTH));
    end
  end

  // The head entry is held in a register, so that the request decision
  // starts from a flop and not from the 64-entry read.
  assign seq_stored = (seq_write_ptr_q != seq_read_ptr_q);
  assign seq_refill = seq_stored & (!seq_valid | request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_write_ptr_q <= 7'd0;
      seq_read_ptr_q  <= 7'd0;
      seq_valid       <= 1'b0;
    end else begin
      if (seq_push) begin
        seq_write_ptr_q <= seq_write_ptr_q + 7'd1;
      end
      if (seq_refill) begin
        seq_read_ptr_q <= seq_read_ptr_q + 7'd1;
      end
      seq_valid <= seq_refill | (seq_valid & !request);
    end
  end

  always_ff @(posedge clk) begin
    if (seq_refill) begin
      seq_head <= seq_entries_q[seq_read_ptr_q[5:0]];
    end
  end

  assign head_lane         = seq_head[2:0];
  assign head_volume_start = seq_head[3];

  // ---------------------------------------------------------------------------
  // Result requests
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_avail
    assign lane_select[lane] = (head_lane == 3'(lane));
    assign lane_avail[lane]  = (avail_q[lane] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        avail_q[lane] <= 2'd0;
      end else begin
        avail_q[lane] <= avail_q[lane] + {1'b0, res_avail_q[lane]} - {1'b0, request & lane_select[lane]};
      end
    end
  end

  // A request reserves one aligned block of four beats.
  assign room    = ((alloc_ptr_q - read_ptr_q) <= 4'd4);
  assign request = seq_valid & lane_avail[head_lane] & room & (spacing_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_avail_q <= '0;
      res_req_q   <= '0;
      spacing_q   <= 2'd0;
      alloc_ptr_q <= 4'd0;
    end else begin
      res_avail_q <= res_avail;
      res_req_q   <= request ? lane_select : '0;
      if (request) begin
        spacing_q   <= 2'd3;
        alloc_ptr_q <= alloc_ptr_q + 4'd4;
      end else if (spacing_q != 2'd0) begin
        spacing_q <= spacing_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      block_user_q[alloc_ptr_q[2]] <= head_volume_start;
    end
  end

  assign res_req = res_req_q;

  // ---------------------------------------------------------------------------
  // Gather, one stage for each partition column
  // ---------------------------------------------------------------------------
  // Requests are four cycles apart and every brick is four beats, so at most
  // one lane sends a beat in any cycle and the beats are merged by OR.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign column_lanes[column][lane] = (LANE_COLUMN[lane] == 2'(column));
    end
  end

  always_comb begin
    column_data_d = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (column_lanes[column][lane] & res_valid[lane]) begin
          column_data_d[column] = column_data_d[column] | res_data[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_valid_q[column] <= |(res_valid & column_lanes[column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    column_data_q <= column_data_d;
  end

  always_comb begin
    gathered = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      gathered = gathered | column_data_q[column];
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (|column_valid_q) begin
      buffer_q[write_ptr_q[2:0]] <= gathered;
    end
  end

  assign buffer_valid = (write_ptr_q != read_ptr_q);
  assign load         = buffer_valid & (!out_valid_q | filt_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q   <= 4'd0;
      read_ptr_q    <= 4'd0;
      read_select_q <= BUFFER_DEPTH'(1);
      out_valid_q   <= 1'b0;
    end else begin
      if (|column_valid_q) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (load) begin
        read_ptr_q    <= read_ptr_q + 4'd1;
        read_select_q <= {read_select_q[BUFFER_DEPTH-2:0], read_select_q[BUFFER_DEPTH-1]};
      end
      if (load) begin
        out_valid_q <= 1'b1;
      end else if (filt_tready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // The read select is kept one-hot in its own flops, so the wide read does
  // not wait for a pointer decode.
  always_comb begin
    buffer_read = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (read_select_q[entry]) begin
        buffer_read = buffer_read | buffer_q[entry];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= buffer_read;
    end
  end

  // The sideband is reset so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
      out_user_q <= 1'b0;
    end else if (load) begin
      out_last_q <= (read_ptr_q[1:0] == 2'd3);
      out_user_q <= (read_ptr_q[1:0] == 2'd0) & block_user_q[read_ptr_q[2]];
    end
  end

  for (genvar voxel = 0; voxel < VOXELS; voxel++) begin : g_expand
    assign filt_tdata[WORD_BITS*voxel +: WORD_BITS] = {4'b0000, out_data_q[VOXEL_BITS*voxel +: VOXEL_BITS]};
  end

  assign filt_tvalid = out_valid_q & rst_sync_n;
  assign filt_tlast  = out_last_q;
  assign filt_tuser  = out_user_q;

  assign active = seq_valid | (alloc_ptr_q != read_ptr_q) | out_valid_q | (|column_valid_q);

endmodule
