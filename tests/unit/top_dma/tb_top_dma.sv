// ---------------------------------------------------------------------------
// tb_top_dma.sv : fill gate, spill order and geometry latch
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_dma;
  import vpf_pkg::*;

  localparam int MAX_SLABS = 64;

  // Partition columns of the lanes, as in vpf_top
  localparam int                    COLUMNS     = 4;
  localparam logic [LANES-1:0][1:0] LANE_COLUMN = {2'd2, 2'd3, 2'd3, 2'd2, 2'd0, 2'd1, 2'd1, 2'd0};


  logic clk = 1'b0;
  logic rst_n;
  logic stream_enable;

  logic [BEAT_BITS-1:0]                fill_tdata;
  logic                                fill_tvalid;
  logic                                fill_tuser;
  logic                                fill_tready;
  logic [BEAT_BITS-1:0]                spill_tdata;
  logic                                spill_tvalid;
  logic                                spill_tlast;
  logic                                spill_tuser;
  logic                                spill_tready;
  logic [1:0]                          shadow_nx;
  logic [6:0]                          shadow_ny;
  logic [15:0]                         shadow_ns;
  logic [2:0]                          geom_write_ptr;
  logic [3:0][1:0]                     geom_nx;
  logic [3:0][6:0]                     geom_ny;
  logic [3:0][15:0]                    geom_ns_last;
  logic [2:0]                          results_count;
  logic                                slab_filled;
  logic [2:0]                          spill_tag;
  logic [LANES-1:0]                    hdma_valid;
  logic [LANES-1:0]                    hdma_write;
  logic [LANES-1:0][DMA_ADDR_BITS-1:0] hdma_addr;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]   hfill_data;
  logic [LANES-1:0]                    hspill_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]     hspill_data;
  logic                                fill_active;
  logic                                spill_active;

  top_dma #(
    .COLUMNS     (COLUMNS),
    .LANE_COLUMN (LANE_COLUMN)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sync_n     (rst_n),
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
    .fill_done      (slab_filled),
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

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Volume plan
  // ---------------------------------------------------------------------------
  int volumes;
  int vol_nx      [$];
  int vol_ny      [$];
  int vol_ns      [$];
  int slab_nx     [$];
  int slab_ny     [$];
  int slab_volume [$];
  int slab_index  [$];
  int loop_mode;
  int errors;

  function automatic int clamp_ny(int nx, int ny);
    return (ny > 512 / nx) ? 512 / nx : ny;
  endfunction

  function automatic int nx_code(int nx);
    return (nx == 8) ? 0 : (nx == 16) ? 1 : 2;
  endfunction

  function automatic int home_bank(int slab, int brick);
    int bx;
    int by;
    bx = brick % slab_nx[slab];
    by = brick / slab_nx[slab];
    return (bx + 3 * by) % LANES;
  endfunction

  function automatic int home_slot(int slab, int brick);
    int bx;
    int by;
    bx = brick % slab_nx[slab];
    by = brick / slab_nx[slab];
    return by * (slab_nx[slab] / 8) + bx / 8;
  endfunction

  function automatic int hist_region(int slab);
    return (3 - (slab % 3)) % 3;
  endfunction

  function automatic int result_region(int slab);
    return (4 - (slab % 3)) % 3;
  endfunction

  function automatic logic [BEAT_BITS-1:0] result_word(int slab, int brick, int z);
    return {32'hC0DE_0000 + slab, 32'(brick), 32'(z), 32'(slab * 7919 + brick * 31 + z),
            32'(slab ^ 32'h5A5A), 32'(brick * 3), 32'(z + 17), 32'(slab + brick + z)};
  endfunction

  function automatic logic [BEAT_BITS-1:0] fresh_word(int slab, int brick, int z);
    return {32'hF111_0000 + slab, 32'(brick), 32'(z), $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int slab_bricks(int slab);
    return slab_nx[slab] * slab_ny[slab];
  endfunction

  // ---------------------------------------------------------------------------
  // Bank models: input flop, SRAM, output flop
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] memory   [LANES][3][256];
  bit                   unspilled[LANES][3][256];

  logic [LANES-1:0]                    bank_in_valid_q;
  logic [LANES-1:0]                    bank_in_write_q;
  logic [LANES-1:0][DMA_ADDR_BITS-1:0] bank_in_addr_q;
  logic [BEAT_BITS-1:0]                bank_in_data_q [LANES];
  logic [LANES-1:0]                    bank_ram_valid_q;
  logic [BEAT_BITS-1:0]                bank_ram_data_q [LANES];

  always @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      int region;
      int address;
      region  = bank_in_addr_q[bank][9:8];
      address = bank_in_addr_q[bank][7:0];
      bank_ram_valid_q[bank] <= rst_n && bank_in_valid_q[bank] && !bank_in_write_q[bank];
      if (rst_n && bank_in_valid_q[bank]) begin
        if (region > 2) begin
          $error("bank %0d: DMA command to region %0d", bank, region);
          errors++;
        end else if (bank_in_write_q[bank]) begin
          if (unspilled[bank][region][address]) begin
            $error("bank %0d: fill write to region %0d address %0d overwrites an unspilled result",
                   bank, region, address);
            errors++;
          end
          memory[bank][region][address] = bank_in_data_q[bank];
        end else begin
          bank_ram_data_q[bank] <= memory[bank][region][address];
          unspilled[bank][region][address] = 1'b0;
        end
      end
      hspill_valid[bank] <= rst_n && bank_ram_valid_q[bank];
      hspill_data[bank]  <= bank_ram_data_q[bank];
      bank_in_valid_q[bank] <= rst_n && hdma_valid[bank];
      bank_in_write_q[bank] <= hdma_write[bank];
      bank_in_addr_q[bank]  <= hdma_addr[bank];
      bank_in_data_q[bank]  <= hfill_data[LANE_COLUMN[bank]];
    end
  end

  // ---------------------------------------------------------------------------
  // Fill source
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] fill_sent [MAX_SLABS][$];
  logic [BEAT_BITS-1:0] spill_got [$];
  int                   spill_base [MAX_SLABS];
  int                   fill_done;

  task automatic send_fill(input logic [BEAT_BITS-1:0] data, input bit user, input int volume_first);
    int first_seen;
    int waited;
    while ($urandom_range(0, 3) == 0) begin
      @(posedge clk);
    end
    #0.1;
    fill_tvalid = 1'b1;
    fill_tdata  = data;
    fill_tuser  = user;
    first_seen  = 1;
    waited      = 0;
    forever begin
      @(posedge clk);
      if (fill_tready) begin
        if (volume_first >= 1 && first_seen) begin
          $error("first fill beat of volume %0d accepted in the cycle its valid rose", volume_first);
          errors++;
        end
        break;
      end
      // A shadow write that lands two cycles after valid rose, before the
      // beat transfers, belongs to the next volume.
      if (volume_first >= 0 && waited == 1) begin
        #0.1;
        shadow_nx = 2'(nx_code((volume_first + 1 < volumes) ? vol_nx[volume_first + 1] : 16));
        shadow_ny = 7'(((volume_first + 1 < volumes) ? vol_ny[volume_first + 1] : 3));
        shadow_ns = 16'(((volume_first + 1 < volumes) ? vol_ns[volume_first + 1] : 5));
      end
      first_seen = 0;
      waited++;
    end
    #0.1;
    fill_tvalid = 1'b0;
    fill_tdata  = 'x;
    fill_tuser  = 1'bx;
  endtask

  initial begin : fill_source
    int slab;
    fill_tvalid = 1'b0;
    fill_done   = 0;
    @(posedge rst_n);
    // Junk before the first volume start is discarded.
    for (int junk = 0; junk < 3; junk++) begin
      send_fill({8{32'hDEAD_BEEF}}, 1'b0, -1);
    end
    slab = 0;
    for (int volume = 0; volume < volumes; volume++) begin
      shadow_nx = 2'(nx_code(vol_nx[volume]));
      shadow_ny = 7'(vol_ny[volume]);
      shadow_ns = 16'(vol_ns[volume]);
      for (int s = 0; s < vol_ns[volume]; s++) begin
        for (int brick = 0; brick < slab_bricks(slab); brick++) begin
          for (int z = 0; z < 4; z++) begin
            logic [BEAT_BITS-1:0] data;
            int index;
            index = 4 * brick + z;
            if (loop_mode && (slab >= vol_ns[0])) begin
              // Loop back: the fill of a brick waits for the spill of the same brick one volume earlier.
              int source;
              source = spill_base[slab - vol_ns[0]] + index;
              while (spill_got.size() <= source) begin
                @(posedge clk);
              end
              data = spill_got[source];
            end else begin
              data = fresh_word(slab, brick, z);
            end
            fill_sent[slab].push_back(data);
            send_fill(data, (s == 0) && (index == 0), ((s == 0) && (index == 0)) ? volume : -1);
          end
        end
        slab++;
      end
    end
    fill_done = 1;
  end

  // ---------------------------------------------------------------------------
  // Geometry latch
  // ---------------------------------------------------------------------------
  int latched;
  logic [2:0] geom_write_ptr_q;

  always @(negedge clk) begin
    if (!rst_n) begin
      latched          = 0;
      geom_write_ptr_q = 3'd0;
    end else if (geom_write_ptr != geom_write_ptr_q) begin
      int entry;
      entry = int'(geom_write_ptr_q[1:0]);
      if ((geom_nx[entry] != 2'(nx_code(vol_nx[latched])))
          || (geom_ny[entry] != 7'(clamp_ny(vol_nx[latched], vol_ny[latched])))
          || (geom_ns_last[entry] != 16'(vol_ns[latched] - 1))) begin
        $error("volume %0d: geometry latched as %0d %0d %0d", latched, geom_nx[entry], geom_ny[entry], geom_ns_last[entry] + 1);
        errors++;
      end
      latched++;
      geom_write_ptr_q = geom_write_ptr;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes: history check and results
  // ---------------------------------------------------------------------------
  int hist_count;
  int results_made;
  int result_lag;

  always @(posedge clk) begin
    if (!rst_n) begin
      hist_count = 0;
    end else if (slab_filled) begin
      automatic int slab = hist_count;
      hist_count++;
      fork
        begin
          repeat (4) @(posedge clk);
          for (int brick = 0; brick < slab_bricks(slab); brick++) begin
            for (int z = 0; z < 4; z++) begin
              if (memory[home_bank(slab, brick)][hist_region(slab)][4 * home_slot(slab, brick) + z]
                  !== fill_sent[slab][4 * brick + z]) begin
                $error("slab %0d brick %0d plane %0d: history not written as filled", slab, brick, z);
                errors++;
              end
            end
          end
        end
      join_none
    end
  end

  initial begin : lane_results
    results_made  = 0;
    results_count = 3'd0;
    @(posedge rst_n);
    while (results_made < slab_nx.size()) begin
      @(posedge clk);
      // With a lag the results of a slab wait for the fill of the next one,
      // so that the fill catches up with the spill and the gate must hold it.
      if (results_made < slab_nx.size() && (hist_count > results_made + result_lag || (fill_done && hist_count > results_made))
          && $urandom_range(0, 15) == 0) begin
        automatic int slab = results_made;
        for (int brick = 0; brick < slab_bricks(slab); brick++) begin
          for (int z = 0; z < 4; z++) begin
            memory[home_bank(slab, brick)][result_region(slab)][4 * home_slot(slab, brick) + z] = result_word(slab, brick, z);
            unspilled[home_bank(slab, brick)][result_region(slab)][4 * home_slot(slab, brick) + z] = 1'b1;
          end
        end
        results_made++;
        results_count = 3'(results_made);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Spill sink
  // ---------------------------------------------------------------------------
  int spill_slab;
  int spill_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      spill_tready <= 1'b0;
      spill_slab   = 0;
      spill_index  = 0;
    end else begin
      if (spill_tvalid && spill_tready) begin
        automatic int brick = spill_index / 4;
        automatic int z     = spill_index % 4;
        automatic logic [BEAT_BITS-1:0] expected = result_word(spill_slab, brick, z);
        if (spill_slab >= slab_nx.size()) begin
          $error("spill beat beyond the last slab");
          errors++;
        end else begin
          if (spill_tdata !== expected) begin
            $error("spill slab %0d brick %0d plane %0d: data %h, expected %h", spill_slab, brick, z, spill_tdata, expected);
            errors++;
          end
          if (spill_tlast !== (z == 3)) begin
            $error("spill slab %0d brick %0d plane %0d: tlast %b", spill_slab, brick, z, spill_tlast);
            errors++;
          end
          if (spill_tuser !== ((slab_index[spill_slab] == 0) && (spill_index == 0))) begin
            $error("spill slab %0d brick %0d plane %0d: tuser %b", spill_slab, brick, z, spill_tuser);
            errors++;
          end
          if (spill_index == 0) begin
            spill_base[spill_slab] = spill_got.size();
          end
          spill_got.push_back(spill_tdata);
          spill_index++;
          if (spill_index == 4 * slab_bricks(spill_slab)) begin
            spill_index = 0;
            spill_slab++;
          end
        end
      end
      spill_tready <= ($urandom_range(0, 4) != 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Gate activity
  // ---------------------------------------------------------------------------
  // Counts fill beats that wait at the queue head for the spill, so that a run
  // which never closes the gate is visible.
  int gate_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      gate_held = 0;
    end else if (dut.queue_valid && !dut.fill_request) begin
      gate_held++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream enable
  // ---------------------------------------------------------------------------
  logic stream_enable_q;

  always @(posedge clk) begin
    stream_enable_q <= stream_enable;
    if (rst_n && !stream_enable_q && fill_tready) begin
      $error("fill_tready high one cycle after stream_enable fell");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int timeout;
    errors = 0;
    if (!$value$plusargs("loop=%d", loop_mode)) begin
      loop_mode = 0;
    end
    // One-slab volumes in loop mode cannot wait for the next fill, which
    // itself waits for their spill.
    if (!$value$plusargs("lag=%d", result_lag)) begin
      result_lag = (loop_mode == 1) ? 0 : 1;
    end
    if (loop_mode) begin
      // Constant geometry, so each fill brick maps to the spill of the same brick.
      vol_nx = '{8, 8, 8, 8, 8};
      vol_ny = '{2, 2, 2, 2, 2};
      vol_ns = '{1, 1, 1, 1, 1};
      if (loop_mode == 2) begin
        vol_nx = '{16, 16, 16};
        vol_ny = '{2, 2, 2};
        vol_ns = '{3, 3, 3};
      end
    end else begin
      vol_nx = '{8, 16, 8, 32, 8, 8, 16, 32, 8};
      vol_ny = '{2, 1, 4, 1, 1, 3, 2, 17, 1};
      vol_ns = '{3, 1, 2, 1, 1, 2, 1, 1, 2};
    end
    volumes = vol_nx.size();
    for (int volume = 0; volume < volumes; volume++) begin
      for (int s = 0; s < vol_ns[volume]; s++) begin
        slab_nx.push_back(vol_nx[volume]);
        slab_ny.push_back(clamp_ny(vol_nx[volume], vol_ny[volume]));
        slab_volume.push_back(volume);
        slab_index.push_back(s);
      end
    end

    rst_n         = 1'b0;
    stream_enable = 1'b1;
    repeat (5) @(posedge clk);
    #0.1 rst_n = 1'b1;

    timeout = 0;
    while (!(fill_done && spill_slab == slab_nx.size()) && timeout < 400000) begin
      @(posedge clk);
      timeout++;
      // A short stop of the partition clocks
      if (timeout % 5000 == 2500) begin
        #0.1 stream_enable = 1'b0;
      end else if (timeout % 5000 == 2520) begin
        #0.1 stream_enable = 1'b1;
      end
    end
    repeat (20) @(posedge clk);
    if (!fill_done || spill_slab != slab_nx.size()) begin
      $error("timed out: fill done %0d, %0d of %0d slabs spilled, %0d filled", fill_done, spill_slab, slab_nx.size(), hist_count);
      errors++;
    end
    if (hist_count != slab_nx.size()) begin
      $error("%0d of %0d slabs reported filled", hist_count, slab_nx.size());
      errors++;
    end
    if (latched != volumes) begin
      $error("%0d of %0d geometries latched", latched, volumes);
      errors++;
    end
    if (fill_active || spill_active) begin
      $error("engines still active at the end");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL top_dma: %0d errors", errors);
    end
    $display("PASS top_dma: loop mode %0d, result lag %0d, %0d fill beats held by the gate, %0d volumes, %0d slabs filled and spilled in %0d cycles",
             loop_mode, result_lag, gate_held, volumes, slab_nx.size(), timeout);
    $finish;
  end

endmodule
