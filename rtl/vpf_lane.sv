// ---------------------------------------------------------------------------
// vpf_lane.sv : filter lane with its memory bank
// ---------------------------------------------------------------------------
module vpf_lane
  import vpf_pkg::*;
(
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic [2:0]               lane_id,
  input  logic                     scan_en,
  input  logic [4:0]               scan_in,
  output logic [4:0]               scan_out,

  // Brick input
  input  logic                     bin_valid,
  input  logic [PACKED_BITS-1:0]   bin_data,
  input  logic [INFO_BITS-1:0]     bin_info,
  output logic                     bin_free,

  // Crossbar, lane side
  input  logic [2:0]               xslot,
  output logic                     xreq_valid,
  output logic [REQUEST_BITS-1:0]  xreq_data,
  input  logic                     xrsp_valid,
  input  logic [RETURN_BITS-1:0]   xrsp_data,

  // Crossbar, bank side
  input  logic                     breq_valid,
  input  logic [REQUEST_BITS-1:0]  breq_data,
  output logic                     brsp_valid,
  output logic [RETURN_BITS-1:0]   brsp_data,

  // Slab barriers
  input  logic [2:0]               slab_hist,
  input  logic [2:0]               slab_reads,
  output logic                     slab_rd_done,
  output logic                     slab_wr_done,

  // Results
  output logic                     res_avail,
  input  logic                     res_req,
  output logic                     res_valid,
  output logic [PACKED_BITS-1:0]   res_data,

  // DMA
  input  logic                     hdma_valid,
  input  logic                     hdma_write,
  input  logic [DMA_ADDR_BITS-1:0] hdma_addr,
  input  logic [BEAT_BITS-1:0]     hfill_data,
  output logic                     hspill_valid,
  output logic [BEAT_BITS-1:0]     hspill_data,

  output logic                     take_done,
  output logic                     lane_busy,

  // Register ring
  input  logic [15:0]              ring_din,
  input  logic                     ring_din_valid,
  output logic [15:0]              ring_dout,
  output logic                     ring_dout_valid
);

  // ---------------------------------------------------------------------------
  // Resets and static inputs
  // ---------------------------------------------------------------------------
  logic       core_rst_n;
  logic       ring_reset_n;
  logic [2:0] slab_hist_q;
  logic [2:0] slab_reads_q;

  always_ff @(posedge clk) begin
    core_rst_n   <= rst_n;
    slab_hist_q  <= slab_hist;
    slab_reads_q <= slab_reads;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Scan chains are stitched after synthesis.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = 5'd0;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic [IN_ENTRIES-1:0]   entry_started;
  logic [IN_ENTRIES-1:0]   entry_complete;
  logic [INFO_BITS-1:0]    entry_info [IN_ENTRIES];
  logic [IN_ENTRIES-1:0]   entry_last;
  logic [PACKED_BITS-1:0]  sad_plane_data;
  logic [4*VOXEL_BITS-1:0] blend_row_data;
  logic [1:0]              blend_entry;
  logic [3:0]              blend_row;
  logic                    release_entry;
  logic                    in_buf_busy;

  logic                    window_free;
  logic                    fetch_start;
  logic [1:0]              fetch_entry;
  logic                    local_valid;
  logic [1:0]              local_region;
  logic [5:0]              local_slot;
  logic [1:0]              local_plane;
  logic                    return_valid;
  logic                    local_write;
  logic [1:0]              local_write_plane;
  logic                    remote_write;
  logic [2:0]              remote_write_neighbor;
  logic [1:0]              remote_write_item;
  logic                    fill_done;
  logic                    fetch_busy;

  logic                    local_return_valid;
  logic [BEAT_BITS-1:0]    local_return_data;
  logic                    bank_busy;

  logic                    sad_start;
  logic [1:0]              sad_entry;
  logic [3:0]              read_shift;
  logic [1:0]              read_plane;
  logic                    read_part;
  logic [VOXEL_BITS-1:0]   read_columns [DIFF_COLUMNS];
  logic [WORD_BITS-1:0]    best_words [64];
  logic                    window_busy;

  logic                    sum_valid;
  logic [3:0]              sum_shift;
  logic [SAD_BITS-1:0]     sum;
  logic                    sad_busy;

  logic                    best_valid;
  logic [3:0]              best_shift;
  logic                    select_busy;

  logic                    take;
  logic                    blend_ready;
  logic                    result_write;
  logic [3:0]              result_row;
  logic [4*WORD_BITS-1:0]  result_words;
  logic                    blend_busy;

  logic                    result_free;
  logic                    result_valid;
  logic [1:0]              result_region;
  logic [7:0]              result_address;
  logic [BEAT_BITS-1:0]    result_data;
  logic                    out_buf_busy;

  logic [1023:0]           shadow_weights;
  logic [2:0]              shadow_threshold;
  logic                    ring_busy;

  // A brick leaves select once the blend and a result entry are both free.
  assign take = best_valid & blend_ready & result_free;

  lane_in_buf u_in_buf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_data       (bin_data),
    .bin_info       (bin_info),
    .bin_free       (bin_free),
    .entry_started  (entry_started),
    .entry_complete (entry_complete),
    .entry_info     (entry_info),
    .entry_last     (entry_last),
    .sad_entry      (sad_entry),
    .sad_plane      (read_plane),
    .sad_plane_data (sad_plane_data),
    .blend_entry    (blend_entry),
    .blend_row      (blend_row),
    .blend_row_data (blend_row_data),
    .release_entry  (release_entry),
    .busy           (in_buf_busy)
  );

  lane_fetch u_fetch (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .slab_hist             (slab_hist_q),
    .entry_started         (entry_started),
    .entry_info            (entry_info),
    .entry_last            (entry_last),
    .window_free           (window_free),
    .fetch_start           (fetch_start),
    .fetch_entry           (fetch_entry),
    .xslot                 (xslot),
    .xreq_valid            (xreq_valid),
    .xreq_data             (xreq_data),
    .local_valid           (local_valid),
    .local_region          (local_region),
    .local_slot            (local_slot),
    .local_plane           (local_plane),
    .xrsp_valid            (return_valid),
    .local_return_valid    (local_return_valid),
    .local_write           (local_write),
    .local_write_plane     (local_write_plane),
    .remote_write          (remote_write),
    .remote_write_neighbor (remote_write_neighbor),
    .remote_write_item     (remote_write_item),
    .fill_done             (fill_done),
    .slab_rd_done          (slab_rd_done),
    .busy                  (fetch_busy)
  );

  lane_bank u_bank (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .breq_valid         (breq_valid),
    .breq_data          (breq_data),
    .brsp_valid         (brsp_valid),
    .brsp_data          (brsp_data),
    .local_valid        (local_valid),
    .local_region       (local_region),
    .local_slot         (local_slot),
    .local_plane        (local_plane),
    .local_return_valid (local_return_valid),
    .local_return_data  (local_return_data),
    .result_valid       (result_valid),
    .result_region      (result_region),
    .result_address     (result_address),
    .result_data        (result_data),
    .hdma_valid         (hdma_valid),
    .hdma_write         (hdma_write),
    .hdma_addr          (hdma_addr),
    .hfill_data         (hfill_data),
    .hspill_valid       (hspill_valid),
    .hspill_data        (hspill_data),
    .busy               (bank_busy)
  );

  lane_window u_window (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .xrsp_valid            (xrsp_valid),
    .xrsp_data             (xrsp_data),
    .return_valid          (return_valid),
    .fetch_start           (fetch_start),
    .fetch_entry           (fetch_entry),
    .local_write           (local_write),
    .local_write_plane     (local_write_plane),
    .local_write_data      (local_return_data),
    .remote_write          (remote_write),
    .remote_write_neighbor (remote_write_neighbor),
    .remote_write_item     (remote_write_item),
    .fill_done             (fill_done),
    .window_free           (window_free),
    .entry_complete        (entry_complete),
    .release_window        (take),
    .sad_start             (sad_start),
    .sad_entry             (sad_entry),
    .read_shift            (read_shift),
    .read_plane            (read_plane),
    .read_part             (read_part),
    .read_columns          (read_columns),
    .best_shift            (best_shift),
    .best_words            (best_words),
    .busy                  (window_busy)
  );

  lane_sad u_sad (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (sad_start),
    .read_shift     (read_shift),
    .read_plane     (read_plane),
    .read_part      (read_part),
    .window_columns (read_columns),
    .brick_plane    (sad_plane_data),
    .sum_valid      (sum_valid),
    .sum_shift      (sum_shift),
    .sum            (sum),
    .busy           (sad_busy)
  );

  lane_select u_select (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .sum_valid  (sum_valid),
    .sum_shift  (sum_shift),
    .sum        (sum),
    .brick_geometry (entry_info[sad_entry][30:11]),
    .take       (take),
    .best_valid (best_valid),
    .best_shift (best_shift),
    .busy       (select_busy)
  );

  lane_blend u_blend (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .take             (take),
    .take_entry       (sad_entry),
    .take_up          (entry_info[sad_entry][31]),
    .best_words       (best_words),
    .ready            (blend_ready),
    .shadow_weights   (shadow_weights),
    .shadow_threshold (shadow_threshold),
    .take_done        (take_done),
    .read_entry       (blend_entry),
    .read_row         (blend_row),
    .read_data        (blend_row_data),
    .release_entry    (release_entry),
    .result_write     (result_write),
    .result_row       (result_row),
    .result_words     (result_words),
    .busy             (blend_busy)
  );

  lane_out_buf u_out_buf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slab_reads    (slab_reads_q),
    .allocate      (take),
    .allocate_place (entry_info[sad_entry][10:0]),
    .allocate_last  (entry_last[sad_entry]),
    .entry_free    (result_free),
    .result_write  (result_write),
    .result_row    (result_row),
    .result_words  (result_words),
    .bank_valid    (result_valid),
    .bank_region   (result_region),
    .bank_address  (result_address),
    .bank_data     (result_data),
    .slab_wr_done  (slab_wr_done),
    .res_avail     (res_avail),
    .res_req       (res_req),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .busy          (out_buf_busy)
  );

  lane_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .lane_id          (lane_id),
    .ring_din         (ring_din),
    .ring_din_valid   (ring_din_valid),
    .ring_dout        (ring_dout),
    .ring_dout_valid  (ring_dout_valid),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .shadow_weights   (shadow_weights),
    .shadow_threshold (shadow_threshold),
    .busy             (ring_busy)
  );

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= in_buf_busy | fetch_busy | bank_busy | window_busy | sad_busy |
                   select_busy | blend_busy | out_buf_busy | ring_busy;
    end
  end

endmodule
