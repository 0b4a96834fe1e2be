// ---------------------------------------------------------------------------
// top_xbar_stage.sv : crossbar wire stage of one partition
// ---------------------------------------------------------------------------
module top_xbar_stage
  import vpf_pkg::*;
#(
  parameter int STAGES = HUB_STAGES - 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    request_valid_in,
  input  logic [REQUEST_BITS-1:0] request_data_in,
  output logic                    request_valid_out,
  output logic [REQUEST_BITS-1:0] request_data_out,
  input  logic                    return_valid_in,
  input  logic [RETURN_BITS-1:0]  return_data_in,
  output logic                    return_valid_out,
  output logic [RETURN_BITS-1:0]  return_data_out
);

  logic                    request_valid_q [STAGES+1];
  logic [REQUEST_BITS-1:0] request_data_q  [STAGES+1];
  logic                    return_valid_q  [STAGES+1];
  logic [RETURN_BITS-1:0]  return_data_q   [STAGES+1];

  assign request_valid_q[0] = request_valid_in;
  assign request_data_q[0]  = request_data_in;
  assign return_valid_q[0]  = return_valid_in;
  assign return_data_q[0]   = return_data_in;

  // Registers on the wire to the hub
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid_q[stage] <= 1'b0;
        return_valid_q[stage]  <= 1'b0;
      end else begin
        request_valid_q[stage] <= request_valid_q[stage-1];
        return_valid_q[stage]  <= return_valid_q[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      request_data_q[stage] <= request_data_q[stage-1];
      return_data_q[stage]  <= return_data_q[stage-1];
    end
  end

  assign request_valid_out = request_valid_q[STAGES];
  assign request_data_out  = request_data_q[STAGES];
  assign return_valid_out  = return_valid_q[STAGES];
  assign return_data_out   = return_data_q[STAGES];

endmodule
