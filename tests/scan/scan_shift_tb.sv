// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift of random bits through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int  EXTRA_BITS  = 64;

  logic [CLOCKS-1:0] clocks;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clocks   (clocks),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Each clock shifts alone, so that a chain that takes a flop of another
  // clock breaks in this test. Bits enter at the falling edge and leave
  // after the rising edge; flops start unknown, so a chain's first known
  // output must come exactly CHAIN_LENGTH edges after its first bit.
  bit     sent     [CHAINS][$];
  int     compared [CHAINS];
  int     errors   [CHAINS];
  int     first_known [CHAINS];
  string  first_error [CHAINS];
  bit     four_state;
  int     seed;
  int     failed;

  task automatic shift_clock(input int clock);
    int edges;
    bit expected;

    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] + EXTRA_BITS > edges) begin
        edges = CHAIN_LENGTH[chain] + EXTRA_BITS;
      end
    end

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          scan_in[chain] = $urandom_range(0, 1);
          sent[chain].push_back(scan_in[chain]);
        end
      end
      #(HALF_PERIOD);
      clocks[clock] = 1'b1;
      #(HALF_PERIOD);
      clocks[clock] = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] != clock || edge_index > CHAIN_LENGTH[chain] + EXTRA_BITS) begin
          continue;
        end
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_index;
        end
        if (edge_index < CHAIN_LENGTH[chain]) begin
          if (four_state && !$isunknown(scan_out[chain]) && errors[chain]++ == 0) begin
            $sformat(first_error[chain], "known output %b at edge %0d, before the chain's length",
                     scan_out[chain], edge_index);
          end
          continue;
        end
        expected = sent[chain][edge_index - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected && errors[chain]++ == 0) begin
          $sformat(first_error[chain], "output %b at edge %0d, expected %b (bit %0d)",
                   scan_out[chain], edge_index, expected, edge_index - CHAIN_LENGTH[chain]);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    four_state = $test$plusargs("four_state");
    void'($urandom(seed));
    clocks  = '0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]    = 0;
      errors[chain]      = 0;
      first_known[chain] = -1;
    end

    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_clock(clock);
    end

    // ===========================================================================
    // Results
    // ===========================================================================
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        $display("CHAIN %0d clock %s length %0d parity %0d PASS bits %0d", chain,
                 CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain], CHAIN_PARITY[chain], compared[chain]);
      end else begin
        failed++;
        $display("CHAIN %0d clock %s length %0d parity %0d FAIL errors %0d of %0d, first known output at edge %0d, %s",
                 chain, CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain], CHAIN_PARITY[chain], errors[chain],
                 compared[chain], first_known[chain], first_error[chain]);
      end
    end
    $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) $error("%0d chains failed", failed);
    $finish;
  end

endmodule
