// ---------------------------------------------------------------------------
// top_window.sv : testbench add-on that ends the workload at its window
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module top_window;

  // ===========================================================================
  // Stop at the window's end
  // ===========================================================================
  // The activity file runs from the window's start to the end of the run,
  // so the run is ended at the window's end. The testbench's checks up to
  // that time must have found no error, and some filtered beats must have
  // been compared by then.
  longint stop_ps;
  int     total;

  initial begin
    if (!$value$plusargs("stop_ps=%d", stop_ps)) $fatal(1, "no +stop_ps=");
    #(stop_ps * 1ps);
    total = vpf_tb.errors + vpf_tb.filt_rule_errors + vpf_tb.spill_rule_errors;
    $display("WINDOW end at %0d ps: filt beats %0d and spill beats %0d checked, %0d errors",
             longint'($realtime * 1000.0), vpf_tb.filt_checked, vpf_tb.spill_checked, total);
    $display("WINDOW %s", (total == 0 && vpf_tb.filt_checked > 0) ? "PASS" : "FAIL");
    if (total != 0 || vpf_tb.filt_checked == 0) $error("workload failed before the window's end");
    $finish;
  end

endmodule
