# ----------------------------------------------------------------------
# sum_stage_past_linger.patch    Deliberate bad copy, sum stage past the spine linger
# ----------------------------------------------------------------------
# Seven registers ahead of the sum stage delay the bank bits, so the sum
# loads a bit eight spine edges after its cause and the counter a bit
# later. On the workload run the good tree's spine stops soonest eight
# edges after the last statistics bit of a burst, since other wake terms
# hold it past the four-cycle linger there. With six stages or fewer
# every bit reaches the counters before that stop and the copy passes the
# run. With seven the sum register still holds the last writebacks when
# the spine stops.
# file: rtl/torp_spine.sv
# expect: No statistics bit is in flight while the spine is stopped
# run: workload

--- a/rtl/torp_spine.sv
+++ b/rtl/torp_spine.sv
@@ -298,15 +298,29 @@
   // The stage stands at the middle of the spine, between banks 3 and 4,
   // so that neither leg to it or on to the counters at the west end
   // crosses more than half the spine in a cycle.
-  logic [3:0] merge_total;
-  logic [3:0] writeback_total;
+  localparam int LATE_STAGES = 7;
+
+  logic [3:0]                        merge_total;
+  logic [3:0]                        writeback_total;
+  logic [LATE_STAGES-1:0][BANKS-1:0] late_merge;
+  logic [LATE_STAGES-1:0][BANKS-1:0] late_writeback;
+
+  always_ff @(posedge spine_clk) begin
+    if (!rst_n) begin
+      late_merge     <= '0;
+      late_writeback <= '0;
+    end else begin
+      late_merge     <= {late_merge[LATE_STAGES-2:0], bank_merge};
+      late_writeback <= {late_writeback[LATE_STAGES-2:0], bank_writeback};
+    end
+  end
 
   always_comb begin
     merge_total     = 4'd0;
     writeback_total = 4'd0;
     for (int b = 0; b < BANKS; b++) begin
-      merge_total     = merge_total + {3'd0, bank_merge[b]};
-      writeback_total = writeback_total + {3'd0, bank_writeback[b]};
+      merge_total     = merge_total + {3'd0, late_merge[LATE_STAGES-1][b]};
+      writeback_total = writeback_total + {3'd0, late_writeback[LATE_STAGES-1][b]};
     end
   end
 
