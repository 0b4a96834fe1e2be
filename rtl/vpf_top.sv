// ---------------------------------------------------------------------------
// vpf_top.sv : volume persistence filter, top level
// ---------------------------------------------------------------------------
module vpf_top
  import vpf_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic [255:0] vol_tdata,
  input  logic         vol_tvalid,
  input  logic         vol_tlast,
  input  logic         vol_tuser,
  output logic         vol_tready,

  input  logic [255:0] fill_tdata,
  input  logic         fill_tvalid,
  input  logic         fill_tlast,
  input  logic         fill_tuser,
  output logic         fill_tready,

  output logic [255:0] filt_tdata,
  output logic         filt_tvalid,
  output logic         filt_tlast,
  output logic         filt_tuser,
  input  logic         filt_tready,

  output logic [255:0] spill_tdata,
  output logic         spill_tvalid,
  output logic         spill_tlast,
  output logic         spill_tuser,
  input  logic         spill_tready,

  input  logic [15:0]  ring_din,
  input  logic         ring_din_valid,
  output logic [15:0]  ring_dout,
  output logic         ring_dout_valid,

  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  // Partition column of each lane in the floorplan, lane 0 on the right.
  // The broadcast copies and the gather stages are kept one for each column.
  localparam int                    COLUMNS     = 4;
  localparam logic [LANES-1:0][1:0] LANE_COLUMN = {2'd2, 2'd3, 2'd3, 2'd2, 2'd0, 2'd1, 2'd1, 2'd0};

  // Clocks, resets and activity
  logic                                 rst_sync_n;
  logic                                 core_reset_n;
  logic                                 ring_reset_n;
  logic [LANES-1:0]                     lane_clk;
  logic                                 stream_enable;
  logic                                 clocks_stopped;
  logic                                 activity;
  logic                                 vol_active;
  logic                                 fill_active;
  logic                                 spill_active;
  logic                                 out_active;
  logic                                 credits_home;
  logic                                 ring_busy;

  // Brick broadcast and sequence
  logic [LANES-1:0]                     bin_valid;
  logic [COLUMNS-1:0][PACKED_BITS-1:0]  bin_data;
  logic [COLUMNS-1:0][INFO_BITS-1:0]    bin_info;
  logic [LANES-1:0]                     bin_free;
  logic                                 seq_push;
  logic [2:0]                           seq_lane;
  logic                                 seq_volume_start;

  // Crossbar
  logic [LANES-1:0][2:0]                xslot;
  logic [LANES-1:0]                     xreq_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]   xreq_data;
  logic [LANES-1:0]                     xrsp_valid;
  logic [LANES-1:0][RETURN_BITS-1:0]    xrsp_data;
  logic [LANES-1:0]                     breq_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]   breq_data;
  logic [LANES-1:0]                     brsp_valid;
  logic [LANES-1:0][RETURN_BITS-1:0]    brsp_data;
  logic [LANES-1:0]                     hub_xreq_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]   hub_xreq_data;
  logic [LANES-1:0]                     hub_brsp_valid;
  logic [LANES-1:0][RETURN_BITS-1:0]    hub_brsp_data;

  // Slab barriers
  logic [LANES-1:0][2:0]                slab_hist;
  logic [LANES-1:0][2:0]                slab_reads;
  logic [2:0]                           results_count;
  logic [LANES-1:0]                     slab_rd_done;
  logic [LANES-1:0]                     slab_wr_done;
  logic                                 fill_done;
  logic [2:0]                           spill_tag;
  logic                                 prefill_done;

  // Results
  logic [LANES-1:0]                     res_avail;
  logic [LANES-1:0]                     res_req;
  logic [LANES-1:0]                     res_valid;
  logic [LANES-1:0][PACKED_BITS-1:0]    res_data;

  // DMA
  logic [LANES-1:0]                     hdma_valid;
  logic [LANES-1:0]                     hdma_write;
  logic [LANES-1:0][DMA_ADDR_BITS-1:0]  hdma_addr;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]    hfill_data;
  logic [LANES-1:0]                     hspill_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]      hspill_data;

  // Geometry
  logic [1:0]                           shadow_nx;
  logic [6:0]                           shadow_ny;
  logic [15:0]                          shadow_ns;
  logic [2:0]                           geom_write_ptr;
  logic [3:0][1:0]                      geom_nx;
  logic [3:0][6:0]                      geom_ny;
  logic [3:0][15:0]                     geom_ns_last;

  // Take-up
  logic                                 commit_request;
  logic                                 commit_taken;
  logic                                 commit_busy;
  logic [LANES-1:0]                     take_done;

  // Lane status, ring chain and scan
  logic [LANES-1:0]                     lane_busy;
  logic [LANES:0][15:0]                 ring_chain;
  logic [LANES:0]                       ring_chain_valid;
  logic [LANES-1:0][4:0]                lane_scan_in;
  logic [LANES-1:0][4:0]                lane_scan_out;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  assign activity = vol_active | fill_active | spill_active | out_active | !credits_home | ring_busy;

  top_clocks u_clocks (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .activity       (activity),
    .lane_busy      (lane_busy),
    .rst_sync_n     (rst_sync_n),
    .core_reset_n   (core_reset_n),
    .ring_reset_n   (ring_reset_n),
    .lane_clk       (lane_clk),
    .stream_enable  (stream_enable),
    .clocks_stopped (clocks_stopped)
  );

  // ---------------------------------------------------------------------------
  // Volume input
  // ---------------------------------------------------------------------------
  top_in #(
    .COLUMNS     (COLUMNS),
    .LANE_COLUMN (LANE_COLUMN)
  ) u_in (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .rst_sync_n       (rst_sync_n),
    .stream_enable    (stream_enable),
    .vol_tdata        (vol_tdata),
    .vol_tvalid       (vol_tvalid),
    .vol_tuser        (vol_tuser),
    .vol_tready       (vol_tready),
    .geom_write_ptr   (geom_write_ptr),
    .geom_nx          (geom_nx),
    .geom_ny          (geom_ny),
    .geom_ns_last     (geom_ns_last),
    .commit_request   (commit_request),
    .commit_taken     (commit_taken),
    .commit_busy      (commit_busy),
    .take_done        (take_done),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .bin_info         (bin_info),
    .bin_free         (bin_free),
    .seq_push         (seq_push),
    .seq_lane         (seq_lane),
    .seq_volume_start (seq_volume_start),
    .active           (vol_active),
    .credits_home     (credits_home)
  );

  // ---------------------------------------------------------------------------
  // Crossbar wire stages
  // ---------------------------------------------------------------------------
  // Each partition's request and bank return pass one register in the band
  // below its column before they reach the hub rotators, so that no hop
  // carries both the wire from the upper row and the rotator.
  top_xbar_stage u_xbar_stage0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[0]),
    .request_data_in   (xreq_data[0]),
    .request_valid_out (hub_xreq_valid[0]),
    .request_data_out  (hub_xreq_data[0]),
    .return_valid_in   (brsp_valid[0]),
    .return_data_in    (brsp_data[0]),
    .return_valid_out  (hub_brsp_valid[0]),
    .return_data_out   (hub_brsp_data[0])
  );

  top_xbar_stage u_xbar_stage1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[1]),
    .request_data_in   (xreq_data[1]),
    .request_valid_out (hub_xreq_valid[1]),
    .request_data_out  (hub_xreq_data[1]),
    .return_valid_in   (brsp_valid[1]),
    .return_data_in    (brsp_data[1]),
    .return_valid_out  (hub_brsp_valid[1]),
    .return_data_out   (hub_brsp_data[1])
  );

  top_xbar_stage u_xbar_stage2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[2]),
    .request_data_in   (xreq_data[2]),
    .request_valid_out (hub_xreq_valid[2]),
    .request_data_out  (hub_xreq_data[2]),
    .return_valid_in   (brsp_valid[2]),
    .return_data_in    (brsp_data[2]),
    .return_valid_out  (hub_brsp_valid[2]),
    .return_data_out   (hub_brsp_data[2])
  );

  top_xbar_stage u_xbar_stage3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[3]),
    .request_data_in   (xreq_data[3]),
    .request_valid_out (hub_xreq_valid[3]),
    .request_data_out  (hub_xreq_data[3]),
    .return_valid_in   (brsp_valid[3]),
    .return_data_in    (brsp_data[3]),
    .return_valid_out  (hub_brsp_valid[3]),
    .return_data_out   (hub_brsp_data[3])
  );

  top_xbar_stage u_xbar_stage4 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[4]),
    .request_data_in   (xreq_data[4]),
    .request_valid_out (hub_xreq_valid[4]),
    .request_data_out  (hub_xreq_data[4]),
    .return_valid_in   (brsp_valid[4]),
    .return_data_in    (brsp_data[4]),
    .return_valid_out  (hub_brsp_valid[4]),
    .return_data_out   (hub_brsp_data[4])
  );

  top_xbar_stage u_xbar_stage5 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[5]),
    .request_data_in   (xreq_data[5]),
    .request_valid_out (hub_xreq_valid[5]),
    .request_data_out  (hub_xreq_data[5]),
    .return_valid_in   (brsp_valid[5]),
    .return_data_in    (brsp_data[5]),
    .return_valid_out  (hub_brsp_valid[5]),
    .return_data_out   (hub_brsp_data[5])
  );

  top_xbar_stage u_xbar_stage6 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[6]),
    .request_data_in   (xreq_data[6]),
    .request_valid_out (hub_xreq_valid[6]),
    .request_data_out  (hub_xreq_data[6]),
    .return_valid_in   (brsp_valid[6]),
    .return_data_in    (brsp_data[6]),
    .return_valid_out  (hub_brsp_valid[6]),
    .return_data_out   (hub_brsp_data[6])
  );

  top_xbar_stage u_xbar_stage7 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .request_valid_in  (xreq_valid[7]),
    .request_data_in   (xreq_data[7]),
    .request_valid_out (hub_xreq_valid[7]),
    .request_data_out  (hub_xreq_data[7]),
    .return_valid_in   (brsp_valid[7]),
    .return_data_in    (brsp_data[7]),
    .return_valid_out  (hub_brsp_valid[7]),
    .return_data_out   (hub_brsp_data[7])
  );

  // ---------------------------------------------------------------------------
  // Crossbar hub
  // ---------------------------------------------------------------------------
  top_xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .xslot      (xslot),
    .xreq_valid (hub_xreq_valid),
    .xreq_data  (hub_xreq_data),
    .breq_valid (breq_valid),
    .breq_data  (breq_data),
    .brsp_valid (hub_brsp_valid),
    .brsp_data  (hub_brsp_data),
    .xrsp_valid (xrsp_valid),
    .xrsp_data  (xrsp_data)
  );

  // ---------------------------------------------------------------------------
  // Filtered output
  // ---------------------------------------------------------------------------
  top_out #(
    .COLUMNS     (COLUMNS),
    .LANE_COLUMN (LANE_COLUMN)
  ) u_out (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .rst_sync_n       (rst_sync_n),
    .seq_push         (seq_push),
    .seq_lane         (seq_lane),
    .seq_volume_start (seq_volume_start),
    .res_avail        (res_avail),
    .res_req          (res_req),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .filt_tdata       (filt_tdata),
    .filt_tvalid      (filt_tvalid),
    .filt_tlast       (filt_tlast),
    .filt_tuser       (filt_tuser),
    .filt_tready      (filt_tready),
    .active           (out_active)
  );

  // ---------------------------------------------------------------------------
  // Fill and spill
  // ---------------------------------------------------------------------------
  top_dma #(
    .COLUMNS     (COLUMNS),
    .LANE_COLUMN (LANE_COLUMN)
  ) u_dma (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_sync_n     (rst_sync_n),
    .stream_enable  (stream_enable),
    .fill_tdata     (fill_tdata),
    .fill_tvalid    (fill_tvalid),
    .fill_tuser     (fill_tuser),
    .fill_tready    (fill_tready),
    .spill_tdata    (spill_tdata),
    .spill_tvalid   (spill_tvalid),
    .spill_tlast    (spill_tlast),
    .spill_tuser    (spill_tuser),
    .spill_tready   (spill_tready),
    .shadow_nx      (shadow_nx),
    .shadow_ny      (shadow_ny),
    .shadow_ns      (shadow_ns),
    .geom_write_ptr (geom_write_ptr),
    .geom_nx        (geom_nx),
    .geom_ny        (geom_ny),
    .geom_ns_last   (geom_ns_last),
    .results_count  (results_count),
    .fill_done      (fill_done),
    .spill_tag      (spill_tag),
    .hdma_valid     (hdma_valid),
    .hdma_write     (hdma_write),
    .hdma_addr      (hdma_addr),
    .hfill_data     (hfill_data),
    .hspill_valid   (hspill_valid),
    .hspill_data    (hspill_data),
    .fill_active    (fill_active),
    .spill_active   (spill_active)
  );

  // ---------------------------------------------------------------------------
  // Slab barriers
  // ---------------------------------------------------------------------------
  top_slab u_slab (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .fill_done     (fill_done),
    .spill_tag     (spill_tag),
    .slab_rd_done  (slab_rd_done),
    .slab_wr_done  (slab_wr_done),
    .slab_hist     (slab_hist),
    .slab_reads    (slab_reads),
    .results_count (results_count),
    .prefill_done  (prefill_done)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  top_ring u_ring (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .chain_out       (ring_chain[0]),
    .chain_out_valid (ring_chain_valid[0]),
    .chain_in        (ring_chain[LANES]),
    .chain_in_valid  (ring_chain_valid[LANES]),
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

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  // Chains 0 to 31 are the lanes' clk chains. Chain 32 is the ring_clk chain,
  // threaded through every lane in order.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_scan
    assign lane_scan_in[lane][3:0] = scan_in[4*lane +: 4];
    assign scan_out[4*lane +: 4]   = lane_scan_out[lane][3:0];
    if (lane == 0) begin : g_head
      assign lane_scan_in[lane][4] = scan_in[32];
    end else begin : g_link
      assign lane_scan_in[lane][4] = lane_scan_out[lane-1][4];
    end
  end

  assign scan_out[32] = lane_scan_out[LANES-1][4];

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  vpf_lane u_lane0 (
    .clk             (lane_clk[0]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd0),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[0]),
    .scan_out        (lane_scan_out[0]),
    .bin_valid       (bin_valid[0]),
    .bin_data        (bin_data[LANE_COLUMN[0]]),
    .bin_info        (bin_info[LANE_COLUMN[0]]),
    .bin_free        (bin_free[0]),
    .xslot           (xslot[0]),
    .xreq_valid      (xreq_valid[0]),
    .xreq_data       (xreq_data[0]),
    .xrsp_valid      (xrsp_valid[0]),
    .xrsp_data       (xrsp_data[0]),
    .breq_valid      (breq_valid[0]),
    .breq_data       (breq_data[0]),
    .brsp_valid      (brsp_valid[0]),
    .brsp_data       (brsp_data[0]),
    .slab_hist       (slab_hist[0]),
    .slab_reads      (slab_reads[0]),
    .slab_rd_done    (slab_rd_done[0]),
    .slab_wr_done    (slab_wr_done[0]),
    .res_avail       (res_avail[0]),
    .res_req         (res_req[0]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[0]),
    .hdma_valid      (hdma_valid[0]),
    .hdma_write      (hdma_write[0]),
    .hdma_addr       (hdma_addr[0]),
    .hfill_data      (hfill_data[LANE_COLUMN[0]]),
    .hspill_valid    (hspill_valid[0]),
    .hspill_data     (hspill_data[0]),
    .take_done       (take_done[0]),
    .lane_busy       (lane_busy[0]),
    .ring_din        (ring_chain[0]),
    .ring_din_valid  (ring_chain_valid[0]),
    .ring_dout       (ring_chain[1]),
    .ring_dout_valid (ring_chain_valid[1])
  );

  vpf_lane u_lane1 (
    .clk             (lane_clk[1]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd1),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[1]),
    .scan_out        (lane_scan_out[1]),
    .bin_valid       (bin_valid[1]),
    .bin_data        (bin_data[LANE_COLUMN[1]]),
    .bin_info        (bin_info[LANE_COLUMN[1]]),
    .bin_free        (bin_free[1]),
    .xslot           (xslot[1]),
    .xreq_valid      (xreq_valid[1]),
    .xreq_data       (xreq_data[1]),
    .xrsp_valid      (xrsp_valid[1]),
    .xrsp_data       (xrsp_data[1]),
    .breq_valid      (breq_valid[1]),
    .breq_data       (breq_data[1]),
    .brsp_valid      (brsp_valid[1]),
    .brsp_data       (brsp_data[1]),
    .slab_hist       (slab_hist[1]),
    .slab_reads      (slab_reads[1]),
    .slab_rd_done    (slab_rd_done[1]),
    .slab_wr_done    (slab_wr_done[1]),
    .res_avail       (res_avail[1]),
    .res_req         (res_req[1]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[1]),
    .hdma_valid      (hdma_valid[1]),
    .hdma_write      (hdma_write[1]),
    .hdma_addr       (hdma_addr[1]),
    .hfill_data      (hfill_data[LANE_COLUMN[1]]),
    .hspill_valid    (hspill_valid[1]),
    .hspill_data     (hspill_data[1]),
    .take_done       (take_done[1]),
    .lane_busy       (lane_busy[1]),
    .ring_din        (ring_chain[1]),
    .ring_din_valid  (ring_chain_valid[1]),
    .ring_dout       (ring_chain[2]),
    .ring_dout_valid (ring_chain_valid[2])
  );

  vpf_lane u_lane2 (
    .clk             (lane_clk[2]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd2),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[2]),
    .scan_out        (lane_scan_out[2]),
    .bin_valid       (bin_valid[2]),
    .bin_data        (bin_data[LANE_COLUMN[2]]),
    .bin_info        (bin_info[LANE_COLUMN[2]]),
    .bin_free        (bin_free[2]),
    .xslot           (xslot[2]),
    .xreq_valid      (xreq_valid[2]),
    .xreq_data       (xreq_data[2]),
    .xrsp_valid      (xrsp_valid[2]),
    .xrsp_data       (xrsp_data[2]),
    .breq_valid      (breq_valid[2]),
    .breq_data       (breq_data[2]),
    .brsp_valid      (brsp_valid[2]),
    .brsp_data       (brsp_data[2]),
    .slab_hist       (slab_hist[2]),
    .slab_reads      (slab_reads[2]),
    .slab_rd_done    (slab_rd_done[2]),
    .slab_wr_done    (slab_wr_done[2]),
    .res_avail       (res_avail[2]),
    .res_req         (res_req[2]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[2]),
    .hdma_valid      (hdma_valid[2]),
    .hdma_write      (hdma_write[2]),
    .hdma_addr       (hdma_addr[2]),
    .hfill_data      (hfill_data[LANE_COLUMN[2]]),
    .hspill_valid    (hspill_valid[2]),
    .hspill_data     (hspill_data[2]),
    .take_done       (take_done[2]),
    .lane_busy       (lane_busy[2]),
    .ring_din        (ring_chain[2]),
    .ring_din_valid  (ring_chain_valid[2]),
    .ring_dout       (ring_chain[3]),
    .ring_dout_valid (ring_chain_valid[3])
  );

  vpf_lane u_lane3 (
    .clk             (lane_clk[3]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd3),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[3]),
    .scan_out        (lane_scan_out[3]),
    .bin_valid       (bin_valid[3]),
    .bin_data        (bin_data[LANE_COLUMN[3]]),
    .bin_info        (bin_info[LANE_COLUMN[3]]),
    .bin_free        (bin_free[3]),
    .xslot           (xslot[3]),
    .xreq_valid      (xreq_valid[3]),
    .xreq_data       (xreq_data[3]),
    .xrsp_valid      (xrsp_valid[3]),
    .xrsp_data       (xrsp_data[3]),
    .breq_valid      (breq_valid[3]),
    .breq_data       (breq_data[3]),
    .brsp_valid      (brsp_valid[3]),
    .brsp_data       (brsp_data[3]),
    .slab_hist       (slab_hist[3]),
    .slab_reads      (slab_reads[3]),
    .slab_rd_done    (slab_rd_done[3]),
    .slab_wr_done    (slab_wr_done[3]),
    .res_avail       (res_avail[3]),
    .res_req         (res_req[3]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[3]),
    .hdma_valid      (hdma_valid[3]),
    .hdma_write      (hdma_write[3]),
    .hdma_addr       (hdma_addr[3]),
    .hfill_data      (hfill_data[LANE_COLUMN[3]]),
    .hspill_valid    (hspill_valid[3]),
    .hspill_data     (hspill_data[3]),
    .take_done       (take_done[3]),
    .lane_busy       (lane_busy[3]),
    .ring_din        (ring_chain[3]),
    .ring_din_valid  (ring_chain_valid[3]),
    .ring_dout       (ring_chain[4]),
    .ring_dout_valid (ring_chain_valid[4])
  );

  vpf_lane u_lane4 (
    .clk             (lane_clk[4]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd4),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[4]),
    .scan_out        (lane_scan_out[4]),
    .bin_valid       (bin_valid[4]),
    .bin_data        (bin_data[LANE_COLUMN[4]]),
    .bin_info        (bin_info[LANE_COLUMN[4]]),
    .bin_free        (bin_free[4]),
    .xslot           (xslot[4]),
    .xreq_valid      (xreq_valid[4]),
    .xreq_data       (xreq_data[4]),
    .xrsp_valid      (xrsp_valid[4]),
    .xrsp_data       (xrsp_data[4]),
    .breq_valid      (breq_valid[4]),
    .breq_data       (breq_data[4]),
    .brsp_valid      (brsp_valid[4]),
    .brsp_data       (brsp_data[4]),
    .slab_hist       (slab_hist[4]),
    .slab_reads      (slab_reads[4]),
    .slab_rd_done    (slab_rd_done[4]),
    .slab_wr_done    (slab_wr_done[4]),
    .res_avail       (res_avail[4]),
    .res_req         (res_req[4]),
    .res_valid       (res_valid[4]),
    .res_data        (res_data[4]),
    .hdma_valid      (hdma_valid[4]),
    .hdma_write      (hdma_write[4]),
    .hdma_addr       (hdma_addr[4]),
    .hfill_data      (hfill_data[LANE_COLUMN[4]]),
    .hspill_valid    (hspill_valid[4]),
    .hspill_data     (hspill_data[4]),
    .take_done       (take_done[4]),
    .lane_busy       (lane_busy[4]),
    .ring_din        (ring_chain[4]),
    .ring_din_valid  (ring_chain_valid[4]),
    .ring_dout       (ring_chain[5]),
    .ring_dout_valid (ring_chain_valid[5])
  );

  vpf_lane u_lane5 (
    .clk             (lane_clk[5]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd5),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[5]),
    .scan_out        (lane_scan_out[5]),
    .bin_valid       (bin_valid[5]),
    .bin_data        (bin_data[LANE_COLUMN[5]]),
    .bin_info        (bin_info[LANE_COLUMN[5]]),
    .bin_free        (bin_free[5]),
    .xslot           (xslot[5]),
    .xreq_valid      (xreq_valid[5]),
    .xreq_data       (xreq_data[5]),
    .xrsp_valid      (xrsp_valid[5]),
    .xrsp_data       (xrsp_data[5]),
    .breq_valid      (breq_valid[5]),
    .breq_data       (breq_data[5]),
    .brsp_valid      (brsp_valid[5]),
    .brsp_data       (brsp_data[5]),
    .slab_hist       (slab_hist[5]),
    .slab_reads      (slab_reads[5]),
    .slab_rd_done    (slab_rd_done[5]),
    .slab_wr_done    (slab_wr_done[5]),
    .res_avail       (res_avail[5]),
    .res_req         (res_req[5]),
    .res_valid       (res_valid[5]),
    .res_data        (res_data[5]),
    .hdma_valid      (hdma_valid[5]),
    .hdma_write      (hdma_write[5]),
    .hdma_addr       (hdma_addr[5]),
    .hfill_data      (hfill_data[LANE_COLUMN[5]]),
    .hspill_valid    (hspill_valid[5]),
    .hspill_data     (hspill_data[5]),
    .take_done       (take_done[5]),
    .lane_busy       (lane_busy[5]),
    .ring_din        (ring_chain[5]),
    .ring_din_valid  (ring_chain_valid[5]),
    .ring_dout       (ring_chain[6]),
    .ring_dout_valid (ring_chain_valid[6])
  );

  vpf_lane u_lane6 (
    .clk             (lane_clk[6]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd6),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[6]),
    .scan_out        (lane_scan_out[6]),
    .bin_valid       (bin_valid[6]),
    .bin_data        (bin_data[LANE_COLUMN[6]]),
    .bin_info        (bin_info[LANE_COLUMN[6]]),
    .bin_free        (bin_free[6]),
    .xslot           (xslot[6]),
    .xreq_valid      (xreq_valid[6]),
    .xreq_data       (xreq_data[6]),
    .xrsp_valid      (xrsp_valid[6]),
    .xrsp_data       (xrsp_data[6]),
    .breq_valid      (breq_valid[6]),
    .breq_data       (breq_data[6]),
    .brsp_valid      (brsp_valid[6]),
    .brsp_data       (brsp_data[6]),
    .slab_hist       (slab_hist[6]),
    .slab_reads      (slab_reads[6]),
    .slab_rd_done    (slab_rd_done[6]),
    .slab_wr_done    (slab_wr_done[6]),
    .res_avail       (res_avail[6]),
    .res_req         (res_req[6]),
    .res_valid       (res_valid[6]),
    .res_data        (res_data[6]),
    .hdma_valid      (hdma_valid[6]),
    .hdma_write      (hdma_write[6]),
    .hdma_addr       (hdma_addr[6]),
    .hfill_data      (hfill_data[LANE_COLUMN[6]]),
    .hspill_valid    (hspill_valid[6]),
    .hspill_data     (hspill_data[6]),
    .take_done       (take_done[6]),
    .lane_busy       (lane_busy[6]),
    .ring_din        (ring_chain[6]),
    .ring_din_valid  (ring_chain_valid[6]),
    .ring_dout       (ring_chain[7]),
    .ring_dout_valid (ring_chain_valid[7])
  );

  vpf_lane u_lane7 (
    .clk             (lane_clk[7]),
    .ring_clk        (ring_clk),
    .rst_n           (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .lane_id         (3'd7),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in[7]),
    .scan_out        (lane_scan_out[7]),
    .bin_valid       (bin_valid[7]),
    .bin_data        (bin_data[LANE_COLUMN[7]]),
    .bin_info        (bin_info[LANE_COLUMN[7]]),
    .bin_free        (bin_free[7]),
    .xslot           (xslot[7]),
    .xreq_valid      (xreq_valid[7]),
    .xreq_data       (xreq_data[7]),
    .xrsp_valid      (xrsp_valid[7]),
    .xrsp_data       (xrsp_data[7]),
    .breq_valid      (breq_valid[7]),
    .breq_data       (breq_data[7]),
    .brsp_valid      (brsp_valid[7]),
    .brsp_data       (brsp_data[7]),
    .slab_hist       (slab_hist[7]),
    .slab_reads      (slab_reads[7]),
    .slab_rd_done    (slab_rd_done[7]),
    .slab_wr_done    (slab_wr_done[7]),
    .res_avail       (res_avail[7]),
    .res_req         (res_req[7]),
    .res_valid       (res_valid[7]),
    .res_data        (res_data[7]),
    .hdma_valid      (hdma_valid[7]),
    .hdma_write      (hdma_write[7]),
    .hdma_addr       (hdma_addr[7]),
    .hfill_data      (hfill_data[LANE_COLUMN[7]]),
    .hspill_valid    (hspill_valid[7]),
    .hspill_data     (hspill_data[7]),
    .take_done       (take_done[7]),
    .lane_busy       (lane_busy[7]),
    .ring_din        (ring_chain[7]),
    .ring_din_valid  (ring_chain_valid[7]),
    .ring_dout       (ring_chain[8]),
    .ring_dout_valid (ring_chain_valid[8])
  );

  // ---------------------------------------------------------------------------
  // Crossbar round-trip assertions
  // ---------------------------------------------------------------------------
  // Each return must reach a partition's xrsp_valid exactly PORT_ROUND_TRIP
  // cycles after its request left xreq_valid, whatever the bank. A cycle is
  // checked only when core_reset_n was high both then and PORT_ROUND_TRIP + 1
  // cycles before. The shortest core reset is longer than that span, and a
  // reset inside it drops the request. The checks start CHECK_START edges
  // into a run, after the first core reset of every bench run, because a run
  // can start from a random state in which the hub and the banks disagree.
  localparam int PORT_ROUND_TRIP = 3 + 2 * HUB_STAGES;
  localparam int CHECK_START     = 64;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round_trip
    always_ff @(posedge clk) begin
      if (core_reset_n && $past(core_reset_n, PORT_ROUND_TRIP + 1) && $past(1'b1, CHECK_START)) begin
        if ($past(xreq_valid[lane], PORT_ROUND_TRIP)) begin
          return_on_time: assert (xrsp_valid[lane]);
        end
        if (xrsp_valid[lane]) begin
          return_expected: assert ($past(xreq_valid[lane], PORT_ROUND_TRIP));
        end
      end
    end
  end

endmodule
