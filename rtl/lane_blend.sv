// ---------------------------------------------------------------------------
// lane_blend.sv : weighted blend of a brick into its history
// ---------------------------------------------------------------------------
module lane_blend
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Start at select
  input  logic                    take,
  input  logic [1:0]              take_entry,
  input  logic                    take_up,
  input  logic [WORD_BITS-1:0]    best_words [64],
  output logic                    ready,

  // Shadow weights and threshold
  input  logic [1023:0]           shadow_weights,
  input  logic [2:0]              shadow_threshold,
  output logic                    take_done,

  // Input brick rows
  output logic [1:0]              read_entry,
  output logic [3:0]              read_row,
  input  logic [4*VOXEL_BITS-1:0] read_data,
  output logic                    release_entry,

  // Result rows
  output logic                    result_write,
  output logic [3:0]              result_row,
  output logic [4*WORD_BITS-1:0]  result_words,

  output logic                    busy
);

  // ---------------------------------------------------------------------------
  // Working table
  // ---------------------------------------------------------------------------
  logic [7:0] weights [128];
  logic [2:0] threshold;
  logic       table_clock;

  vpf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (take & take_up),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int entry = 0; entry < 128; entry++) begin
      weights[entry] <= shadow_weights[8*entry +: 8];
    end
    threshold <= shadow_threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_done <= 1'b0;
    end else begin
      take_done <= take & take_up;
    end
  end

  // ---------------------------------------------------------------------------
  // Best-shift copy
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0] history [64];
  logic                 stage1_valid;
  logic                 history_clock;

  vpf_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (take | stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  // The last row is shifted out with a copy of itself, which is never read.
  always_ff @(posedge history_clock) begin
    for (int word = 0; word < 64; word++) begin
      if (take) begin
        history[word] <= best_words[word];
      end else begin
        history[word] <= history[word < 60 ? word + 4 : word];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row sequencer
  // ---------------------------------------------------------------------------
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      read_row <= 4'd0;
    end else if (take) begin
      active   <= 1'b1;
      read_row <= 4'd0;
    end else if (active) begin
      read_row <= read_row + 4'd1;
      if (read_row == 4'd15) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_entry <= take_entry;
    end
  end

  assign release_entry = active && read_row == 4'd15;

  // Ready waits until the last row has passed the weight lookup, because the
  // next take overwrites the copy and may load new weights and threshold.
  logic stage2_valid;

  assign ready = !active && !stage1_valid && !stage2_valid;

  // ---------------------------------------------------------------------------
  // Stage 1: differences
  // ---------------------------------------------------------------------------
  logic [4*VOXEL_BITS-1:0] brick_row;
  logic [3:0]              stage1_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    brick_row  <= read_data;
    stage1_row <= read_row;
  end

  logic [3:0]            stage2_row;
  logic [VOXEL_BITS:0]   stage2_forward  [4];
  logic [VOXEL_BITS-3:0] stage2_backward [4];
  logic [3:0]            stage2_count    [4];
  logic [VOXEL_BITS-1:0] stage2_value    [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_row <= stage1_row;
    for (int voxel = 0; voxel < 4; voxel++) begin
      stage2_forward[voxel]  <= {1'b0, brick_row[voxel*VOXEL_BITS +: VOXEL_BITS]} - {1'b0, history[voxel][VOXEL_BITS-1:0]};
      stage2_backward[voxel] <= history[voxel][VOXEL_BITS-1:2] - brick_row[voxel*VOXEL_BITS+2 +: VOXEL_BITS-2]
                                - 10'(history[voxel][1:0] < brick_row[voxel*VOXEL_BITS +: 2]);
      stage2_count[voxel]    <= history[voxel][WORD_BITS-1:VOXEL_BITS];
      stage2_value[voxel]    <= history[voxel][VOXEL_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: quantization
  // ---------------------------------------------------------------------------
  logic [2:0] level [4];

  always_comb begin
    for (int voxel = 0; voxel < 4; voxel++) begin
      logic [VOXEL_BITS-1:0] magnitude;

      // Every level bound is a multiple of four, so the low bits of a
      // negative difference are not kept.
      magnitude = stage2_forward[voxel][VOXEL_BITS] ? {stage2_backward[voxel], 2'b00} : stage2_forward[voxel][VOXEL_BITS-1:0];

      if (magnitude < 12'd4) begin
        level[voxel] = 3'd0;
      end else if (magnitude < 12'd8) begin
        level[voxel] = 3'd1;
      end else if (magnitude < 12'd16) begin
        level[voxel] = 3'd2;
      end else if (magnitude < 12'd32) begin
        level[voxel] = 3'd3;
      end else if (magnitude < 12'd64) begin
        level[voxel] = 3'd4;
      end else if (magnitude < 12'd128) begin
        level[voxel] = 3'd5;
      end else if (magnitude < 12'd256) begin
        level[voxel] = 3'd6;
      end else begin
        level[voxel] = 3'd7;
      end
    end
  end

  logic                       stage3_valid;
  logic [3:0]                 stage3_row;
  logic signed [VOXEL_BITS:0] stage3_difference [4];
  logic [2:0]                 stage3_level      [4];
  logic [3:0]                 stage3_count      [4];
  logic [VOXEL_BITS-1:0]      stage3_value      [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_row <= stage2_row;
    for (int voxel = 0; voxel < 4; voxel++) begin
      stage3_difference[voxel] <= stage2_forward[voxel];
      stage3_level[voxel]      <= level[voxel];
      stage3_count[voxel]      <= stage2_count[voxel];
      stage3_value[voxel]      <= stage2_value[voxel];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: weight lookup and count update
  // ---------------------------------------------------------------------------
  logic                       stage4_valid;
  logic [3:0]                 stage4_row;
  logic signed [VOXEL_BITS:0] stage4_difference [4];
  logic [7:0]                 stage4_weight     [4];
  logic [3:0]                 stage4_count      [4];
  logic [VOXEL_BITS-1:0]      stage4_value      [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_row <= stage3_row;
    for (int voxel = 0; voxel < 4; voxel++) begin
      stage4_difference[voxel] <= stage3_difference[voxel];
      stage4_weight[voxel]     <= weights[{stage3_level[voxel], stage3_count[voxel]}];
      stage4_value[voxel]      <= stage3_value[voxel];
      if (stage3_level[voxel] >= threshold) begin
        stage4_count[voxel] <= 4'd0;
      end else if (stage3_count[voxel] == 4'd15) begin
        stage4_count[voxel] <= 4'd15;
      end else begin
        stage4_count[voxel] <= stage3_count[voxel] + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: partial products of the two weight nibbles, with rounding
  // ---------------------------------------------------------------------------
  logic                   stage5_valid;
  logic [3:0]             stage5_row;
  logic [15:0]            stage5_high  [4];
  logic [13:0]            stage5_low   [4];
  logic [3:0]             stage5_count [4];
  logic [VOXEL_BITS-1:0]  stage5_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_row <= stage4_row;
    for (int voxel = 0; voxel < 4; voxel++) begin
      logic signed [4:0]  high_nibble;
      logic signed [4:0]  low_nibble;
      logic signed [17:0] high_product;
      logic signed [17:0] low_product;
      high_nibble  = {1'b0, stage4_weight[voxel][7:4]};
      low_nibble   = {1'b0, stage4_weight[voxel][3:0]};
      high_product = high_nibble * stage4_difference[voxel];
      low_product  = low_nibble * stage4_difference[voxel] + 18'sd128;
      // Bits 3:0 of the low product never carry into the step, and bits
      // 17:16 of the high product fall above it.
      stage5_high[voxel]  <= high_product[15:0];
      stage5_low[voxel]   <= low_product[17:4];
      stage5_count[voxel] <= stage4_count[voxel];
      stage5_value[voxel] <= stage4_value[voxel];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounded step
  // ---------------------------------------------------------------------------
  // The weight never exceeds 255/256, so the new value stays between the
  // history value and the voxel, and 12 bits of the step are enough.
  logic                   stage6_valid;
  logic [3:0]             stage6_row;
  logic [VOXEL_BITS-1:0]  stage6_step  [4];
  logic [3:0]             stage6_count [4];
  logic [VOXEL_BITS-1:0]  stage6_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_row <= stage5_row;
    for (int voxel = 0; voxel < 4; voxel++) begin
      logic [15:0] step_sum;
      step_sum = stage5_high[voxel] + {{2{stage5_low[voxel][13]}}, stage5_low[voxel]};
      stage6_step[voxel]  <= step_sum[15:4];
      stage6_count[voxel] <= stage5_count[voxel];
      stage6_value[voxel] <= stage5_value[voxel];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: new history word
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 1'b0;
    end else begin
      result_write <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_row <= stage6_row;
    for (int voxel = 0; voxel < 4; voxel++) begin
      result_words[voxel*WORD_BITS +: WORD_BITS] <= {stage6_count[voxel], stage6_value[voxel] + stage6_step[voxel]};
    end
  end

  assign busy = active | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid |
                stage6_valid | result_write;

endmodule
