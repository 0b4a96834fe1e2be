// ---------------------------------------------------------------------------
// top_xbar.sv : time-division crossbar hub
// ---------------------------------------------------------------------------
module top_xbar
  import vpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  output logic [LANES-1:0][2:0]                xslot,
  input  logic [LANES-1:0]                     xreq_valid,
  input  logic [LANES-1:0][REQUEST_BITS-1:0]   xreq_data,
  output logic [LANES-1:0]                     breq_valid,
  output logic [LANES-1:0][REQUEST_BITS-1:0]   breq_data,
  input  logic [LANES-1:0]                     brsp_valid,
  input  logic [LANES-1:0][RETURN_BITS-1:0]    brsp_data,
  output logic [LANES-1:0]                     xrsp_valid,
  output logic [LANES-1:0][RETURN_BITS-1:0]    xrsp_data
);

  // The wire stages of each partition sit ahead of the rotators, so a
  // request meets its rotator HUB_STAGES - 1 cycles after it left the lane
  // and a return 2 + 2 * HUB_STAGES cycles after. Each rotator uses the slot
  // of the cycle in which the request left the lane.
  localparam logic [2:0] REQUEST_OFFSET = 3'((HUB_STAGES - 1) % LANES);
  localparam logic [2:0] RETURN_OFFSET  = 3'((2 + 2 * HUB_STAGES) % LANES);

  logic [2:0]            slot_q;
  logic [LANES-1:0][2:0] xslot_q;
  logic [2:0] request_slot;
  logic [2:0] return_slot;

  logic [LANES-1:0][REQUEST_BITS:0] request_in;
  logic [LANES-1:0][REQUEST_BITS:0] request_by1;
  logic [LANES-1:0][REQUEST_BITS:0] request_by2;
  logic [LANES-1:0][REQUEST_BITS:0] request_by4;

  logic [LANES-1:0][RETURN_BITS:0]  return_in;
  logic [LANES-1:0][RETURN_BITS:0]  return_by1;
  logic [LANES-1:0][RETURN_BITS:0]  return_by2;
  logic [LANES-1:0][RETURN_BITS:0]  return_by4;

  logic [LANES-1:0]                   request_valid_q;
  logic [LANES-1:0][REQUEST_BITS-1:0] request_data_q;
  logic [LANES-1:0]                   return_valid_q;
  logic [LANES-1:0][RETURN_BITS-1:0]  return_data_q;

  // Slot counter
  // xslot runs two slots ahead of the hub so that the lane can register it
  // and build the request that leaves its flop in that slot. Each partition
  // has a copy of its own, so that the copy can stand below its column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 3'd0;
    end else begin
      slot_q <= slot_q + 3'd1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_xslot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xslot_q[lane] <= 3'd2;
      end else begin
        xslot_q[lane] <= xslot_q[lane] + 3'd1;
      end
    end
  end

  assign xslot        = xslot_q;
  assign request_slot = slot_q - REQUEST_OFFSET;
  assign return_slot  = slot_q - RETURN_OFFSET;

  // Request rotation: bank j takes lane (j - t) mod 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_request_in
    assign request_in[lane] = {xreq_valid[lane], xreq_data[lane]};
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_request_rotate
    assign request_by1[bank] = request_slot[0] ? request_in[(bank + 7) % LANES]  : request_in[bank];
    assign request_by2[bank] = request_slot[1] ? request_by1[(bank + 6) % LANES] : request_by1[bank];
    assign request_by4[bank] = request_slot[2] ? request_by2[(bank + 4) % LANES] : request_by2[bank];
  end

  // Return rotation: lane i takes bank (i + t_req) mod 8
  for (genvar bank = 0; bank < LANES; bank++) begin : g_return_in
    assign return_in[bank] = {brsp_valid[bank], brsp_data[bank]};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return_rotate
    assign return_by1[lane] = return_slot[0] ? return_in[(lane + 1) % LANES]  : return_in[lane];
    assign return_by2[lane] = return_slot[1] ? return_by1[(lane + 2) % LANES] : return_by1[lane];
    assign return_by4[lane] = return_slot[2] ? return_by2[(lane + 4) % LANES] : return_by2[lane];
  end

  // Hub registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      return_valid_q  <= '0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        request_valid_q[index] <= request_by4[index][REQUEST_BITS];
        return_valid_q[index]  <= return_by4[index][RETURN_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LANES; index++) begin
      request_data_q[index] <= request_by4[index][REQUEST_BITS-1:0];
      return_data_q[index]  <= return_by4[index][RETURN_BITS-1:0];
    end
  end

  assign breq_valid = request_valid_q;
  assign breq_data  = request_data_q;
  assign xrsp_valid = return_valid_q;
  assign xrsp_data  = return_data_q;

endmodule
