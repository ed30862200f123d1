// ----------------------------------------------------------------------
// forward_monitor.sv    Window of the sustained forward run
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module forward_monitor;

  import torp_model::*;

  int start_ns;
  int end_ns;

  initial begin
    start_ns = -1;
    end_ns   = -1;
  end

  // The bench's first measured period in forward mode is the sustained
  // run. It clears and sets its measuring flag again in one time step
  // between batches, so the edges are waited for, not the level.
  initial begin
    do @(posedge torp_cluster_tb.measuring);
    while (torp_cluster_tb.model.mode != MODE_FORWARD);
    start_ns = int'($time);
    $display("FIGURE fwd_sustained_start_ns %0d", start_ns);
    @(negedge torp_cluster_tb.measuring);
    end_ns = int'($time);
    $display("FIGURE fwd_sustained_end_ns %0d", end_ns);
  end

  final begin
    if (start_ns < 0 || end_ns <= start_ns)
      $display("FORWARD WINDOW FAIL: start %0d ns, end %0d ns", start_ns, end_ns);
    else
      $display("FORWARD WINDOW PASS: %0d ns from %0d ns", end_ns - start_ns, start_ns);
  end

endmodule
