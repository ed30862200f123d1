# ----------------------------------------------------------------------
# clear_misses_spine_counters.patch    Deliberate bad copy, clear misses the spine-clock counters
# ----------------------------------------------------------------------
# The clear zeroes the three counters on the free clock only, so
# MERGE_COUNT and WRITEBACK_COUNT keep counting through it. The driver
# writes STATS_CLEAR under back-projection traffic, which the locked
# bench never does.
# file: rtl/torp_counters.sv
# expect: A clear reaches all five counters at the same edge
# run: back_basic
# driver: tests/cases/eco/stats_clear_under_traffic.sv

--- a/rtl/torp_counters.sv
+++ b/rtl/torp_counters.sv
@@ -91,8 +91,6 @@
   always_ff @(posedge merge_clk) begin
     if (!rst_n) begin
       merge_count <= 32'd0;
-    end else if (stats_clear) begin
-      merge_count <= 32'd0;
     end else begin
       merge_count <= merge_count + 32'(merge_increment);
     end
@@ -101,8 +99,6 @@
   always_ff @(posedge writeback_clk) begin
     if (!rst_n) begin
       writeback_count <= 32'd0;
-    end else if (stats_clear) begin
-      writeback_count <= 32'd0;
     end else begin
       writeback_count <= writeback_count + 32'(writeback_increment);
     end
