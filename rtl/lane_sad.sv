// ---------------------------------------------------------------------------
// lane_sad.sv : absolute-difference columns and shift sums
// ---------------------------------------------------------------------------
module lane_sad
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,

  // Reads of the window and of the input brick
  output logic [3:0]             read_shift,
  output logic [1:0]             read_plane,
  output logic                   read_part,
  input  logic [VOXEL_BITS-1:0]  window_columns [DIFF_COLUMNS],
  input  logic [PACKED_BITS-1:0] brick_plane,

  // One sum per shift, in shift order
  output logic                   sum_valid,
  output logic [3:0]             sum_shift,
  output logic [SAD_BITS-1:0]    sum,

  output logic                   busy
);

  localparam int PARTS  = 16 / DIFF_COLUMNS;
  localparam int GROUPS = DIFF_COLUMNS / 8;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_shift <= 4'd0;
      read_plane <= 2'd0;
      read_part  <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      read_shift <= 4'd0;
      read_plane <= 2'd0;
      read_part  <= 1'b0;
    end else if (active) begin
      if (PARTS == 1 || read_part) begin
        read_part  <= 1'b0;
        read_plane <= read_plane + 2'd1;
        if (read_plane == 2'd3) begin
          read_shift <= read_shift + 4'd1;
          if (read_shift == 4'd8) begin
            active <= 1'b0;
          end
        end
      end else begin
        read_part <= 1'b1;
      end
    end
  end

  logic read_first;
  logic read_last;

  assign read_first = read_plane == 2'd0 && !read_part;
  assign read_last  = read_plane == 2'd3 && (PARTS == 1 || read_part);

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  logic                  operand_valid;
  logic                  operand_first;
  logic                  operand_last;
  logic [3:0]            operand_shift;
  logic [VOXEL_BITS-1:0] window_q [DIFF_COLUMNS];
  logic [VOXEL_BITS-1:0] brick_q  [DIFF_COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= read_first;
    operand_last  <= read_last;
    operand_shift <= read_shift;
    for (int column = 0; column < DIFF_COLUMNS; column++) begin
      window_q[column] <= window_columns[column];
      if (PARTS == 1 || !read_part) begin
        brick_q[column] <= brick_plane[column*VOXEL_BITS +: VOXEL_BITS];
      end else begin
        brick_q[column] <= brick_plane[(DIFF_COLUMNS+column)*VOXEL_BITS +: VOXEL_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Absolute differences
  // ---------------------------------------------------------------------------
  logic                  difference_valid;
  logic                  difference_first;
  logic                  difference_last;
  logic [3:0]            difference_shift;
  logic [VOXEL_BITS-1:0] difference_q [DIFF_COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_first <= operand_first;
    difference_last  <= operand_last;
    difference_shift <= operand_shift;
    for (int column = 0; column < DIFF_COLUMNS; column++) begin
      logic [VOXEL_BITS:0]   forward;
      logic [VOXEL_BITS-1:0] backward;
      forward  = {1'b0, brick_q[column]} - {1'b0, window_q[column]};
      backward = window_q[column] - brick_q[column];
      difference_q[column] <= forward[VOXEL_BITS] ? backward : forward[VOXEL_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Group sums of eight columns
  // ---------------------------------------------------------------------------
  logic                  group_valid;
  logic                  group_first;
  logic                  group_last;
  logic [3:0]            group_shift;
  logic [VOXEL_BITS+2:0] group_q [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_first <= difference_first;
    group_last  <= difference_last;
    group_shift <= difference_shift;
    for (int group = 0; group < GROUPS; group++) begin
      logic [VOXEL_BITS+2:0] partial;
      partial = '0;
      for (int column = 0; column < 8; column++) begin
        partial = partial + (VOXEL_BITS+3)'(difference_q[8*group+column]);
      end
      group_q[group] <= partial;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation over the planes of one shift
  // ---------------------------------------------------------------------------
  logic [SAD_BITS-1:0] total;
  logic [SAD_BITS-1:0] accumulator;

  always_comb begin
    total = group_first ? '0 : accumulator;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + SAD_BITS'(group_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= group_valid & group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      accumulator <= total;
    end
    sum_shift <= group_shift;
  end

  assign sum  = accumulator;
  assign busy = active | operand_valid | difference_valid | group_valid | sum_valid;

endmodule
