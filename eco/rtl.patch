# ----------------------------------------------------------------------
# rtl.patch    Coalescing statistics of release 1.4
# ----------------------------------------------------------------------

--- a/rtl/torp_bank.sv
+++ b/rtl/torp_bank.sv
@@ -53,7 +53,11 @@
   // Status
   input  logic         overflow_clear,
   output logic         overflow,
-  output logic         idle
+  output logic         idle,
+
+  // Statistics
+  output logic         merge_bit,
+  output logic         writeback_bit
 );
 
   // ====================================================================
@@ -226,7 +230,9 @@
     .sram_data      (retire_data),
     .sram_read_data (acc_read_data),
     .overflow_set   (overflow_set),
-    .idle           (coalescer_idle)
+    .idle           (coalescer_idle),
+    .merge_bit      (merge_bit),
+    .writeback_bit  (writeback_bit)
   );
 
   torp_sram_256x128 u_acc_sram (
--- a/rtl/torp_cluster.sv
+++ b/rtl/torp_cluster.sv
@@ -154,6 +154,11 @@
   logic [31:0]              event_count;
   logic [31:0]              result_count;
   logic [31:0]              busy_cycles;
+  logic [31:0]              merge_count;
+  logic [31:0]              writeback_count;
+  logic [3:0]               merge_sum;
+  logic [3:0]               writeback_sum;
+  logic                     stats_clear;
 
   // IEEE 1687 controls, on tck and synchronized to clk_core
   logic                     test_bist_start;
@@ -592,7 +597,9 @@
     .bist_done         (bist_done),
     .bist_fail         (bist_fail),
     .overflow          (overflow),
-    .overflow_clear    (overflow_clear)
+    .overflow_clear    (overflow_clear),
+    .merge_sum         (merge_sum),
+    .writeback_sum     (writeback_sum)
   );
 
   // ----------------------------------------------------------------------
@@ -631,14 +638,21 @@
   assign any_busy = |busy;
 
   torp_counters u_counters (
-    .clk            (clk_core),
-    .rst_n          (core_rst_n[RESET_CONTROL]),
-    .event_accepted (event_accepted),
-    .result_sent    (result_sent),
-    .any_busy       (any_busy),
-    .event_count    (event_count),
-    .result_count   (result_count),
-    .busy_cycles    (busy_cycles)
+    .clk                 (clk_core),
+    .spine_clk           (spine_clk),
+    .rst_n               (core_rst_n[RESET_CONTROL]),
+    .scan_en             (scan_en),
+    .event_accepted      (event_accepted),
+    .result_sent         (result_sent),
+    .any_busy            (any_busy),
+    .merge_increment     (merge_sum),
+    .writeback_increment (writeback_sum),
+    .stats_clear         (stats_clear),
+    .event_count         (event_count),
+    .result_count        (result_count),
+    .busy_cycles         (busy_cycles),
+    .merge_count         (merge_count),
+    .writeback_count     (writeback_count)
   );
 
   torp_cfg_regs u_cfg_regs (
@@ -693,7 +707,11 @@
     .tile_disable      (tile_disable),
     .event_count       (event_count),
     .result_count      (result_count),
-    .busy_cycles       (busy_cycles)
+    .busy_cycles       (busy_cycles),
+    .merge_count       (merge_count),
+    .writeback_count   (writeback_count),
+    .spine_running     (spine_enable),
+    .stats_clear       (stats_clear)
   );
 
   // ----------------------------------------------------------------------
--- a/rtl/torp_coalescer.sv
+++ b/rtl/torp_coalescer.sv
@@ -29,7 +29,11 @@
   input  logic [127:0] sram_read_data,
 
   output logic         overflow_set,
-  output logic         idle
+  output logic         idle,
+
+  // Statistics
+  output logic         merge_bit,
+  output logic         writeback_bit
 );
 
   localparam int         ENTRIES           = 4;
@@ -372,6 +376,23 @@
   assign idle = ~contribution_valid & (occupied == 3'd0) & (granted == 4'd0);
 
   // ====================================================================
+  // Statistics bits
+  // ====================================================================
+
+  // A merge is a contribution that hits an open entry in its lookup
+  // cycle, the fold into the entry under read included. A writeback is
+  // the write cycle of a retire.
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      merge_bit     <= 1'b0;
+      writeback_bit <= 1'b0;
+    end else begin
+      merge_bit     <= contribution_valid & (|hit);
+      writeback_bit <= retire_done;
+    end
+  end
+
+  // ====================================================================
   // Assertions
   // ====================================================================
 
--- a/rtl/torp_core_regs.sv
+++ b/rtl/torp_core_regs.sv
@@ -48,7 +48,13 @@
   input  logic [TILES-1:0] tile_disable,
   input  logic [31:0]      event_count,
   input  logic [31:0]      result_count,
-  input  logic [31:0]      busy_cycles
+  input  logic [31:0]      busy_cycles,
+  input  logic [31:0]      merge_count,
+  input  logic [31:0]      writeback_count,
+
+  // Statistics clear
+  input  logic             spine_running,
+  output logic             stats_clear
 );
 
   typedef enum logic [2:0] {
@@ -56,7 +62,8 @@
     DECODE,
     DRAIN,
     TABLE,
-    ACK
+    ACK,
+    CLEAR
   } state_t;
 
   typedef enum logic [2:0] {
@@ -81,6 +88,7 @@
   logic        all_table;
   logic        table_entry;
   logic        mode_valid;
+  logic        clear_write;
   logic [4:0]  r_code;
   logic [11:0] bin_width;
   logic [11:0] tof_scale;
@@ -104,6 +112,7 @@
   // ignored without a drain.
   assign mode_valid  = access_wdata[2:0] <= MODE_UNLOAD;
   assign table_entry = access_addr[7:6] == 2'd0;
+  assign clear_write = access_we & (access_addr == REG_STATS_CLEAR) & access_wdata[0];
 
   always_comb begin
     decoded = WRITE_NONE;
@@ -124,19 +133,21 @@
   // Read data
   always_comb begin
     case (access_addr)
-      REG_MODE:          read_data = {29'd0, mode};
-      REG_STATUS:        read_data = {28'd0, drain_pending, bist_running, clear_busy, drained};
-      REG_TILE_ENABLE:   read_data = {24'd0, tile_enable_mask};
-      REG_R_CODE:        read_data = {27'd0, r_code};
-      REG_TOF_BIN_WIDTH: read_data = {20'd0, bin_width};
-      REG_TOF_SCALE:     read_data = {20'd0, tof_scale};
-      REG_EVENT_COUNT:   read_data = event_count;
-      REG_RESULT_COUNT:  read_data = result_count;
-      REG_BUSY_CYCLES:   read_data = busy_cycles;
-      REG_TILE_STATUS:   read_data = {8'd0, tile_disable, clock_enable, tile_busy};
-      REG_OVERFLOW:      read_data = {24'd0, overflow};
-      REG_BIST_STATUS:   read_data = {bist_fail, 14'd0, bist_done & ~(|bist_fail), bist_done};
-      default:           read_data = 32'd0;
+      REG_MODE:            read_data = {29'd0, mode};
+      REG_STATUS:          read_data = {28'd0, drain_pending, bist_running, clear_busy, drained};
+      REG_TILE_ENABLE:     read_data = {24'd0, tile_enable_mask};
+      REG_R_CODE:          read_data = {27'd0, r_code};
+      REG_TOF_BIN_WIDTH:   read_data = {20'd0, bin_width};
+      REG_TOF_SCALE:       read_data = {20'd0, tof_scale};
+      REG_EVENT_COUNT:     read_data = event_count;
+      REG_RESULT_COUNT:    read_data = result_count;
+      REG_BUSY_CYCLES:     read_data = busy_cycles;
+      REG_TILE_STATUS:     read_data = {8'd0, tile_disable, clock_enable, tile_busy};
+      REG_OVERFLOW:        read_data = {24'd0, overflow};
+      REG_BIST_STATUS:     read_data = {bist_fail, 14'd0, bist_done & ~(|bist_fail), bist_done};
+      REG_MERGE_COUNT:     read_data = merge_count;
+      REG_WRITEBACK_COUNT: read_data = writeback_count;
+      default:             read_data = 32'd0;
     endcase
   end
 
@@ -158,10 +169,17 @@
           xfer_rdata <= access_we ? 32'd0 : read_data;
           if (access_we & (decoded != WRITE_NONE)) begin
             state <= DRAIN;
+          end else if (clear_write) begin
+            state <= CLEAR;
           end else begin
             state <= ACK;
           end
         end
+        CLEAR: begin
+          if (spine_running) begin
+            state <= ACK;
+          end
+        end
         DRAIN: begin
           if (drain_grant) begin
             state <= TABLE;
@@ -286,4 +304,10 @@
   assign drain_cfg_request = (state == DRAIN) | (state == TABLE);
   assign access_pending    = request | (state != IDLE);
 
+  // Statistics clear
+  // The clear is held until an edge at which the spine clock runs as
+  // well, so the counters on both clocks take it at the same edge. The
+  // pending access keeps the spine awake meanwhile.
+  assign stats_clear = (state == CLEAR) & spine_running;
+
 endmodule
--- a/rtl/torp_counters.sv
+++ b/rtl/torp_counters.sv
@@ -6,13 +6,20 @@
   import torp_pkg::*;
 (
   input  logic        clk,
+  input  logic        spine_clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        event_accepted,
   input  logic        result_sent,
   input  logic        any_busy,
+  input  logic [3:0]  merge_increment,
+  input  logic [3:0]  writeback_increment,
+  input  logic        stats_clear,
   output logic [31:0] event_count,
   output logic [31:0] result_count,
-  output logic [31:0] busy_cycles
+  output logic [31:0] busy_cycles,
+  output logic [31:0] merge_count,
+  output logic [31:0] writeback_count
 );
 
   logic count_event;
@@ -33,11 +40,17 @@
     end
   end
 
+  // The clear wins over an increment at its edge. The registered
+  // increments are kept, so they count after the clear.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_count  <= 32'd0;
       result_count <= 32'd0;
       busy_cycles  <= 32'd0;
+    end else if (stats_clear) begin
+      event_count  <= 32'd0;
+      result_count <= 32'd0;
+      busy_cycles  <= 32'd0;
     end else begin
       if (count_event) begin
         event_count <= event_count + 32'd1;
@@ -51,4 +64,71 @@
     end
   end
 
+  // ====================================================================
+  // Coalescing statistics
+  // ====================================================================
+
+  // The counters run on the spine clock behind load gates. Each gate is
+  // also open during the core reset, since the synchronous reset would
+  // otherwise never see an edge.
+  logic merge_clk;
+  logic writeback_clk;
+
+  torp_spine_clock_gate u_merge_gate (
+    .clk_core  (spine_clk),
+    .enable    ((merge_increment != 4'd0) | stats_clear | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (merge_clk)
+  );
+
+  torp_spine_clock_gate u_writeback_gate (
+    .clk_core  (spine_clk),
+    .enable    ((writeback_increment != 4'd0) | stats_clear | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (writeback_clk)
+  );
+
+  always_ff @(posedge merge_clk) begin
+    if (!rst_n) begin
+      merge_count <= 32'd0;
+    end else if (stats_clear) begin
+      merge_count <= 32'd0;
+    end else begin
+      merge_count <= merge_count + 32'(merge_increment);
+    end
+  end
+
+  always_ff @(posedge writeback_clk) begin
+    if (!rst_n) begin
+      writeback_count <= 32'd0;
+    end else if (stats_clear) begin
+      writeback_count <= 32'd0;
+    end else begin
+      writeback_count <= writeback_count + 32'(writeback_increment);
+    end
+  end
+
+  // ====================================================================
+  // Checks
+  // ====================================================================
+
+  // The checks start at the first reset, since the state before it is
+  // arbitrary
+  logic checks_armed = 1'b0;
+  logic cleared;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) checks_armed <= 1'b1;
+  end
+
+  // A clear reaches all five counters at the same edge, so all five
+  // read 0 after it
+  always_ff @(posedge clk) begin
+    cleared <= stats_clear & rst_n;
+    if (checks_armed && rst_n && !scan_en && cleared) begin
+      assert (event_count == 32'd0 && result_count == 32'd0 && busy_cycles == 32'd0
+              && merge_count == 32'd0 && writeback_count == 32'd0);
+    end
+  end
+
 endmodule
--- a/rtl/torp_pkg.sv
+++ b/rtl/torp_pkg.sv
@@ -38,21 +38,24 @@
   localparam logic [11:0] TS_RESET    = 12'h100;
 
   // Register map
-  localparam logic [15:0] REG_ID            = 16'h0000;
-  localparam logic [15:0] REG_MODE          = 16'h0004;
-  localparam logic [15:0] REG_STATUS        = 16'h0008;
-  localparam logic [15:0] REG_TILE_ENABLE   = 16'h000C;
-  localparam logic [15:0] REG_R_CODE        = 16'h0010;
-  localparam logic [15:0] REG_TOF_BIN_WIDTH = 16'h0014;
-  localparam logic [15:0] REG_TOF_SCALE     = 16'h0018;
-  localparam logic [15:0] REG_EVENT_COUNT   = 16'h0020;
-  localparam logic [15:0] REG_RESULT_COUNT  = 16'h0024;
-  localparam logic [15:0] REG_BUSY_CYCLES   = 16'h0028;
-  localparam logic [15:0] REG_TILE_STATUS   = 16'h002C;
-  localparam logic [15:0] REG_OVERFLOW      = 16'h0030;
-  localparam logic [15:0] REG_BIST_STATUS   = 16'h0034;
-  localparam logic [15:0] REG_TABLE_BASE    = 16'h1000;
-  localparam logic [15:0] REG_TABLE_ALL     = 16'h1800;
-  localparam logic [31:0] ID_VALUE          = 32'h544F_5250;
+  localparam logic [15:0] REG_ID              = 16'h0000;
+  localparam logic [15:0] REG_MODE            = 16'h0004;
+  localparam logic [15:0] REG_STATUS          = 16'h0008;
+  localparam logic [15:0] REG_TILE_ENABLE     = 16'h000C;
+  localparam logic [15:0] REG_R_CODE          = 16'h0010;
+  localparam logic [15:0] REG_TOF_BIN_WIDTH   = 16'h0014;
+  localparam logic [15:0] REG_TOF_SCALE       = 16'h0018;
+  localparam logic [15:0] REG_EVENT_COUNT     = 16'h0020;
+  localparam logic [15:0] REG_RESULT_COUNT    = 16'h0024;
+  localparam logic [15:0] REG_BUSY_CYCLES     = 16'h0028;
+  localparam logic [15:0] REG_TILE_STATUS     = 16'h002C;
+  localparam logic [15:0] REG_OVERFLOW        = 16'h0030;
+  localparam logic [15:0] REG_BIST_STATUS     = 16'h0034;
+  localparam logic [15:0] REG_MERGE_COUNT     = 16'h0100;
+  localparam logic [15:0] REG_WRITEBACK_COUNT = 16'h0104;
+  localparam logic [15:0] REG_STATS_CLEAR     = 16'h0108;
+  localparam logic [15:0] REG_TABLE_BASE      = 16'h1000;
+  localparam logic [15:0] REG_TABLE_ALL       = 16'h1800;
+  localparam logic [31:0] ID_VALUE            = 32'h544F_5250;
 
 endpackage
--- a/rtl/torp_spine.sv
+++ b/rtl/torp_spine.sv
@@ -44,7 +44,11 @@
 
   // Overflow
   output logic [BANKS-1:0]        overflow,
-  input  logic [BANKS-1:0]        overflow_clear
+  input  logic [BANKS-1:0]        overflow_clear,
+
+  // Statistics
+  output logic [3:0]              merge_sum,
+  output logic [3:0]              writeback_sum
 );
 
   localparam int REQUEST_WIDTH = 1 + 8 + 80;
@@ -233,6 +237,8 @@
   // ====================================================================
 
   logic [BANKS-1:0] bank_idle;
+  logic [BANKS-1:0] bank_merge;
+  logic [BANKS-1:0] bank_writeback;
 
   for (genvar i = 0; i < BANKS; i++) begin : g_bank
     torp_bank #(
@@ -276,7 +282,9 @@
       .bist_acc_fail     (bist_fail[BANKS+i]),
       .overflow_clear    (overflow_clear[i]),
       .overflow          (overflow[i]),
-      .idle              (bank_idle[i])
+      .idle              (bank_idle[i]),
+      .merge_bit         (bank_merge[i]),
+      .writeback_bit     (bank_writeback[i])
     );
   end
 
@@ -284,6 +292,35 @@
   assign spine_busy = ~(&tile_port_idle) | ~(&bank_idle) | image_port_active | clear_busy | bist_running;
 
   // ====================================================================
+  // Statistics sum
+  // ====================================================================
+
+  // The stage stands at the middle of the spine, between banks 3 and 4,
+  // so that neither leg to it or on to the counters at the west end
+  // crosses more than half the spine in a cycle.
+  logic [3:0] merge_total;
+  logic [3:0] writeback_total;
+
+  always_comb begin
+    merge_total     = 4'd0;
+    writeback_total = 4'd0;
+    for (int b = 0; b < BANKS; b++) begin
+      merge_total     = merge_total + {3'd0, bank_merge[b]};
+      writeback_total = writeback_total + {3'd0, bank_writeback[b]};
+    end
+  end
+
+  always_ff @(posedge spine_clk) begin
+    if (!rst_n) begin
+      merge_sum     <= 4'd0;
+      writeback_sum <= 4'd0;
+    end else begin
+      merge_sum     <= merge_total;
+      writeback_sum <= writeback_total;
+    end
+  end
+
+  // ====================================================================
   // Checks
   // ====================================================================
 
@@ -310,6 +347,15 @@
     end
   end
 
+  // No statistics bit is in flight while the spine is stopped. A bit
+  // held over a stop would reach the counters only at the next wake, so
+  // a read after the drain would come short.
+  always_ff @(posedge clk_core) begin
+    if (checks_armed && rst_n && !scan_en && !spine_running) begin
+      assert (bank_merge == '0 && bank_writeback == '0 && merge_sum == 4'd0 && writeback_sum == 4'd0);
+    end
+  end
+
   // After every spine edge the rotators' spine-clocked selects equal
   // the free-running slot counters, so a request or a read return never
   // passes the rotators on a stale select; while the spine is stopped
