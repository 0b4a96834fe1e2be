// ---------------------------------------------------------------------------
// lane_replay_tb.sv : lone lane driven from a recorded port trace
// ---------------------------------------------------------------------------
`timescale 1ns/100fs

module lane_replay_tb;

  logic         clk      = 1'b0;
  logic         ring_clk = 1'b0;
  logic [673:0] inputs   = '0;
  logic [620:0] outputs;

  // ===========================================================================
  // Lane
  // ===========================================================================
  vpf_lane u_lane (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (inputs[673]),
    .ring_rst_n      (inputs[672]),
    .lane_id         (inputs[671:669]),
    .scan_en         (inputs[668]),
    .scan_in         (inputs[667:663]),
    .bin_valid       (inputs[662]),
    .bin_data        (inputs[661:470]),
    .bin_info        (inputs[469:438]),
    .xslot           (inputs[437:435]),
    .xrsp_valid      (inputs[434]),
    .xrsp_data       (inputs[433:306]),
    .breq_valid      (inputs[305]),
    .breq_data       (inputs[304:292]),
    .slab_hist       (inputs[291:289]),
    .slab_reads      (inputs[288:286]),
    .res_req         (inputs[285]),
    .hdma_valid      (inputs[284]),
    .hdma_write      (inputs[283]),
    .hdma_addr       (inputs[282:273]),
    .hfill_data      (inputs[272:17]),
    .ring_din        (inputs[16:1]),
    .ring_din_valid  (inputs[0]),
    .bin_free        (outputs[620]),
    .xreq_valid      (outputs[619]),
    .xreq_data       (outputs[618:606]),
    .brsp_valid      (outputs[605]),
    .brsp_data       (outputs[604:477]),
    .slab_rd_done    (outputs[476]),
    .slab_wr_done    (outputs[475]),
    .res_avail       (outputs[474]),
    .res_valid       (outputs[473]),
    .res_data        (outputs[472:281]),
    .hspill_valid    (outputs[280]),
    .hspill_data     (outputs[279:24]),
    .take_done       (outputs[23]),
    .lane_busy       (outputs[22]),
    .ring_dout       (outputs[21:6]),
    .ring_dout_valid (outputs[5]),
    .scan_out        (outputs[4:0])
  );

  // ===========================================================================
  // Replay
  // ===========================================================================
  // Clock edges and inputs are applied at their recorded times, the inputs
  // by nonblocking assignment, so that a clock edge in the same time step
  // still samples the old inputs, as in the recorded run. Every recorded
  // output value is compared half a picosecond later, where no event of
  // the record can fall.
  string        path;
  string        kind;
  longint       stop_ps;
  longint       time_ps;
  longint       now_ps;
  logic [1023:0] value;
  int           file;
  int           fields;
  longint       events;
  longint       compared;
  longint       errors;

  // An output can change more than once in one time step, so only the
  // last value recorded at that time is compared.
  logic [620:0] expected;
  longint       expected_ps = -1;

  task automatic check_outputs(input longint at_ps);
    #0.5ps;
    compared++;
    if (outputs !== expected) begin
      errors++;
      if (errors <= 10) $display("ERROR %0d ps: lane outputs %h, recorded %h", at_ps, outputs, expected);
    end
  endtask

  initial begin
    events   = 0;
    compared = 0;
    errors   = 0;
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "no +trace= file");
    if (!$value$plusargs("stop_ps=%d", stop_ps)) stop_ps = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %d %h\n", kind, time_ps, value);
      if (fields != 3) break;
      if (stop_ps >= 0 && time_ps > stop_ps) break;
      now_ps = longint'($realtime * 1000.0);
      if (time_ps > now_ps) #((time_ps - now_ps) * 1ps);
      events++;
      case (kind)
        "C": clk = value[0];
        "R": ring_clk = value[0];
        "I": inputs <= value[673:0];
        "O": begin
          expected = value[620:0];
          if (time_ps != expected_ps) fork check_outputs(time_ps); join_none
          expected_ps = time_ps;
        end
        default: begin
          errors++;
          $display("ERROR unread event %s", kind);
        end
      endcase
    end
    $fclose(file);
    #1ps;

    $display("REPLAY %0d events to %0d ps, %0d output values compared, %0d differ", events,
             longint'($realtime * 1000.0), compared, errors);
    $display("REPLAY %s", (errors == 0 && compared > 0) ? "PASS" : "FAIL");
    if (errors != 0 || compared == 0) $error("replay differs from the record");
    $finish;
  end

endmodule
