// ---------------------------------------------------------------------------
// tb_top_reset.sv : handshake outputs at a core reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_reset;
  import vpf_pkg::*;

  localparam int                    COLUMNS     = 4;
  localparam logic [LANES-1:0][1:0] LANE_COLUMN = {2'd2, 2'd3, 2'd3, 2'd2, 2'd0, 2'd1, 2'd1, 2'd0};

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #0.5 clk      = !clk;
  always #5.0 ring_clk = !ring_clk;

  // Streams
  logic [BEAT_BITS-1:0] vol_tdata;
  logic                 vol_tvalid;
  logic                 vol_tuser;
  logic                 vol_tready;
  logic [BEAT_BITS-1:0] fill_tdata;
  logic                 fill_tvalid;
  logic                 fill_tuser;
  logic                 fill_tready;
  logic [BEAT_BITS-1:0] filt_tdata;
  logic                 filt_tvalid;
  logic                 filt_tlast;
  logic                 filt_tuser;
  logic                 filt_tready;
  logic [BEAT_BITS-1:0] spill_tdata;
  logic                 spill_tvalid;
  logic                 spill_tlast;
  logic                 spill_tuser;
  logic                 spill_tready;

  // Internal links
  logic                                rst_sync_n;
  logic                                core_reset_n;
  logic                                ring_reset_n;
  logic [LANES-1:0]                    lane_clk;
  logic                                stream_enable;
  logic                                clocks_stopped;
  logic                                vol_active;
  logic                                fill_active;
  logic                                spill_active;
  logic                                out_active;
  logic                                credits_home;
  logic [LANES-1:0]                    bin_valid;
  logic [COLUMNS-1:0][PACKED_BITS-1:0] bin_data;
  logic [COLUMNS-1:0][INFO_BITS-1:0]   bin_info;
  logic [LANES-1:0]                    bin_free;
  logic                                seq_push;
  logic [2:0]                          seq_lane;
  logic                                seq_volume_start;
  logic [LANES-1:0]                    res_avail;
  logic [LANES-1:0]                    res_req;
  logic [LANES-1:0]                    res_valid;
  logic [LANES-1:0][PACKED_BITS-1:0]   res_data;
  logic [2:0]                          geom_write_ptr;
  logic [3:0][1:0]                     geom_nx;
  logic [3:0][6:0]                     geom_ny;
  logic [3:0][15:0]                    geom_ns_last;
  logic                                commit_taken;
  logic                                commit_busy;
  logic [2:0]                          slab_hist;
  logic [2:0]                          slab_reads;
  logic [2:0]                          results_count;
  logic                                fill_done;
  logic [2:0]                          spill_tag;
  logic                                prefill_done;
  logic [LANES-1:0]                    hdma_valid;
  logic [LANES-1:0]                    hdma_write;
  logic [LANES-1:0][DMA_ADDR_BITS-1:0] hdma_addr;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]   hfill_data;
  logic [LANES-1:0]                    hspill_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]     hspill_data;
  logic [LANES-1:0]                    slab_done;

  top_clocks u_clocks (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .activity       (vol_active | fill_active | spill_active | out_active | !credits_home),
    .lane_busy      ('0),
    .rst_sync_n     (rst_sync_n),
    .core_reset_n   (core_reset_n),
    .ring_reset_n   (ring_reset_n),
    .lane_clk       (lane_clk),
    .stream_enable  (stream_enable),
    .clocks_stopped (clocks_stopped)
  );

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
    .commit_request   (1'b0),
    .commit_taken     (commit_taken),
    .commit_busy      (commit_busy),
    .take_done        ('0),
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
    .shadow_nx      (2'd0),
    .shadow_ny      (7'd1),
    .shadow_ns      (16'd1),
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

  top_slab u_slab (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .fill_done     (fill_done),
    .spill_tag     (spill_tag),
    .slab_rd_done  (slab_done),
    .slab_wr_done  (slab_done),
    .slab_hist     (slab_hist),
    .slab_reads    (slab_reads),
    .results_count (results_count),
    .prefill_done  (prefill_done)
  );

  // ---------------------------------------------------------------------------
  // Lane models
  // ---------------------------------------------------------------------------
  // A slab of eight bricks gives each lane one brick. A lane answers it with
  // its credit, one result brick and its slab pulses, and serves DMA commands
  // with the fixed spill latency. Data are not checked here.
  int               lane_beats [LANES];
  int               lane_delay [LANES];
  int               result_beat [LANES];
  logic [LANES-1:0] req_delay1;
  logic [LANES-1:0] req_delay2;
  logic [LANES-1:0] dma_read1;
  logic [LANES-1:0] dma_read2;

  always @(posedge lane_clk[0] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bin_free     <= '0;
      res_avail    <= '0;
      res_valid    <= '0;
      slab_done    <= '0;
      req_delay1   <= '0;
      req_delay2   <= '0;
      dma_read1    <= '0;
      dma_read2    <= '0;
      hspill_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_beats[lane]  = 0;
        lane_delay[lane]  = 0;
        result_beat[lane] = 0;
      end
    end else begin
      bin_free  <= '0;
      res_avail <= '0;
      slab_done <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bin_valid[lane]) begin
          lane_beats[lane]++;
          if (lane_beats[lane] % 4 == 0) begin
            lane_delay[lane] = 12;
          end
        end
        if (lane_delay[lane] > 0) begin
          lane_delay[lane]--;
          if (lane_delay[lane] == 0) begin
            bin_free[lane]  <= 1'b1;
            res_avail[lane] <= 1'b1;
            slab_done[lane] <= 1'b1;
          end
        end
        res_valid[lane] <= 1'b0;
        if (req_delay2[lane]) begin
          result_beat[lane] = 4;
        end
        if (result_beat[lane] > 0) begin
          res_valid[lane] <= 1'b1;
          res_data[lane]  <= PACKED_BITS'(result_beat[lane]);
          result_beat[lane]--;
        end
      end
      req_delay1   <= res_req;
      req_delay2   <= req_delay1;
      dma_read1    <= hdma_valid & ~hdma_write;
      dma_read2    <= dma_read1;
      hspill_valid <= dma_read2;
      for (int lane = 0; lane < LANES; lane++) begin
        hspill_data[lane] <= {8{32'h5A5A_0000 + lane}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------
  int vol_sent;
  int fill_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      vol_tvalid  <= 1'b0;
      fill_tvalid <= 1'b0;
      vol_sent    = 0;
      fill_sent   = 0;
    end else begin
      if (vol_tvalid && vol_tready) begin
        vol_sent++;
      end
      if (fill_tvalid && fill_tready) begin
        fill_sent++;
      end
      vol_tvalid  <= (vol_sent < 32);
      vol_tuser   <= (vol_sent == 0);
      vol_tdata   <= {8{32'(vol_sent)}};
      fill_tvalid <= (fill_sent < 32);
      fill_tuser  <= (fill_sent == 0);
      fill_tdata  <= {8{32'(fill_sent)}};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int errors;

  // From the instant rst_n falls no handshake output may be high.
  always @(negedge rst_n) begin
    #0.001;
    if (vol_tready !== 1'b0 || fill_tready !== 1'b0 || filt_tvalid !== 1'b0 || spill_tvalid !== 1'b0) begin
      $error("%t: handshake outputs %b %b %b %b just after rst_n fell", $time,
             vol_tready, fill_tready, filt_tvalid, spill_tvalid);
      errors++;
    end
  end

  // While rst_n is low, and until two partition edges after the staged reset
  // is released, no tready may be high; no tvalid may be high in reset.
  int edges_since_release;

  always @(posedge clk) begin
    #0.05;
    if (!core_reset_n) begin
      edges_since_release = 0;
    end else if (lane_clk[0] === 1'b1) begin
      edges_since_release++;
    end
    if (!rst_n || !core_reset_n) begin
      if (vol_tready !== 1'b0 || fill_tready !== 1'b0 || filt_tvalid !== 1'b0 || spill_tvalid !== 1'b0) begin
        $error("%t: handshake output high in reset", $time);
        errors++;
      end
    end else if (edges_since_release < 2 && (vol_tready !== 1'b0 || fill_tready !== 1'b0)) begin
      $error("%t: tready high %0d partition edges after reset", $time, edges_since_release);
      errors++;
    end
  end

  // Reset asserted at a fraction of the cycle, held for the minimum length
  task automatic core_reset(input real phase, ref logic signal, input string what);
    @(posedge clk);
    #(phase);
    if (signal !== 1'b1) begin
      $error("%s was not high when the reset came", what);
      errors++;
    end
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic wait_high(ref logic signal, input string what);
    int waited;
    waited = 0;
    while (signal !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (signal !== 1'b1) begin
      $error("%s never rose", what);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors       = 0;
    filt_tready  = 1'b0;
    spill_tready = 1'b0;
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;

    // Each output in turn is high when the reset arrives.
    wait_high(fill_tready, "fill_tready");
    core_reset(0.13, fill_tready, "fill_tready");
    wait_high(vol_tready, "vol_tready");
    core_reset(0.71, vol_tready, "vol_tready");
    wait_high(filt_tvalid, "filt_tvalid");
    if (spill_tvalid !== 1'b1) begin
      wait_high(spill_tvalid, "spill_tvalid");
    end
    core_reset(0.42, filt_tvalid, "filt_tvalid");
    wait_high(spill_tvalid, "spill_tvalid");
    core_reset(0.97, spill_tvalid, "spill_tvalid");
    wait_high(filt_tvalid, "filt_tvalid after the last reset");

    if (errors != 0) begin
      $fatal(1, "FAIL top_reset: %0d errors", errors);
    end
    $display("PASS top_reset: handshake outputs low at once for resets at four phases, streams restart");
    $finish;
  end

endmodule
