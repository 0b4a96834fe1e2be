// ---------------------------------------------------------------------------
// tb_top_slab.sv : barrier counters from the lanes' pulses
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_slab;
  import vpf_pkg::*;

  localparam int SLABS = 200;

  logic clk = 1'b0;
  logic rst_n;
  logic             fill_done;
  logic [2:0]       spill_tag;
  logic [LANES-1:0] slab_rd_done;
  logic [LANES-1:0] slab_wr_done;
  logic [2:0]       slab_hist;
  logic [2:0]       slab_reads;
  logic [2:0]       results_count;
  logic             prefill_done;

  top_slab dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_done     (fill_done),
    .spill_tag     (spill_tag),
    .slab_rd_done  (slab_rd_done),
    .slab_wr_done  (slab_wr_done),
    .slab_hist     (slab_hist),
    .slab_reads    (slab_reads),
    .results_count (results_count),
    .prefill_done  (prefill_done)
  );

  always #0.5 clk = !clk;

  int errors;
  int fill_sent;
  int spill_slabs;
  int fill_model;
  int reads_sent   [LANES];
  int results_sent [LANES];
  int hist_model;
  int reads_model;
  int results_model;

  function automatic int lowest(input int counts [LANES]);
    int value;
    value = counts[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (counts[lane] < value) begin
        value = counts[lane];
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill, spill and lane pulses
  // ---------------------------------------------------------------------------
  // The fill runs at most two slabs ahead of the released history, the spill
  // of a slab follows its results, and every lane pulses in slab order at
  // most three slabs ahead of the slowest lane, as the barriers allow.
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_done    <= 1'b0;
      spill_tag    <= 3'd0;
      slab_rd_done <= '0;
      slab_wr_done <= '0;
    end else begin
      fill_done <= 1'b0;
      if (fill_sent < SLABS && fill_sent < hist_model + 2 && $urandom_range(0, 7) == 0) begin
        fill_done <= 1'b1;
        fill_sent++;
      end
      if (spill_slabs < results_model && $urandom_range(0, 11) == 0) begin
        spill_slabs++;
        spill_tag <= 3'(spill_slabs);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        slab_rd_done[lane] <= 1'b0;
        slab_wr_done[lane] <= 1'b0;
        if (reads_sent[lane] < hist_model && reads_sent[lane] < lowest(results_sent) + 3 && $urandom_range(0, 5) == 0) begin
          slab_rd_done[lane] <= 1'b1;
          reads_sent[lane]++;
        end
        if (results_sent[lane] < reads_sent[lane] && $urandom_range(0, 5) == 0) begin
          slab_wr_done[lane] <= 1'b1;
          results_sent[lane]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // Model of the cycle timing: a lane pulse is registered, then counted per
  // lane, then moves the barrier, which is registered once more on its way to
  // the lanes.
  int         lane_reads   [LANES];
  int         lane_results [LANES];
  logic [LANES-1:0] rd_delay;
  logic [LANES-1:0] wr_delay;
  int         hist_previous;
  int         reads_previous;

  always @(negedge clk) begin
    if (!rst_n) begin
      hist_model     = 0;
      hist_previous  = 0;
      fill_model     = 0;
      reads_model    = 0;
      reads_previous = 0;
      results_model  = 0;
      rd_delay       = '0;
      wr_delay       = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_reads[lane]   = 0;
        lane_results[lane] = 0;
      end
    end else begin
      if (results_count !== 3'(results_model)) begin
        $error("results_count %0d, expected %0d", results_count, results_model % 8);
        errors++;
      end
      if (slab_hist !== 3'(hist_previous)) begin
        $error("slab_hist %0d, expected %0d", slab_hist, hist_previous % 8);
        errors++;
      end
      if (slab_reads !== 3'(reads_previous)) begin
        $error("slab_reads %0d, expected %0d", slab_reads, reads_previous % 8);
        errors++;
      end
      if (prefill_done !== (hist_model > 0)) begin
        $error("prefill_done %b after %0d slabs", prefill_done, hist_model);
        errors++;
      end
      // The history of slab h is released once it is filled and the spill
      // of slab h-2 has issued its last read.
      hist_previous = hist_model;
      if (fill_model > hist_model && (hist_model < 2 || int'(spill_tag) != ((hist_model - 2) % 8))) begin
        hist_model++;
      end
      fill_model += fill_done;
      reads_previous = reads_model;
      if (lowest(lane_reads) > reads_model) begin
        reads_model++;
      end
      if (lowest(lane_results) > results_model) begin
        results_model++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_reads[lane]   += rd_delay[lane];
        lane_results[lane] += wr_delay[lane];
      end
      rd_delay = slab_rd_done;
      wr_delay = slab_wr_done;
    end
  end

  initial begin
    errors = 0;
    fill_sent = 0;
    spill_slabs = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reads_sent[lane]   = 0;
      results_sent[lane] = 0;
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    while (lowest(results_sent) < SLABS) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (results_model != SLABS || reads_model != SLABS || hist_model != SLABS) begin
      $error("model ended at %0d %0d %0d", hist_model, reads_model, results_model);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL top_slab: %0d errors", errors);
    end
    $display("PASS top_slab: %0d slabs through the three barriers", SLABS);
    $finish;
  end

endmodule
