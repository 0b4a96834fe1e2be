`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// vpf_tb_stream_check.sv : stream output rule checker
// ---------------------------------------------------------------------------
module vpf_tb_stream_check #(
  parameter int    WIDTH = 258,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             armed,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] payload,
  output int               errors,
  output longint           checked
);

  logic             held         = 1'b0;
  logic [WIDTH-1:0] held_payload = '0;

  initial begin
    errors  = 0;
    checked = 0;
  end

  // Valid held until taken, payload stable while stalled
  // A reset of the block may withdraw a stalled beat, so the hold rule starts
  // again from the first edge after rst_n is released.
  always @(posedge clk) begin
    if (armed) begin
      checked = checked + 1;
      if (rst_n && held && tvalid !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR %0t %s: tvalid fell before the beat was taken", $realtime, NAME);
      end
      if (rst_n && held && tvalid === 1'b1 && payload !== held_payload) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR %0t %s: beat changed while stalled", $realtime, NAME);
      end
      if (!rst_n && tvalid === 1'b1 && tready === 1'b1) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR %0t %s: transfer while in reset", $realtime, NAME);
      end
    end
    held         <= rst_n && tvalid === 1'b1 && tready !== 1'b1;
    held_payload <= payload;
  end

endmodule
