// ---------------------------------------------------------------------------
// lane_select.sv : lowest shift sum among scored shifts
// ---------------------------------------------------------------------------
module lane_select
  import vpf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sum_valid,
  input  logic [3:0]           sum_shift,
  input  logic [SAD_BITS-1:0]  sum,
  input  logic [30:11]         brick_geometry,

  input  logic                 take,
  output logic                 best_valid,
  output logic [3:0]           best_shift,

  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Scored shifts at the slab edges
  // ---------------------------------------------------------------------------
  logic [1:0] nx_code;
  logic [4:0] bx;
  logic [5:0] by;
  logic [6:0] ny;
  logic       has_left;
  logic       has_right;
  logic       has_above;
  logic       has_below;
  logic [8:0] scored;

  assign bx        = brick_geometry[15:11];
  assign by        = brick_geometry[21:16];
  assign nx_code   = brick_geometry[23:22];
  assign ny        = brick_geometry[30:24];
  assign has_left  = bx != 5'd0;
  assign has_right = ({1'b0, bx} + 6'd1) != (6'd8 << nx_code);
  assign has_above = by != 6'd0;
  assign has_below = ({1'b0, by} + 7'd1) != ny;

  // Shift order: (0,0) (-2,0) (+2,0) (0,-2) (0,+2) (-2,-2) (+2,-2) (-2,+2) (+2,+2)
  assign scored[0] = 1'b1;
  assign scored[1] = has_left;
  assign scored[2] = has_right;
  assign scored[3] = has_above;
  assign scored[4] = has_below;
  assign scored[5] = has_left && has_above;
  assign scored[6] = has_right && has_above;
  assign scored[7] = has_left && has_below;
  assign scored[8] = has_right && has_below;

  // ---------------------------------------------------------------------------
  // Running minimum
  // ---------------------------------------------------------------------------
  // A later shift replaces the best only when strictly lower, so ties keep
  // the lower order index.
  logic [SAD_BITS-1:0] best_sum;
  logic                better;

  assign better = sum_shift == 4'd0 || (scored[sum_shift] && sum < best_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (sum_valid && sum_shift == 4'd8) begin
      best_valid <= 1'b1;
    end else if (take) begin
      best_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && better) begin
      best_sum   <= sum;
      best_shift <= sum_shift;
    end
  end

  assign busy = best_valid;

endmodule
