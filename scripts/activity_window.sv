// ----------------------------------------------------------------------
// activity_window.sv    Switching activity of one testbench window
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module activity_window;

  torp_cluster_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  // The window is given in ns of testbench time. Dumping starts at its
  // first edge, so the file covers the window and nothing before it.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) &&
        $value$plusargs("activity_to_ns=%f", to_ns) &&
        $value$plusargs("activity_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY window %0.1f to %0.1f ns in %s", from_ns, to_ns, file);
      $finish;
    end
  end

endmodule
