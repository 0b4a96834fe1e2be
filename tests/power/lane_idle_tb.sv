// ---------------------------------------------------------------------------
// lane_idle_tb.sv : lane with its clocks running and no input
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_idle_tb;

  localparam real CLK_PERIOD   = 1.0;
  localparam real RING_PERIOD  = 10.013;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 200;
  localparam int  IDLE_CYCLES  = 4000;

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
  // Lane with every input idle
  // ===========================================================================
  logic         bin_free;
  logic         xreq_valid;
  logic [12:0]  xreq_data;
  logic         brsp_valid;
  logic [127:0] brsp_data;
  logic         slab_rd_done;
  logic         slab_wr_done;
  logic         res_avail;
  logic         res_valid;
  logic [191:0] res_data;
  logic         hspill_valid;
  logic [255:0] hspill_data;
  logic         take_done;
  logic         lane_busy;
  logic [15:0]  ring_dout;
  logic         ring_dout_valid;
  logic [4:0]   scan_out;

  vpf_lane u_lane (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .lane_id         (3'd0),
    .scan_en         (1'b0),
    .scan_in         (5'd0),
    .scan_out        (scan_out),
    .bin_valid       (1'b0),
    .bin_data        ('0),
    .bin_info        ('0),
    .bin_free        (bin_free),
    .xslot           (3'd0),
    .xreq_valid      (xreq_valid),
    .xreq_data       (xreq_data),
    .xrsp_valid      (1'b0),
    .xrsp_data       ('0),
    .breq_valid      (1'b0),
    .breq_data       ('0),
    .brsp_valid      (brsp_valid),
    .brsp_data       (brsp_data),
    .slab_hist       (3'd0),
    .slab_reads      (3'd0),
    .slab_rd_done    (slab_rd_done),
    .slab_wr_done    (slab_wr_done),
    .res_avail       (res_avail),
    .res_req         (1'b0),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .hdma_valid      (1'b0),
    .hdma_write      (1'b0),
    .hdma_addr       ('0),
    .hfill_data      ('0),
    .hspill_valid    (hspill_valid),
    .hspill_data     (hspill_data),
    .take_done       (take_done),
    .lane_busy       (lane_busy),
    .ring_din        ('0),
    .ring_din_valid  (1'b0),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid)
  );

  // ===========================================================================
  // Reset, then idle cycles
  // ===========================================================================
  // The activity window opens SETTLE cycles after reset. Every control
  // output must stay low and known through it, or the lane was not idle.
  int  errors;
  logic [10:0] controls;

  assign controls = {bin_free, xreq_valid, brsp_valid, slab_rd_done, slab_wr_done, res_avail, res_valid,
                     hspill_valid, take_done, lane_busy, ring_dout_valid};

  initial begin
    errors = 0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(1.0) ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.4) rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    $display("IDLE window from %0t", $realtime);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (controls !== '0) begin
        if (errors++ < 10) $display("ERROR %0t: control outputs %b while idle", $realtime, controls);
      end
    end
    $display("IDLE window to %0t, %0d cycles", $realtime, IDLE_CYCLES);
    $display("IDLE %s", errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) $error("lane not idle");
    $finish;
  end

endmodule
