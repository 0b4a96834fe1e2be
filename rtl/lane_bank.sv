// ---------------------------------------------------------------------------
// lane_bank.sv : twelve SRAMs in three regions, with read ports
// ---------------------------------------------------------------------------
module lane_bank
  import vpf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Crossbar bank side
  input  logic                     breq_valid,
  input  logic [REQUEST_BITS-1:0]  breq_data,
  output logic                     brsp_valid,
  output logic [RETURN_BITS-1:0]   brsp_data,

  // Local plane reads
  input  logic                     local_valid,
  input  logic [1:0]               local_region,
  input  logic [5:0]               local_slot,
  input  logic [1:0]               local_plane,
  output logic                     local_return_valid,
  output logic [BEAT_BITS-1:0]     local_return_data,

  // Result writes
  input  logic                     result_valid,
  input  logic [1:0]               result_region,
  input  logic [7:0]               result_address,
  input  logic [BEAT_BITS-1:0]     result_data,

  // DMA commands
  input  logic                     hdma_valid,
  input  logic                     hdma_write,
  input  logic [DMA_ADDR_BITS-1:0] hdma_addr,
  input  logic [BEAT_BITS-1:0]     hfill_data,
  output logic                     hspill_valid,
  output logic [BEAT_BITS-1:0]     hspill_data,

  output logic                     busy
);

  localparam int ROW_BITS = 64;

  // ---------------------------------------------------------------------------
  // Port input registers
  // ---------------------------------------------------------------------------
  logic                     breq_valid_q;
  logic [REQUEST_BITS-1:0]  breq_data_q;
  logic                     dma_valid_q;
  logic                     dma_write_q;
  logic [DMA_ADDR_BITS-1:0] dma_addr_q;
  logic [BEAT_BITS-1:0]     fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      breq_valid_q <= 1'b0;
      dma_valid_q  <= 1'b0;
    end else begin
      breq_valid_q <= breq_valid;
      dma_valid_q  <= hdma_valid;
    end
  end

  // Requests are cleared when not valid, so a crossbar and a local request,
  // which never meet, can be merged by an OR.
  always_ff @(posedge clk) begin
    breq_data_q <= breq_valid ? breq_data : '0;
    dma_write_q <= hdma_write;
    dma_addr_q  <= hdma_addr;
    fill_data_q <= hfill_data;
  end

  // ---------------------------------------------------------------------------
  // Local request path
  // ---------------------------------------------------------------------------
  // The local request passes as many stages as the hub adds to a crossbar
  // request, so it meets the SRAM in slot 0, where no crossbar request is due.
  logic                    local_stage_valid [HUB_STAGES];
  logic [REQUEST_BITS-4:0] local_stage_data  [HUB_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < HUB_STAGES; stage++) begin
        local_stage_valid[stage] <= 1'b0;
      end
    end else begin
      local_stage_valid[0] <= local_valid;
      for (int stage = 1; stage < HUB_STAGES; stage++) begin
        local_stage_valid[stage] <= local_stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    local_stage_data[0] <= local_valid ? {local_region, local_slot, local_plane} : '0;
    for (int stage = 1; stage < HUB_STAGES; stage++) begin
      local_stage_data[stage] <= local_stage_valid[stage-1] ? local_stage_data[stage-1] : '0;
    end
  end

  logic                    local_input_valid;
  logic [REQUEST_BITS-1:3] local_input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_input_valid <= 1'b0;
    end else begin
      local_input_valid <= local_stage_valid[HUB_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    local_input_data <= local_stage_valid[HUB_STAGES-1] ? local_stage_data[HUB_STAGES-1] : '0;
  end

  // ---------------------------------------------------------------------------
  // Read request decode
  // ---------------------------------------------------------------------------
  logic       read_valid;
  logic       read_local;
  logic [1:0] read_region;
  logic [5:0] read_slot;
  logic [1:0] read_plane;
  logic [2:0] read_piece;

  // A local read is a whole plane, which decodes like piece 0.
  assign read_valid  = breq_valid_q | local_input_valid;
  assign read_local  = local_input_valid;
  assign read_region = breq_data_q[12:11] | local_input_data[12:11];
  assign read_slot   = breq_data_q[10:5] | local_input_data[10:5];
  assign read_plane  = breq_data_q[4:3] | local_input_data[4:3];
  assign read_piece  = breq_data_q[2:0];

  // Row m of a region holds row y of plane z where m = (y + 2z) mod 4.
  logic [3:0] read_enable;
  logic [7:0] read_address [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_enable[m]  = 1'b1;
      read_address[m] = {read_slot, read_plane};
    end

    if (read_piece[2:1] == 2'b01) begin
      // Two rows of one plane
      for (int m = 0; m < 4; m++) begin
        read_enable[m] = (((m[1:0] - {read_plane[0], 1'b0}) & 2'b10) == {read_piece[0], 1'b0});
      end
    end else if (read_piece[2]) begin
      // Quad of a plane pair: rows y0, y0+1 from the even plane, y0+2, y0+3 from the odd
      for (int m = 0; m < 4; m++) begin
        read_address[m] = {read_slot, read_plane[0], m[1] ^ read_piece[1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------
  logic [ROW_BITS-1:0] sram_read_data [SRAMS];
  logic [1:0]          dma_region;
  logic [1:0]          fill_rotation;
  logic [1:0]          result_rotation;

  assign dma_region      = dma_addr_q[9:8];
  assign fill_rotation   = {dma_addr_q[0], 1'b0};
  assign result_rotation = {result_address[0], 1'b0};

  for (genvar index = 0; index < SRAMS; index++) begin : g_sram
    localparam logic [1:0] REGION = 2'(index / 4);
    localparam logic [1:0] ROW    = 2'(index % 4);

    logic                dma_hit;
    logic                read_hit;
    logic                result_hit;
    logic                enable;
    logic                write;
    logic [7:0]          address;
    logic [ROW_BITS-1:0] write_data;
    logic [1:0]          fill_row;
    logic [1:0]          result_row;

    assign dma_hit    = dma_valid_q && dma_region == REGION;
    assign read_hit   = read_valid && read_region == REGION && read_enable[ROW];
    assign result_hit = result_valid && result_region == REGION;
    assign enable     = dma_hit | read_hit | result_hit;
    assign fill_row   = ROW - fill_rotation;
    assign result_row = ROW - result_rotation;

    // Regions are disjoint by the barrier rules, so the order below only
    // settles a request that breaks them.
    always_comb begin
      if (dma_hit) begin
        write      = dma_write_q;
        address    = dma_addr_q[7:0];
        write_data = fill_data_q[fill_row*ROW_BITS +: ROW_BITS];
      end else if (read_hit) begin
        write      = 1'b0;
        address    = read_address[ROW];
        write_data = result_data[result_row*ROW_BITS +: ROW_BITS];
      end else begin
        write      = 1'b1;
        address    = result_address;
        write_data = result_data[result_row*ROW_BITS +: ROW_BITS];
      end
    end

    vpf_sram u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (sram_read_data[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------
  logic       access_read_valid;
  logic       access_read_local;
  logic [1:0] access_read_region;
  logic       access_read_odd;
  logic [2:0] access_read_piece;
  logic       access_spill_valid;
  logic [1:0] access_spill_region;
  logic       access_spill_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read_valid  <= 1'b0;
      access_spill_valid <= 1'b0;
    end else begin
      access_read_valid  <= read_valid;
      access_spill_valid <= dma_valid_q & ~dma_write_q;
    end
  end

  always_ff @(posedge clk) begin
    access_read_local   <= read_local;
    access_read_region  <= read_region;
    access_read_odd     <= read_plane[0];
    access_read_piece   <= read_piece;
    access_spill_region <= dma_region;
    access_spill_odd    <= dma_addr_q[0];
  end

  // ---------------------------------------------------------------------------
  // Row rotation and piece select
  // ---------------------------------------------------------------------------
  logic [ROW_BITS-1:0] read_rows  [4];
  logic [ROW_BITS-1:0] spill_rows [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      case (access_read_region)
        2'd0:    read_rows[m] = sram_read_data[m];
        2'd1:    read_rows[m] = sram_read_data[4+m];
        default: read_rows[m] = sram_read_data[8+m];
      endcase
      case (access_spill_region)
        2'd0:    spill_rows[m] = sram_read_data[m];
        2'd1:    spill_rows[m] = sram_read_data[4+m];
        default: spill_rows[m] = sram_read_data[8+m];
      endcase
    end
  end

  logic [BEAT_BITS-1:0]   plane_words;
  logic [RETURN_BITS-1:0] piece_words;
  logic [BEAT_BITS-1:0]   spill_words;

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      plane_words[y*ROW_BITS +: ROW_BITS] = read_rows[2'(y) ^ {access_read_odd, 1'b0}];
      spill_words[y*ROW_BITS +: ROW_BITS] = spill_rows[2'(y) ^ {access_spill_odd, 1'b0}];
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [1:0] y;
      logic [1:0] x;
      logic [1:0] m;

      case (access_read_piece)
        3'd0, 3'd1: begin
          y = 2'(w >> 1);
          x = {access_read_piece[0], 1'(w)};
          m = y ^ {access_read_odd, 1'b0};
        end
        3'd2, 3'd3: begin
          y = {access_read_piece[0], 1'(w >> 2)};
          x = 2'(w);
          m = y ^ {access_read_odd, 1'b0};
        end
        default: begin
          y = {access_read_piece[1], 1'(w >> 1)};
          x = {access_read_piece[0], 1'(w)};
          m = y ^ {1'(w >> 2), 1'b0};
        end
      endcase

      piece_words[w*WORD_BITS +: WORD_BITS] = read_rows[m][x*WORD_BITS +: WORD_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // The port registers drive nothing else, because the output budget
  // leaves no time for more load.
  logic                 local_out_valid;
  logic [BEAT_BITS-1:0] local_out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brsp_valid      <= 1'b0;
      local_out_valid <= 1'b0;
      hspill_valid    <= 1'b0;
    end else begin
      brsp_valid      <= access_read_valid & ~access_read_local;
      local_out_valid <= access_read_valid & access_read_local;
      hspill_valid    <= access_spill_valid;
    end
  end

  always_ff @(posedge clk) begin
    brsp_data      <= piece_words;
    local_out_data <= plane_words;
    hspill_data    <= spill_words;
  end

  // ---------------------------------------------------------------------------
  // Local return path
  // ---------------------------------------------------------------------------
  logic                 return_stage_valid [HUB_STAGES+1];
  logic [BEAT_BITS-1:0] return_stage_data  [HUB_STAGES+1];

  assign return_stage_valid[0] = local_out_valid;
  assign return_stage_data[0]  = local_out_data;

  for (genvar stage = 1; stage <= HUB_STAGES; stage++) begin : g_local_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_stage_valid[stage] <= 1'b0;
      end else begin
        return_stage_valid[stage] <= return_stage_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      return_stage_data[stage] <= return_stage_data[stage-1];
    end
  end

  assign local_return_valid = return_stage_valid[HUB_STAGES];
  assign local_return_data  = return_stage_data[HUB_STAGES];

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  logic local_stages_busy;

  always_comb begin
    local_stages_busy = 1'b0;
    for (int stage = 0; stage < HUB_STAGES; stage++) begin
      local_stages_busy = local_stages_busy | local_stage_valid[stage] | return_stage_valid[stage+1];
    end
  end

  assign busy = breq_valid_q | dma_valid_q | local_input_valid | access_read_valid |
                access_spill_valid | local_out_valid | local_stages_busy;

endmodule
