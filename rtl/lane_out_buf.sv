// ---------------------------------------------------------------------------
// lane_out_buf.sv : two-entry result buffer, write-back and output
// ---------------------------------------------------------------------------
module lane_out_buf
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [2:0]             slab_reads,

  // Allocation at select
  input  logic                   allocate,
  input  logic [10:0]            allocate_place,
  input  logic                   allocate_last,
  output logic                   entry_free,

  // Result rows from the blend
  input  logic                   result_write,
  input  logic [3:0]             result_row,
  input  logic [4*WORD_BITS-1:0] result_words,

  // Write-back into the results region
  output logic                   bank_valid,
  output logic [1:0]             bank_region,
  output logic [7:0]             bank_address,
  output logic [BEAT_BITS-1:0]   bank_data,
  output logic                   slab_wr_done,

  // Output to the top
  output logic                   res_avail,
  input  logic                   res_req,
  output logic                   res_valid,
  output logic [PACKED_BITS-1:0] res_data,

  output logic                   busy
);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  logic [OUT_ENTRIES-1:0] used;
  logic [OUT_ENTRIES-1:0] complete;
  logic [OUT_ENTRIES-1:0] written;
  logic [OUT_ENTRIES-1:0] sent;
  logic                   allocate_pointer;
  logic                   fill_pointer;
  logic                   write_pointer;
  logic                   send_pointer;

  logic [5:0]             entry_slot   [OUT_ENTRIES];
  logic [1:0]             entry_region [OUT_ENTRIES];
  logic [2:0]             entry_tag    [OUT_ENTRIES];
  logic                   entry_last   [OUT_ENTRIES];
  logic [WORD_BITS-1:0]   words        [OUT_ENTRIES][64];

  assign entry_free = !used[allocate_pointer];

  // Results of slab g go to W(g), the region after H(g)
  logic [1:0]  history_region;
  logic [1:0]  results_region;
  logic [5:0]  slot;

  assign slot           = allocate_place[5:0];
  assign history_region = allocate_place[7:6];
  assign results_region = (history_region == 2'd2) ? 2'd0 : history_region + 2'd1;

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_slot[allocate_pointer]   <= slot;
      entry_region[allocate_pointer] <= results_region;
      entry_tag[allocate_pointer]    <= allocate_place[10:8];
      entry_last[allocate_pointer]   <= allocate_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Result rows
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < OUT_ENTRIES; entry++) begin : g_entry
    for (genvar row = 0; row < 16; row++) begin : g_row
      logic enable;
      logic row_clock;

      assign enable = result_write && fill_pointer == 1'(entry) && result_row == 4'(row);

      vpf_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      logic [4*WORD_BITS-1:0] stored;

      always_ff @(posedge row_clock) begin
        stored <= result_words;
      end

      for (genvar word = 0; word < 4; word++) begin : g_word
        assign words[entry][4*row + word] = stored[word*WORD_BITS +: WORD_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------
  logic [2:0] reads_distance;
  logic       reads_ready;
  logic       write_active;
  logic [1:0] write_plane;
  logic       write_start;

  // reads_done[g-1] holds once the counter has reached g
  assign reads_distance = slab_reads - entry_tag[write_pointer];
  assign reads_ready    = reads_distance < 3'd4;
  assign write_start    = !write_active && complete[write_pointer] && !written[write_pointer] && reads_ready;

  assign bank_valid   = write_active;
  assign bank_region  = entry_region[write_pointer];
  assign bank_address = {entry_slot[write_pointer], write_plane};

  always_comb begin
    for (int voxel = 0; voxel < 16; voxel++) begin
      bank_data[voxel*WORD_BITS +: WORD_BITS] = words[write_pointer][16*write_plane + voxel];
    end
  end

  // ---------------------------------------------------------------------------
  // Output beats
  // ---------------------------------------------------------------------------
  logic       res_req_q;
  logic       send_active;
  logic [1:0] send_beat;
  logic       sending;
  logic [1:0] beat;

  assign sending = res_req_q | send_active;
  assign beat    = res_req_q ? 2'd0 : send_beat;

  always_ff @(posedge clk) begin
    for (int voxel = 0; voxel < 16; voxel++) begin
      res_data[voxel*VOXEL_BITS +: VOXEL_BITS] <= words[send_pointer][16*beat + voxel][VOXEL_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used             <= '0;
      complete         <= '0;
      written          <= '0;
      sent             <= '0;
      allocate_pointer <= 1'b0;
      fill_pointer     <= 1'b0;
      write_pointer    <= 1'b0;
      send_pointer     <= 1'b0;
      write_active     <= 1'b0;
      write_plane      <= 2'd0;
      send_active      <= 1'b0;
      send_beat        <= 2'd0;
      res_req_q        <= 1'b0;
      res_valid        <= 1'b0;
      res_avail        <= 1'b0;
      slab_wr_done     <= 1'b0;
    end else begin
      res_req_q    <= res_req;
      res_valid    <= sending;
      res_avail    <= 1'b0;
      slab_wr_done <= 1'b0;

      for (int entry = 0; entry < OUT_ENTRIES; entry++) begin
        if (used[entry] && written[entry] && sent[entry]) begin
          used[entry]     <= 1'b0;
          complete[entry] <= 1'b0;
          written[entry]  <= 1'b0;
          sent[entry]     <= 1'b0;
        end
      end

      if (allocate) begin
        used[allocate_pointer] <= 1'b1;
        allocate_pointer       <= ~allocate_pointer;
      end

      if (result_write && result_row == 4'd15) begin
        complete[fill_pointer] <= 1'b1;
        fill_pointer           <= ~fill_pointer;
        res_avail              <= 1'b1;
      end

      if (write_start) begin
        write_active <= 1'b1;
        write_plane  <= 2'd0;
      end else if (write_active) begin
        write_plane <= write_plane + 2'd1;
        if (write_plane == 2'd3) begin
          write_active           <= 1'b0;
          written[write_pointer] <= 1'b1;
          write_pointer          <= ~write_pointer;
          slab_wr_done           <= entry_last[write_pointer];
        end
      end

      if (sending) begin
        if (beat == 2'd3) begin
          send_active          <= 1'b0;
          send_beat            <= 2'd0;
          sent[send_pointer]   <= 1'b1;
          send_pointer         <= ~send_pointer;
        end else begin
          send_active <= 1'b1;
          send_beat   <= beat + 2'd1;
        end
      end
    end
  end

  assign busy = (|used) | res_req_q | send_active;

endmodule
