// ---------------------------------------------------------------------------
// top_slab.sv : slab barrier counters
// ---------------------------------------------------------------------------
module top_slab
  import vpf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fill_done,
  input  logic [2:0]       spill_tag,
  input  logic [LANES-1:0] slab_rd_done,
  input  logic [LANES-1:0] slab_wr_done,
  output logic [LANES-1:0][2:0] slab_hist,
  output logic [LANES-1:0][2:0] slab_reads,
  output logic [2:0]       results_count,
  output logic             prefill_done
);

  logic [LANES-1:0]      rd_done_q;
  logic [LANES-1:0]      wr_done_q;
  logic [LANES-1:0][2:0] lane_reads_q;
  logic [LANES-1:0][2:0] lane_results_q;
  logic [LANES-1:0]      lane_reads_ahead;
  logic [LANES-1:0]      lane_results_ahead;
  logic [2:0]            fill_count_q;
  logic [1:0]            hist_early_q;
  logic [2:0]            spill_distance;
  logic                  hist_release;
  logic [2:0]            hist_count_q;
  logic [2:0]            reads_count_q;
  logic [2:0]            results_count_q;
  logic [LANES-1:0][2:0] slab_hist_q;
  logic [LANES-1:0][2:0] slab_reads_q;
  logic                  prefill_done_q;

  // Lane pulse registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done_q <= '0;
      wr_done_q <= '0;
    end else begin
      rd_done_q <= slab_rd_done;
      wr_done_q <= slab_wr_done;
    end
  end

  // Per-lane slab counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_reads_q   <= '0;
      lane_results_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_reads_q[lane]   <= lane_reads_q[lane] + {2'b00, rd_done_q[lane]};
        lane_results_q[lane] <= lane_results_q[lane] + {2'b00, wr_done_q[lane]};
      end
    end
  end

  // A lane is ahead of the barrier when its own count differs from it; the
  // counts never run four or more slabs apart, so 3 bits suffice.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    assign lane_reads_ahead[lane]   = (lane_reads_q[lane] != reads_count_q);
    assign lane_results_ahead[lane] = (lane_results_q[lane] != results_count_q);
  end

  // History barrier
  // A filled slab f is released to the lanes only once the spill of slab f-2
  // has issued its last read, because both use one region and a lane read
  // must not meet a spill read there. Slabs 0 and 1 follow no spill.
  assign spill_distance = spill_tag - (hist_count_q - 3'd2);
  assign hist_release   = (fill_count_q != hist_count_q)
                        & ((hist_early_q != 2'd2) | ((spill_distance != 3'd0) & !spill_distance[2]));

  // Barrier counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count_q    <= 3'd0;
      hist_early_q    <= 2'd0;
      hist_count_q    <= 3'd0;
      reads_count_q   <= 3'd0;
      results_count_q <= 3'd0;
      prefill_done_q  <= 1'b0;
    end else begin
      if (fill_done) begin
        fill_count_q <= fill_count_q + 3'd1;
      end
      if (hist_release) begin
        hist_count_q   <= hist_count_q + 3'd1;
        prefill_done_q <= 1'b1;
        if (hist_early_q != 2'd2) begin
          hist_early_q <= hist_early_q + 2'd1;
        end
      end
      if (&lane_reads_ahead) begin
        reads_count_q <= reads_count_q + 3'd1;
      end
      if (&lane_results_ahead) begin
        results_count_q <= results_count_q + 3'd1;
      end
    end
  end

  // Broadcast registers
  // One copy for each partition, so that each stands below its column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slab_hist_q  <= '0;
      slab_reads_q <= '0;
    end else begin
      slab_hist_q  <= {LANES{hist_count_q}};
      slab_reads_q <= {LANES{reads_count_q}};
    end
  end

  assign slab_hist     = slab_hist_q;
  assign slab_reads    = slab_reads_q;
  assign results_count = results_count_q;
  assign prefill_done  = prefill_done_q;

endmodule
