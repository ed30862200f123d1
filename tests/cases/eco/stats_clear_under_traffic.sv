// ----------------------------------------------------------------------
// stats_clear_under_traffic.sv    One STATS_CLEAR write under back-projection
// ----------------------------------------------------------------------

module stats_clear_under_traffic;

  localparam logic [15:0] STATS_CLEAR = 16'h0108;

  int unsigned merges;
  int unsigned writebacks;
  bit          port_used;
  bit          done;

  // The write enters at the core side of the register block while the
  // bench leaves the register port idle. A bench access started during
  // it would take its acknowledge, so that is reported as a failure.
  initial begin
    wait (torp_cluster_tb.dut.u_counters.merge_count >= 64 && torp_cluster_tb.dut.u_counters.writeback_count >= 64
          && !torp_cluster_tb.cfg_req && !torp_cluster_tb.dut.xfer_ack);
    @(negedge torp_cluster_tb.clk_core);
    merges     = torp_cluster_tb.dut.u_counters.merge_count;
    writebacks = torp_cluster_tb.dut.u_counters.writeback_count;
    force torp_cluster_tb.dut.xfer_we    = 1'b1;
    force torp_cluster_tb.dut.xfer_addr  = STATS_CLEAR;
    force torp_cluster_tb.dut.xfer_wdata = 16'h0001;
    force torp_cluster_tb.dut.xfer_req   = 1'b1;
    $display("DRIVER STATS_CLEAR requested at %0t with MERGE_COUNT %0d and WRITEBACK_COUNT %0d", $time, merges, writebacks);
    fork
      forever begin
        @(negedge torp_cluster_tb.clk_core);
        if (!done && torp_cluster_tb.cfg_req) port_used = 1;
      end
    join_none

    wait (torp_cluster_tb.dut.xfer_ack);
    @(negedge torp_cluster_tb.clk_core);
    force torp_cluster_tb.dut.xfer_req = 1'b0;
    wait (!torp_cluster_tb.dut.xfer_ack);
    @(negedge torp_cluster_tb.clk_core);
    done = 1;
    release torp_cluster_tb.dut.xfer_req;
    release torp_cluster_tb.dut.xfer_we;
    release torp_cluster_tb.dut.xfer_addr;
    release torp_cluster_tb.dut.xfer_wdata;

    if (port_used) $display("BENCH FAIL driver: the register port was used during the driven STATS_CLEAR");
    else $display("DRIVER STATS_CLEAR acknowledged at %0t", $time);
  end

endmodule

bind torp_cluster_tb stats_clear_under_traffic u_stats_clear_under_traffic ();
