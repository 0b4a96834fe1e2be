// ---------------------------------------------------------------------------
// top_fifo.sv : register FIFO of the top level
// ---------------------------------------------------------------------------
module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [PTR_BITS:0]           write_ptr;
  logic [PTR_BITS:0]           read_ptr;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr[PTR_BITS-1:0]] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign count      = write_ptr - read_ptr;
  assign head_valid = (write_ptr != read_ptr);
  assign head_data  = entries[read_ptr[PTR_BITS-1:0]];

endmodule
