// ---------------------------------------------------------------------------
// tb_top_xbar.sv : crossbar hub latency from every lane to every bank
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_xbar;
  import vpf_pkg::*;

  // Lane port to lane port, request flop to return input
  localparam int LATENCY = 3 + 2 * HUB_STAGES;
  localparam int CYCLES  = 4000;

  logic clk = 1'b0;
  logic rst_n;

  logic [2:0]                          xslot;
  logic [LANES-1:0]                    xreq_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]  xreq_data;
  logic [LANES-1:0]                    breq_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]  breq_data;
  logic [LANES-1:0]                    brsp_valid;
  logic [LANES-1:0][RETURN_BITS-1:0]   brsp_data;
  logic [LANES-1:0]                    xrsp_valid;
  logic [LANES-1:0][RETURN_BITS-1:0]   xrsp_data;

  // Wire stages and hub, connected as in vpf_top
  logic [LANES-1:0]                    hub_xreq_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]  hub_xreq_data;
  logic [LANES-1:0]                    hub_brsp_valid;
  logic [LANES-1:0][RETURN_BITS-1:0]   hub_brsp_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    top_xbar_stage u_stage (
      .clk               (clk),
      .rst_n             (rst_n),
      .request_valid_in  (xreq_valid[lane]),
      .request_data_in   (xreq_data[lane]),
      .request_valid_out (hub_xreq_valid[lane]),
      .request_data_out  (hub_xreq_data[lane]),
      .return_valid_in   (brsp_valid[lane]),
      .return_data_in    (brsp_data[lane]),
      .return_valid_out  (hub_brsp_valid[lane]),
      .return_data_out   (hub_brsp_data[lane])
    );
  end

  top_xbar dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .xslot      (xslot),
    .xreq_valid (hub_xreq_valid),
    .xreq_data  (hub_xreq_data),
    .breq_valid (breq_valid),
    .breq_data  (breq_data),
    .brsp_valid (hub_brsp_valid),
    .brsp_data  (hub_brsp_data),
    .xrsp_valid (xrsp_valid),
    .xrsp_data  (xrsp_data)
  );

  always #0.5 clk = !clk;

  // The hub slot t of the current cycle, tracked from xslot two cycles back
  logic [2:0] xslot_delay1_q;
  logic [2:0] slot_of_cycle;

  always_ff @(posedge clk) begin
    xslot_delay1_q <= xslot;
    slot_of_cycle  <= xslot_delay1_q;
  end

  // ---------------------------------------------------------------------------
  // Lane models
  // ---------------------------------------------------------------------------
  // Each lane registers xslot and sends a request in the slot two cycles on,
  // as a partition does.
  int                         cycle;
  logic [LANES-1:0][2:0]      lane_slot_q;
  logic [LANES-1:0]           lane_slot_known_q;
  int                         sent_cycle  [LANES][$];
  int                         sent_bank   [LANES][$];
  logic [REQUEST_BITS-1:0]    sent_data   [LANES][$];
  int                         pair_count  [LANES][LANES];
  int                         errors;
  int                         checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle             <= 0;
      xreq_valid        <= '0;
      lane_slot_known_q <= '0;
    end else begin
      cycle <= cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_slot_q[lane]       <= xslot;
        lane_slot_known_q[lane] <= 1'b1;
        xreq_valid[lane]        <= lane_slot_known_q[lane] & ($urandom_range(0, 3) != 0);
        xreq_data[lane]         <= REQUEST_BITS'($urandom);
      end
    end
  end

  // Record what each lane sent, with the bank that its slot selects
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (xreq_valid[lane]) begin
          sent_cycle[lane].push_back(cycle);
          sent_bank[lane].push_back((lane + int'(slot_of_cycle)) % LANES);
          sent_data[lane].push_back(xreq_data[lane]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank models: input flop, SRAM capture, output flop
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                    bank_in_valid_q;
  logic [LANES-1:0][REQUEST_BITS-1:0]  bank_in_data_q;
  logic [LANES-1:0]                    bank_ram_valid_q;
  logic [LANES-1:0][REQUEST_BITS-1:0]  bank_ram_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_in_valid_q  <= '0;
      bank_ram_valid_q <= '0;
      brsp_valid       <= '0;
    end else begin
      bank_in_valid_q  <= breq_valid;
      bank_ram_valid_q <= bank_in_valid_q;
      brsp_valid       <= bank_ram_valid_q;
    end
    bank_in_data_q  <= breq_data;
    bank_ram_data_q <= bank_in_data_q;
    for (int bank = 0; bank < LANES; bank++) begin
      brsp_data[bank] <= {96'(bank_ram_data_q[bank] * 7), 8'(8'hA0 + bank), 3'd0, bank_ram_data_q[bank], 8'(bank)};
    end
  end

  // ---------------------------------------------------------------------------
  // Return check at every lane port
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int due;
        due = (sent_cycle[lane].size() != 0) && (sent_cycle[lane][0] + LATENCY == cycle);
        if (xrsp_valid[lane] && !due) begin
          $error("lane %0d: return in cycle %0d with no request due", lane, cycle);
          errors++;
        end else if (due && !xrsp_valid[lane]) begin
          $error("lane %0d: no return in cycle %0d for the request of cycle %0d", lane, cycle, sent_cycle[lane][0]);
          errors++;
          void'(sent_cycle[lane].pop_front());
          void'(sent_bank[lane].pop_front());
          void'(sent_data[lane].pop_front());
        end else if (due) begin
          int bank;
          bank = sent_bank[lane][0];
          if (xrsp_data[lane] !== {96'(sent_data[lane][0] * 7), 8'(8'hA0 + bank), 3'd0, sent_data[lane][0], 8'(bank)}) begin
            $error("lane %0d: return in cycle %0d is %h, expected bank %0d data %h",
                   lane, cycle, xrsp_data[lane], bank, sent_data[lane][0]);
            errors++;
          end
          pair_count[lane][bank]++;
          checked++;
          void'(sent_cycle[lane].pop_front());
          void'(sent_bank[lane].pop_front());
          void'(sent_data[lane].pop_front());
        end
      end
    end
  end

  // Bank side: bank j gets the request of lane (j - t) mod 8, HUB_STAGES later
  logic [HUB_STAGES:0][LANES-1:0]                    past_valid;
  logic [HUB_STAGES:0][LANES-1:0][REQUEST_BITS-1:0]  past_data;
  logic [HUB_STAGES:0][2:0]                          past_slot;

  always @(negedge clk) begin
    if (!rst_n) begin
      past_valid = '0;
    end else begin
      past_valid[0] = xreq_valid;
      past_data[0]  = xreq_data;
      past_slot[0]  = slot_of_cycle;
      for (int bank = 0; bank < LANES; bank++) begin
        int lane;
        lane = (bank - int'(past_slot[HUB_STAGES]) + LANES) % LANES;
        if (breq_valid[bank] !== past_valid[HUB_STAGES][lane]) begin
          $error("bank %0d: request valid %b in cycle %0d, lane %0d sent %b", bank, breq_valid[bank], cycle,
                 lane, past_valid[HUB_STAGES][lane]);
          errors++;
        end else if (breq_valid[bank] && (breq_data[bank] !== past_data[HUB_STAGES][lane])) begin
          $error("bank %0d: request %h in cycle %0d, lane %0d sent %h", bank, breq_data[bank], cycle,
                 lane, past_data[HUB_STAGES][lane]);
          errors++;
        end
      end
      for (int stage = HUB_STAGES; stage > 0; stage--) begin
        past_valid[stage] = past_valid[stage-1];
        past_data[stage]  = past_data[stage-1];
        past_slot[stage]  = past_slot[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors  = 0;
    checked = 0;
    rst_n   = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    #0.2;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < LANES; bank++) begin
        if (pair_count[lane][bank] < 20) begin
          $error("lane %0d to bank %0d: only %0d returns checked", lane, bank, pair_count[lane][bank]);
          errors++;
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL top_xbar: %0d errors", errors);
    end
    $display("PASS top_xbar: %0d returns, latency %0d cycles at the lane ports for all 64 lane and bank pairs",
             checked, LATENCY);
    $finish;
  end

endmodule
