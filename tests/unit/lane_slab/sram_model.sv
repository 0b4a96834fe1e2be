// ---------------------------------------------------------------------------
// sram_model.sv : overwriting 256x64 SRAM model for lane benches
// ---------------------------------------------------------------------------
// The kit model merges a write into the old word, so these benches use this
// model instead. Read data is unknown after a cycle without enable, as in the
// kit model.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
