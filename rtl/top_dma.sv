// ---------------------------------------------------------------------------
// top_dma.sv : fill and spill engines of the DMA links
// ---------------------------------------------------------------------------
module top_dma
  import vpf_pkg::*;
#(
  parameter int                            COLUMNS     = 4,
  parameter logic [LANES-1:0][1:0]         LANE_COLUMN = '0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_sync_n,
  input  logic                                stream_enable,

  input  logic [BEAT_BITS-1:0]                fill_tdata,
  input  logic                                fill_tvalid,
  input  logic                                fill_tuser,
  output logic                                fill_tready,

  output logic [BEAT_BITS-1:0]                spill_tdata,
  output logic                                spill_tvalid,
  output logic                                spill_tlast,
  output logic                                spill_tuser,
  input  logic                                spill_tready,

  input  logic [1:0]                          shadow_nx,
  input  logic [6:0]                          shadow_ny,
  input  logic [15:0]                         shadow_ns,

  output logic [2:0]                          geom_write_ptr,
  output logic [3:0][1:0]                     geom_nx,
  output logic [3:0][6:0]                     geom_ny,
  output logic [3:0][15:0]                    geom_ns_last,

  input  logic [2:0]                          results_count,
  output logic                                fill_done,
  output logic [2:0]                          spill_tag,

  output logic [LANES-1:0]                    hdma_valid,
  output logic [LANES-1:0]                    hdma_write,
  output logic [LANES-1:0][DMA_ADDR_BITS-1:0] hdma_addr,
  output logic [COLUMNS-1:0][BEAT_BITS-1:0]   hfill_data,
  input  logic [LANES-1:0]                    hspill_valid,
  input  logic [LANES-1:0][BEAT_BITS-1:0]     hspill_data,

  output logic                                fill_active,
  output logic                                spill_active
);

  localparam int QUEUE_DEPTH  = 4;
  localparam int BUFFER_DEPTH = 8;

  typedef enum logic [1:0] {
    ACCEPT_DISCARD,
    ACCEPT_START,
    ACCEPT_RUN
  } accept_state_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [5:0] slot;
    logic [1:0] z;
    logic [2:0] tag;
    logic [1:0] region;
    logic       beyond;
    logic       slab_end;
  } fill_meta_t;

  // Fill port registers and acceptance
  logic [BEAT_BITS-1:0] in_data_q;
  logic           in_user_q;
  logic           in_valid_q;
  logic           fill_seen_q;
  logic           ready_q;
  logic           accepted;
  accept_state_t  accept_state_q;
  accept_state_t  accept_state_d;
  logic           counted;
  logic           latch;
  logic           latch_open_q;
  logic           latched_q;
  logic           latched_d;
  logic           last_brick;
  logic           position_last;
  logic           position_second_last;
  logic           last_at;
  logic           volume_done;
  logic [6:0]     ny_limit;
  logic [6:0]     ny_clamped;

  // Fill counter
  logic [1:0]     fill_nx_q;
  logic [6:0]     fill_ny_q;
  logic [15:0]    fill_ns_last_q;
  logic [1:0]     fill_z_q;
  logic [4:0]     fill_bx_q;
  logic [5:0]     fill_by_q;
  logic [2:0]     fill_bank_q;
  logic [2:0]     fill_row_bank_q;
  logic [5:0]     fill_slot_q;
  logic [15:0]    fill_slab_q;
  logic [2:0]     fill_tag_q;
  logic [1:0]     fill_region_q;
  logic [1:0]     fill_slabs_seen_q;
  logic [6:0]     fill_slots_prev1_q;
  logic [6:0]     fill_slots_prev2_q;
  logic [4:0]     fill_nx_last;
  logic           fill_bx_last;
  logic           fill_by_last;
  logic           fill_slab_last;
  fill_meta_t     fill_meta;

  // Geometry table
  logic [2:0]       geom_write_ptr_q;
  logic [3:0][1:0]  geom_nx_q;
  logic [3:0][6:0]  geom_ny_q;
  logic [3:0][15:0] geom_ns_last_q;

  // Fill queue
  logic [QUEUE_DEPTH-1:0][BEAT_BITS-1:0]   queue_data_q;
  fill_meta_t [QUEUE_DEPTH-1:0]            queue_meta_q;
  logic [QUEUE_DEPTH-1:0]                  queue_open_q;
  logic [QUEUE_DEPTH-1:0]                  gate_open;
  logic                                    in_open;
  logic [2:0]                              queue_write_ptr_q;
  logic [2:0]                              queue_read_ptr_q;
  logic [2:0]                              queue_count;
  logic                                    queue_valid;
  logic [2:0]                              head_bank;
  logic [DMA_ADDR_BITS-1:0]                head_addr;
  logic                                    head_slab_end;
  logic [BEAT_BITS-1:0]                    head_data;
  logic                                    fill_request;
  logic                                    fill_done_q;

  // Spill counter
  logic                   spill_running_q;
  logic [2:0]             spill_ptr_q;
  logic [1:0]             spill_nx_q;
  logic [6:0]             spill_ny_q;
  logic [15:0]            spill_ns_last_q;
  logic [1:0]             spill_z_q;
  logic [4:0]             spill_bx_q;
  logic [5:0]             spill_by_q;
  logic [2:0]             spill_bank_q;
  logic [2:0]             spill_row_bank_q;
  logic [5:0]             spill_slot_q;
  logic [15:0]            spill_slab_q;
  logic [2:0]             spill_tag_q;
  logic [1:0]             spill_region_q;
  logic [LANES-1:0][6:0]  spill_count_q;
  logic [4:0]             spill_nx_last;
  logic                   spill_bx_last;
  logic                   spill_by_last;
  logic                   spill_slab_last;
  logic                   spill_ready_q;
  logic                   spill_slab_end;
  logic [2:0]             spill_tag_d;
  logic                   spill_load;
  logic                   spill_room;
  logic                   spill_request;
  logic                   spill_brick_end;
  logic [DMA_ADDR_BITS-1:0] spill_addr;

  // Engine arbitration
  logic                   conflict;
  logic                   fill_go;
  logic                   spill_go;
  logic [LANES-1:0]       hdma_valid_q;
  logic [LANES-1:0]       hdma_write_q;
  logic [LANES-1:0][DMA_ADDR_BITS-1:0] hdma_addr_q;
  logic [COLUMNS-1:0][LANES-1:0]       column_lanes;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]   hfill_data_q;

  // Spill gather and buffer
  logic [COLUMNS-1:0]                      column_valid_q;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]       column_data_q;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]       column_data_d;
  logic [BEAT_BITS-1:0]                    gathered;
  logic [BUFFER_DEPTH-1:0][BEAT_BITS-1:0]  buffer_q;
  logic [1:0]                              block_user_q;
  logic [3:0]                              alloc_ptr_q;
  logic [3:0]                              write_ptr_q;
  logic [3:0]                              read_ptr_q;
  logic [BUFFER_DEPTH-1:0]                 read_select_q;
  logic [BEAT_BITS-1:0]                    buffer_read;
  logic [3:0]                              reserved;
  logic                                    buffer_valid;
  logic                                    load;
  logic                                    out_valid_q;
  logic [BEAT_BITS-1:0]                    out_data_q;
  logic                                    out_last_q;
  logic                                    out_user_q;

  // ===========================================================================
  // Fill engine
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  assign accepted = fill_tvalid & fill_tready;

  always_ff @(posedge clk) begin
    in_data_q <= fill_tdata;
    in_user_q <= fill_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      fill_seen_q <= 1'b0;
    end else begin
      in_valid_q  <= accepted;
      fill_seen_q <= fill_tvalid;
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance and geometry latch
  // ---------------------------------------------------------------------------
  // Beats are counted one cycle after the pins. The geometry of a volume is
  // latched in the cycle after fill_tvalid is first seen at its start, and
  // its first beat is taken only after that.
  assign counted = in_valid_q & ((accept_state_q != ACCEPT_DISCARD) | in_user_q);
  assign latch   = !latched_q & fill_seen_q
                 & ((accept_state_q == ACCEPT_START) | ((accept_state_q == ACCEPT_DISCARD) & in_user_q));

  assign last_brick           = fill_bx_last & fill_by_last & fill_slab_last;
  assign position_last        = last_brick & (fill_z_q == 2'd3);
  assign position_second_last = last_brick & (fill_z_q == 2'd2);
  assign last_at              = counted ? position_second_last : position_last;
  assign volume_done          = counted & position_last;
  assign latched_d            = (latched_q | latch) & !volume_done;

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

  // The beat that may end a volume is offered tready for one cycle at a
  // time, so the next volume's first beat always finds the engine at its
  // start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_state_q <= ACCEPT_DISCARD;
      latched_q      <= 1'b0;
      latch_open_q   <= 1'b1;
      ready_q        <= 1'b0;
    end else begin
      accept_state_q <= accept_state_d;
      latched_q      <= latched_d;
      latch_open_q   <= (accept_state_d != ACCEPT_RUN) & !latched_d;
      ready_q        <= stream_enable
                      & ((queue_count + {2'b00, in_valid_q}) <= 3'(QUEUE_DEPTH - 2))
                      & !(ready_q & last_at)
                      & ((accept_state_d != ACCEPT_START) | latched_d);
    end
  end

  assign fill_tready = ready_q & rst_sync_n;

  // A slab holds at most 512 bricks, so NY is limited to 512 / NX.
  assign ny_limit   = 7'd64 >> shadow_nx;
  assign ny_clamped = (shadow_ny > ny_limit) ? ny_limit : shadow_ny;

  // The entry at the write pointer follows the shadow registers until the
  // latch moves the pointer on; no one reads it before that. Its enable
  // comes from a flop because it loads a hundred bits.

  always_ff @(posedge clk) begin
    if (latch_open_q) begin
      fill_nx_q                             <= shadow_nx;
      fill_ny_q                             <= ny_clamped;
      fill_ns_last_q                        <= shadow_ns - 16'd1;
      geom_nx_q[geom_write_ptr_q[1:0]]      <= shadow_nx;
      geom_ny_q[geom_write_ptr_q[1:0]]      <= ny_clamped;
      geom_ns_last_q[geom_write_ptr_q[1:0]] <= shadow_ns - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geom_write_ptr_q <= 3'd0;
    end else if (latch) begin
      geom_write_ptr_q <= geom_write_ptr_q + 3'd1;
    end
  end

  // Four geometries are in use at most: the volume being spilled and three
  // more, because the fill of a slab passes the spill of the slab two before
  // it. A fifth would overwrite the geometry of the volume being spilled.
  always_ff @(posedge clk) begin
    if (rst_n & latch) begin
      assert ((geom_write_ptr_q - spill_ptr_q) < 3'd4);
    end
  end

  assign geom_write_ptr = geom_write_ptr_q;
  assign geom_nx        = geom_nx_q;
  assign geom_ny        = geom_ny_q;
  assign geom_ns_last   = geom_ns_last_q;

  // ---------------------------------------------------------------------------
  // Fill beat counter
  // ---------------------------------------------------------------------------
  assign fill_nx_last    = {fill_nx_q == 2'd2, fill_nx_q != 2'd0, 3'b111};
  assign fill_bx_last    = (fill_bx_q == fill_nx_last);
  assign fill_by_last    = ({1'b0, fill_by_q} == (fill_ny_q - 7'd1));
  assign fill_slab_last  = (fill_slab_q == fill_ns_last_q);

  // A slot at or beyond the size of slab f-2 never held results of that slab.
  assign fill_meta.bank     = fill_bank_q;
  assign fill_meta.slot     = fill_slot_q;
  assign fill_meta.z        = fill_z_q;
  assign fill_meta.tag      = fill_tag_q;
  assign fill_meta.region   = fill_region_q;
  assign fill_meta.beyond   = (fill_slabs_seen_q != 2'd2) | ({1'b0, fill_slot_q} >= fill_slots_prev2_q);
  assign fill_meta.slab_end = (fill_z_q == 2'd3) & fill_bx_last & fill_by_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_z_q          <= 2'd0;
      fill_bx_q         <= 5'd0;
      fill_by_q         <= 6'd0;
      fill_bank_q       <= 3'd0;
      fill_row_bank_q   <= 3'd0;
      fill_slot_q       <= 6'd0;
      fill_slab_q       <= 16'd0;
      fill_tag_q        <= 3'd0;
      fill_region_q     <= 2'd0;
      fill_slabs_seen_q <= 2'd0;
    end else if (counted) begin
      fill_z_q <= fill_z_q + 2'd1;
      if (fill_z_q == 2'd3) begin
        if (!fill_bx_last) begin
          fill_bx_q   <= fill_bx_q + 5'd1;
          fill_bank_q <= fill_bank_q + 3'd1;
          fill_slot_q <= fill_slot_q + {5'd0, fill_bx_q[2:0] == 3'd7};
        end else if (!fill_by_last) begin
          fill_bx_q       <= 5'd0;
          fill_by_q       <= fill_by_q + 6'd1;
          fill_row_bank_q <= fill_row_bank_q + 3'd3;
          fill_bank_q     <= fill_row_bank_q + 3'd3;
          fill_slot_q     <= fill_slot_q + 6'd1;
        end else begin
          fill_bx_q       <= 5'd0;
          fill_by_q       <= 6'd0;
          fill_row_bank_q <= 3'd0;
          fill_bank_q     <= 3'd0;
          fill_slot_q     <= 6'd0;
          fill_tag_q      <= fill_tag_q + 3'd1;
          fill_region_q   <= (fill_region_q == 2'd0) ? 2'd2 : fill_region_q - 2'd1;
          if (fill_slabs_seen_q != 2'd2) begin
            fill_slabs_seen_q <= fill_slabs_seen_q + 2'd1;
          end
          if (fill_slab_last) begin
            fill_slab_q <= 16'd0;
          end else begin
            fill_slab_q <= fill_slab_q + 16'd1;
          end
        end
      end
    end
  end

  // Slot counts of the last two slabs
  always_ff @(posedge clk) begin
    if (counted & fill_meta.slab_end) begin
      fill_slots_prev1_q <= fill_ny_q << fill_nx_q;
      fill_slots_prev2_q <= fill_slots_prev1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill queue
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (counted) begin
      queue_data_q[queue_write_ptr_q[1:0]] <= in_data_q;
      queue_meta_q[queue_write_ptr_q[1:0]] <= fill_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr_q <= 3'd0;
      queue_read_ptr_q  <= 3'd0;
    end else begin
      if (counted) begin
        queue_write_ptr_q <= queue_write_ptr_q + 3'd1;
      end
      if (fill_go) begin
        queue_read_ptr_q <= queue_read_ptr_q + 3'd1;
      end
    end
  end

  assign queue_count = queue_write_ptr_q - queue_read_ptr_q;
  assign queue_valid = (queue_write_ptr_q != queue_read_ptr_q);
  assign head_bank     = queue_meta_q[queue_read_ptr_q[1:0]].bank;
  assign head_slab_end = queue_meta_q[queue_read_ptr_q[1:0]].slab_end;
  assign head_addr     = {queue_meta_q[queue_read_ptr_q[1:0]].region,
                          queue_meta_q[queue_read_ptr_q[1:0]].slot,
                          queue_meta_q[queue_read_ptr_q[1:0]].z};
  assign head_data     = queue_data_q[queue_read_ptr_q[1:0]];

  // ---------------------------------------------------------------------------
  // Fill gate
  // ---------------------------------------------------------------------------
  // A fill write of slab f waits until the spill of slab f-2 has read that
  // slot. The gate is evaluated for every queue entry and registered; once
  // open it stays open, so the registered value is never stale in the unsafe
  // direction.
  // The beat being pushed is evaluated too, so that it can issue in the
  // cycle after its push.
  function automatic logic gate_check(input logic beyond, input logic [2:0] tag, input logic [5:0] slot,
                                      input logic [2:0] spilled_tag, input logic [6:0] spilled_count);
    logic [2:0] distance;
    distance   = spilled_tag - (tag - 3'd2);
    gate_check = beyond
               | ((distance != 3'd0) & !distance[2])
               | ((distance == 3'd0) & (spilled_count > {1'b0, slot}));
  endfunction

  assign in_open = gate_check(fill_meta.beyond, fill_meta.tag, fill_meta.slot,
                              spill_tag_q, spill_count_q[fill_meta.bank]);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_gate
    assign gate_open[entry] = gate_check(queue_meta_q[entry].beyond, queue_meta_q[entry].tag, queue_meta_q[entry].slot,
                                         spill_tag_q, spill_count_q[queue_meta_q[entry].bank]);

    always_ff @(posedge clk) begin
      if (counted & (queue_write_ptr_q[1:0] == 2'(entry))) begin
        queue_open_q[entry] <= in_open;
      end else begin
        queue_open_q[entry] <= gate_open[entry];
      end
    end
  end

  assign fill_request = queue_valid & queue_open_q[queue_read_ptr_q[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_q <= 1'b0;
    end else begin
      fill_done_q <= fill_go & head_slab_end;
    end
  end

  assign fill_done = fill_done_q;
  assign spill_tag = spill_tag_q;

  // ===========================================================================
  // Spill engine
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Spill brick counter
  // ---------------------------------------------------------------------------
  assign spill_load      = !spill_running_q & spill_ready_q;
  assign reserved        = alloc_ptr_q - read_ptr_q;
  assign spill_room      = (reserved < 4'(BUFFER_DEPTH));
  assign spill_request   = spill_running_q & spill_ready_q & spill_room;
  assign spill_brick_end = spill_go & (spill_z_q == 2'd3);
  assign spill_addr      = {spill_region_q, spill_slot_q, spill_z_q};

  assign spill_nx_last   = {spill_nx_q == 2'd2, spill_nx_q != 2'd0, 3'b111};
  assign spill_bx_last   = (spill_bx_q == spill_nx_last);
  assign spill_by_last   = ({1'b0, spill_by_q} == (spill_ny_q - 7'd1));
  assign spill_slab_last = (spill_slab_q == spill_ns_last_q);
  assign spill_slab_end  = spill_brick_end & spill_bx_last & spill_by_last;
  assign spill_tag_d     = spill_tag_q + {2'b00, spill_slab_end};

  // Results of the next slab are checked from a flop. The results count
  // only grows, so a value one cycle old delays a spill but never starts one
  // early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_ready_q <= 1'b0;
    end else begin
      spill_ready_q <= (results_count != spill_tag_d);
    end
  end

  always_ff @(posedge clk) begin
    if (spill_load) begin
      spill_nx_q <= geom_nx_q[spill_ptr_q[1:0]];
      spill_ny_q <= geom_ny_q[spill_ptr_q[1:0]];
      spill_ns_last_q <= geom_ns_last_q[spill_ptr_q[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_running_q  <= 1'b0;
      spill_ptr_q      <= 3'd0;
      spill_z_q        <= 2'd0;
      spill_bx_q       <= 5'd0;
      spill_by_q       <= 6'd0;
      spill_bank_q     <= 3'd0;
      spill_row_bank_q <= 3'd0;
      spill_slot_q     <= 6'd0;
      spill_slab_q     <= 16'd0;
      spill_tag_q      <= 3'd0;
      spill_region_q   <= 2'd1;
      spill_count_q    <= '0;
    end else begin
      if (spill_load) begin
        spill_running_q <= 1'b1;
      end
      if (spill_go) begin
        spill_z_q <= spill_z_q + 2'd1;
      end
      if (spill_brick_end) begin
        if (!spill_bx_last) begin
          spill_bx_q                  <= spill_bx_q + 5'd1;
          spill_bank_q                <= spill_bank_q + 3'd1;
          spill_slot_q                <= spill_slot_q + {5'd0, spill_bx_q[2:0] == 3'd7};
          spill_count_q[spill_bank_q] <= spill_count_q[spill_bank_q] + 7'd1;
        end else if (!spill_by_last) begin
          spill_bx_q                  <= 5'd0;
          spill_by_q                  <= spill_by_q + 6'd1;
          spill_row_bank_q            <= spill_row_bank_q + 3'd3;
          spill_bank_q                <= spill_row_bank_q + 3'd3;
          spill_slot_q                <= spill_slot_q + 6'd1;
          spill_count_q[spill_bank_q] <= spill_count_q[spill_bank_q] + 7'd1;
        end else begin
          spill_bx_q       <= 5'd0;
          spill_by_q       <= 6'd0;
          spill_row_bank_q <= 3'd0;
          spill_bank_q     <= 3'd0;
          spill_slot_q     <= 6'd0;
          spill_count_q    <= '0;
          spill_tag_q      <= spill_tag_d;
          spill_region_q   <= (spill_region_q == 2'd0) ? 2'd2 : spill_region_q - 2'd1;
          if (!spill_slab_last) begin
            spill_slab_q <= spill_slab_q + 16'd1;
          end else begin
            spill_slab_q    <= 16'd0;
            spill_running_q <= 1'b0;
            spill_ptr_q     <= spill_ptr_q + 3'd1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Lane commands
  // ===========================================================================

  // One DMA command per lane and cycle. When both engines want one lane the
  // spill goes first, so its counters never wait for the fill queue. The
  // spill stays on a lane for four reads at most, and the fill waits for the
  // spill anyway, so the fill is never starved.
  assign conflict = spill_request & (head_bank == spill_bank_q);
  assign fill_go  = fill_request & !conflict;
  assign spill_go = spill_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdma_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        hdma_valid_q[lane] <= (fill_go & (head_bank == 3'(lane)))
                            | (spill_go & (spill_bank_q == 3'(lane)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hdma_write_q[lane] <= fill_go & (head_bank == 3'(lane));
      hdma_addr_q[lane]  <= (fill_go & (head_bank == 3'(lane))) ? head_addr : spill_addr;
    end
  end

  // One copy of the fill data for each partition column, loaded only for a
  // write to that column, so that each copy drives two lanes over a short
  // wire.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign column_lanes[column][lane] = (LANE_COLUMN[lane] == 2'(column));
    end

    always_ff @(posedge clk) begin
      if (fill_go & column_lanes[column][head_bank]) begin
        hfill_data_q[column] <= head_data;
      end
    end
  end

  assign hdma_valid = hdma_valid_q;
  assign hdma_write = hdma_write_q;
  assign hdma_addr  = hdma_addr_q;
  assign hfill_data = hfill_data_q;

  // ===========================================================================
  // Spill output
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Gather, one stage for each partition column
  // ---------------------------------------------------------------------------
  // Spill reads issue one per cycle with one latency, so at most one lane
  // returns a word in any cycle and the words are merged by OR.
  always_comb begin
    column_data_d = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (column_lanes[column][lane] & hspill_valid[lane]) begin
          column_data_d[column] = column_data_d[column] | hspill_data[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_valid_q[column] <= |(hspill_valid & column_lanes[column]);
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
  // Beat buffer, one brick in each aligned block of four entries
  // ---------------------------------------------------------------------------
  // An entry is reserved when its read command issues, so the buffer can
  // never overflow.
  always_ff @(posedge clk) begin
    if (spill_go & (spill_z_q == 2'd0)) begin
      block_user_q[alloc_ptr_q[2]] <= (spill_slab_q == 16'd0) & (spill_bx_q == 5'd0) & (spill_by_q == 6'd0);
    end
    if (|column_valid_q) begin
      buffer_q[write_ptr_q[2:0]] <= gathered;
    end
  end

  assign buffer_valid = (write_ptr_q != read_ptr_q);
  assign load         = buffer_valid & (!out_valid_q | spill_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q   <= 4'd0;
      write_ptr_q   <= 4'd0;
      read_ptr_q    <= 4'd0;
      read_select_q <= BUFFER_DEPTH'(1);
      out_valid_q   <= 1'b0;
    end else begin
      if (spill_go) begin
        alloc_ptr_q <= alloc_ptr_q + 4'd1;
      end
      if (|column_valid_q) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (load) begin
        read_ptr_q    <= read_ptr_q + 4'd1;
        read_select_q <= {read_select_q[BUFFER_DEPTH-2:0], read_select_q[BUFFER_DEPTH-1]};
      end
      if (load) begin
        out_valid_q <= 1'b1;
      end else if (spill_tready) begin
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

  assign spill_tdata  = out_data_q;
  assign spill_tvalid = out_valid_q & rst_sync_n;
  assign spill_tlast  = out_last_q;
  assign spill_tuser  = out_user_q;

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  assign fill_active  = fill_seen_q | in_valid_q | queue_valid | (|hdma_valid_q);
  assign spill_active = spill_ready_q | (alloc_ptr_q != read_ptr_q) | out_valid_q | (|column_valid_q);

endmodule
