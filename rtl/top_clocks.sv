// ---------------------------------------------------------------------------
// top_clocks.sv : resets, idle detection and partition clock gates
// ---------------------------------------------------------------------------
module top_clocks
  import vpf_pkg::*;
(
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,
  input  logic             scan_en,
  input  logic             activity,
  input  logic [LANES-1:0] lane_busy,
  output logic             rst_sync_n,
  output logic             core_reset_n,
  output logic             ring_reset_n,
  output logic [LANES-1:0] lane_clk,
  output logic             stream_enable,
  output logic             clocks_stopped
);

  localparam int IDLE_BITS = $clog2(IDLE_HOLD + 1);

  logic                 ring_rst_sync_n;
  logic [LANES-1:0]     lane_busy_q;
  logic                 busy;
  logic [IDLE_BITS-1:0] idle_count_q;
  logic [IDLE_BITS-1:0] idle_count_d;
  logic                 run_d;
  logic                 run_q;
  logic                 run_delay1_q;

  // Reset synchronizers
  vpf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  vpf_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  // Reset distribution stages
  // The top and every partition take the same staged reset, so all of them
  // leave reset on the same edge.
  always_ff @(posedge clk) begin
    core_reset_n <= rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_sync_n;
  end

  // Idle detection
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
    end
  end

  assign busy = activity | (|lane_busy_q);

  always_comb begin
    if (busy) begin
      idle_count_d = '0;
    end else if (idle_count_q == IDLE_BITS'(IDLE_HOLD)) begin
      idle_count_d = idle_count_q;
    end else begin
      idle_count_d = idle_count_q + 1'b1;
    end
  end

  assign run_d = (idle_count_d != IDLE_BITS'(IDLE_HOLD));

  // Gate enable and its delayed copy
  // The gates are held open during reset because run_q resets to 1.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      idle_count_q <= '0;
      run_q        <= 1'b1;
      run_delay1_q <= 1'b1;
    end else begin
      idle_count_q <= idle_count_d;
      run_q        <= run_d;
      run_delay1_q <= run_q;
    end
  end

  // stream_enable sets the tready flops, so a stream takes its first beat
  // after two partition edges, and never on an edge that a gate stops.
  assign stream_enable  = run_d & run_q & run_delay1_q;
  assign clocks_stopped = !run_q;

  // Partition clock gates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_gate
    vpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (run_q),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

endmodule
