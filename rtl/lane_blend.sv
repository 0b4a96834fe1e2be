// ---------------------------------------------------------------------------
// lane_blend.sv : weighted blend of a brick into its history
// ---------------------------------------------------------------------------
module lane_blend
  import vpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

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

  always_ff @(posedge clk) begin
    if (take && take_up) begin
      for (int entry = 0; entry < 128; entry++) begin
        weights[entry] <= shadow_weights[8*entry +: 8];
      end
      threshold <= shadow_threshold;
    end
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

  always_ff @(posedge clk) begin
    if (take) begin
      history <= best_words;
    end else if (stage1_valid) begin
      for (int word = 0; word < 60; word++) begin
        history[word] <= history[word+4];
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

  // Ready waits for the last row to leave stage 1, because the next take
  // overwrites the copy and may load new weights for stage 2.
  assign ready = !active && !stage1_valid;

  // ---------------------------------------------------------------------------
  // Stage 1: difference and quantization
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

  logic signed [VOXEL_BITS:0] difference [4];
  logic [2:0]                 level      [4];

  always_comb begin
    for (int voxel = 0; voxel < 4; voxel++) begin
      logic [VOXEL_BITS:0]   forward;
      logic [VOXEL_BITS-1:0] backward;
      logic [VOXEL_BITS-1:0] magnitude;

      forward   = {1'b0, brick_row[voxel*VOXEL_BITS +: VOXEL_BITS]} - {1'b0, history[voxel][VOXEL_BITS-1:0]};
      backward  = history[voxel][VOXEL_BITS-1:0] - brick_row[voxel*VOXEL_BITS +: VOXEL_BITS];
      magnitude = forward[VOXEL_BITS] ? backward : forward[VOXEL_BITS-1:0];
      difference[voxel] = forward;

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

  logic                       stage2_valid;
  logic [3:0]                 stage2_row;
  logic signed [VOXEL_BITS:0] stage2_difference [4];
  logic [2:0]                 stage2_level      [4];
  logic [3:0]                 stage2_count      [4];
  logic [VOXEL_BITS-1:0]      stage2_value      [4];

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
      stage2_difference[voxel] <= difference[voxel];
      stage2_level[voxel]      <= level[voxel];
      stage2_count[voxel]      <= history[voxel][WORD_BITS-1:VOXEL_BITS];
      stage2_value[voxel]      <= history[voxel][VOXEL_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: weight lookup and count update
  // ---------------------------------------------------------------------------
  logic                       stage3_valid;
  logic [3:0]                 stage3_row;
  logic signed [VOXEL_BITS:0] stage3_difference [4];
  logic signed [8:0]          stage3_weight     [4];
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
      stage3_difference[voxel] <= stage2_difference[voxel];
      stage3_weight[voxel]     <= {1'b0, weights[{stage2_level[voxel], stage2_count[voxel]}]};
      stage3_value[voxel]      <= stage2_value[voxel];
      if (stage2_level[voxel] >= threshold) begin
        stage3_count[voxel] <= 4'd0;
      end else if (stage2_count[voxel] == 4'd15) begin
        stage3_count[voxel] <= 4'd15;
      end else begin
        stage3_count[voxel] <= stage2_count[voxel] + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: weighted difference with rounding
  // ---------------------------------------------------------------------------
  logic                   stage4_valid;
  logic [3:0]             stage4_row;
  logic [VOXEL_BITS-1:0]  stage4_step    [4];
  logic [3:0]             stage4_count   [4];
  logic [VOXEL_BITS-1:0]  stage4_value   [4];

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
      stage4_step[voxel]    <= 12'((stage3_weight[voxel] * stage3_difference[voxel] + 22'sd128) >>> 8);
      stage4_count[voxel]   <= stage3_count[voxel];
      stage4_value[voxel]   <= stage3_value[voxel];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: new history word
  // ---------------------------------------------------------------------------
  // The weight never exceeds 255/256, so the sum stays between the history
  // value and the voxel, and 12 bits of the step are enough.
  always_comb begin
    for (int voxel = 0; voxel < 4; voxel++) begin
      result_words[voxel*WORD_BITS +: WORD_BITS] = {stage4_count[voxel], stage4_value[voxel] + stage4_step[voxel]};
    end
  end

  assign result_write = stage4_valid;
  assign result_row   = stage4_row;

  assign busy = active | stage1_valid | stage2_valid | stage3_valid | stage4_valid | take_done;

endmodule
