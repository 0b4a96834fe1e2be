// ---------------------------------------------------------------------------
// top_idle_tb.sv : whole block with its clocks running and no input
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module top_idle_tb;

  localparam real CLK_PERIOD   = 1.0;
  localparam real RING_PERIOD  = 10.013;
  localparam int  RESET_CYCLES = 16;
  localparam int  LANES        = 8;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Block with every stream idle
  // ===========================================================================
  // The receivers downstream stay ready, and no valid is ever raised.
  logic         vol_tready;
  logic         fill_tready;
  logic [255:0] filt_tdata;
  logic         filt_tvalid;
  logic         filt_tlast;
  logic         filt_tuser;
  logic [255:0] spill_tdata;
  logic         spill_tvalid;
  logic         spill_tlast;
  logic         spill_tuser;
  logic [15:0]  ring_dout;
  logic         ring_dout_valid;
  logic [32:0]  scan_out;

  vpf_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .vol_tdata       ('0),
    .vol_tvalid      (1'b0),
    .vol_tlast       (1'b0),
    .vol_tuser       (1'b0),
    .vol_tready      (vol_tready),
    .fill_tdata      ('0),
    .fill_tvalid     (1'b0),
    .fill_tlast      (1'b0),
    .fill_tuser      (1'b0),
    .fill_tready     (fill_tready),
    .filt_tdata      (filt_tdata),
    .filt_tvalid     (filt_tvalid),
    .filt_tlast      (filt_tlast),
    .filt_tuser      (filt_tuser),
    .filt_tready     (1'b1),
    .spill_tdata     (spill_tdata),
    .spill_tvalid    (spill_tvalid),
    .spill_tlast     (spill_tlast),
    .spill_tuser     (spill_tuser),
    .spill_tready    (1'b1),
    .ring_din        ('0),
    .ring_din_valid  (1'b0),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clock edges in the window
  // ===========================================================================
  // Every partition clock must be stopped by the top's gate through the
  // window, while clk and ring_clk keep running.
  bit  counting = 1'b0;
  int  clk_edges;
  int  ring_edges;
  int  lane_edges [LANES];

  always @(posedge clk)      if (counting) clk_edges++;
  always @(posedge ring_clk) if (counting) ring_edges++;

  `define COUNT_LANE_CLOCK(index) \
    always @(posedge dut.u_lane``index.clk) if (counting) lane_edges[index]++;

  `COUNT_LANE_CLOCK(0)
  `COUNT_LANE_CLOCK(1)
  `COUNT_LANE_CLOCK(2)
  `COUNT_LANE_CLOCK(3)
  `COUNT_LANE_CLOCK(4)
  `COUNT_LANE_CLOCK(5)
  `COUNT_LANE_CLOCK(6)
  `COUNT_LANE_CLOCK(7)

  // ===========================================================================
  // Reset, settling, then the window
  // ===========================================================================
  // The window opens at +window_from_ns, which the activity file starts at,
  // and lasts +window_cycles clk cycles. Every control output must stay low
  // and known through it.
  real          window_from_ns;
  int           window_cycles;
  int           errors;
  logic [4:0]   controls;

  assign controls = {vol_tready, fill_tready, filt_tvalid, spill_tvalid, ring_dout_valid};

  initial begin
    errors = 0;
    clk_edges = 0;
    ring_edges = 0;
    for (int lane = 0; lane < LANES; lane++) lane_edges[lane] = 0;
    if (!$value$plusargs("window_from_ns=%f", window_from_ns)) $fatal(1, "no +window_from_ns=");
    if (!$value$plusargs("window_cycles=%d", window_cycles)) $fatal(1, "no +window_cycles=");

    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(1.0) ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.4) rst_n = 1'b1;
    if ($realtime >= window_from_ns) $fatal(1, "reset ends at %0t, after the window opens", $realtime);

    #(window_from_ns - $realtime);
    counting = 1'b1;
    $display("IDLE window from %0t", $realtime);
    repeat (window_cycles) begin
      #(CLK_PERIOD);
      if (controls !== '0) begin
        if (errors++ < 10) $display("ERROR %0t: control outputs %b while idle", $realtime, controls);
      end
    end
    counting = 1'b0;
    $display("IDLE window to %0t, %0d cycles", $realtime, window_cycles);

    $display("IDLE clk edges %0d, ring_clk edges %0d", clk_edges, ring_edges);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("IDLE u_lane%0d clk edges %0d", lane, lane_edges[lane]);
      if (lane_edges[lane] != 0) begin
        errors++;
        $display("ERROR u_lane%0d clock not stopped by its gate", lane);
      end
    end
    if (clk_edges != window_cycles || ring_edges == 0) begin
      errors++;
      $display("ERROR the block's clocks did not run through the window");
    end
    $display("IDLE %s", errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) $error("block not idle");
    $finish;
  end

endmodule
