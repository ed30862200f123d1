# ----------------------------------------------------------------------
# model.patch    Word contributions and statistics registers in the model
# ----------------------------------------------------------------------

--- a/model/torp_model.sv
+++ b/model/torp_model.sv
@@ -49,6 +49,11 @@
   localparam logic [15:0] ADDR_TABLE_BASE    = 16'h1000;
   localparam logic [15:0] ADDR_TABLE_ALL     = 16'h1800;
 
+  // Statistics registers of release 1.4
+  localparam logic [15:0] ADDR_MERGE_COUNT     = 16'h0100;
+  localparam logic [15:0] ADDR_WRITEBACK_COUNT = 16'h0104;
+  localparam logic [15:0] ADDR_STATS_CLEAR     = 16'h0108;
+
   // Tile table port
   localparam int          TABLE_K     = 'h00;
   localparam int          TABLE_G     = 'h20;
@@ -165,11 +170,15 @@
 
   // Every voxel inside both windows of a walked plane, with its weight.
   // words counts the storage words holding at least one such voxel.
+  // The tile sends each of these words to its bank as one contribution
+  // of four slots, also where the slot values are zero, so word lists
+  // them and words is also the event's count of word contributions.
   class torp_tube;
     int          voxel [$];
     int unsigned weight [$];
     int          major_axis;
     int          words;
+    int          word [$];
 
     function int window_voxels();
       return voxel.size();
@@ -196,6 +205,12 @@
     int unsigned event_count;
     int unsigned result_count;
 
+    // Word contributions of the back-projection events taken since the
+    // last core reset or statistics clear. After a reset, or a clear
+    // made while drained, MERGE_COUNT plus WRITEBACK_COUNT equals it at
+    // the next drain.
+    longint      contributions;
+
     // BIST outcome as seen through BIST_STATUS
     bit          bist_done;
 
@@ -218,6 +233,7 @@
       tile_enable  = 'hFF;
       event_count  = 0;
       result_count = 0;
+      contributions = 0;
       bist_done    = 0;
     endfunction
 
@@ -238,6 +254,7 @@
       tile_enable  = 'hFF;
       event_count  = 0;
       result_count = 0;
+      contributions = 0;
       bist_done    = 0;
     endfunction
 
@@ -372,7 +389,12 @@
           end
         end
       end
-      foreach (word_used[w]) if (word_used[w]) tube.words++;
+      foreach (word_used[w]) begin
+        if (word_used[w]) begin
+          tube.word.push_back(w);
+          tube.words++;
+        end
+      end
       return tube;
     endfunction
 
@@ -389,6 +411,7 @@
     endfunction
 
     function void back_tube(torp_tube tube, int unsigned ratio);
+      contributions += longint'(tube.words);
       foreach (tube.voxel[k]) begin
         int     i = tube.voxel[k];
         longint contribution = (longint'(tube.weight[k]) * longint'(ratio)) >> 12;
@@ -405,6 +428,20 @@
       back_tube(project(d, tile_config[tile]), 32'(d.ratio));
     endfunction
 
+    // Word contributions that the tile sends for one back-projection event
+    function int contributions_of(descriptor_t d, int tile);
+      return project(d, tile_config[tile]).words;
+    endfunction
+
+    // Bank and row of a word index x/4 + 8y + 256z
+    function int word_bank(int word);
+      return (word % 8 + (word / 8) % SLAB_Y + word / (8 * SLAB_Y)) % BANKS;
+    endfunction
+
+    function int word_row(int word);
+      return ((word / (8 * SLAB_Y)) << 5) | ((word / 8) % SLAB_Y);
+    endfunction
+
     // ------------------------------------------------------------------
     // Image port
     // ------------------------------------------------------------------
@@ -478,6 +515,13 @@
         ADDR_TOF_BIN_WIDTH: foreach (tile_config[t]) tile_config[t].bin_width = 32'(data[11:0]);
         ADDR_TOF_SCALE:     foreach (tile_config[t]) tile_config[t].tof_scale = 32'(data[11:0]);
         ADDR_OVERFLOW:      overflow = overflow & ~data[7:0];
+        ADDR_STATS_CLEAR: begin
+          if (data[0]) begin
+            event_count   = 0;
+            result_count  = 0;
+            contributions = 0;
+          end
+        end
         default: begin
           if (address >= ADDR_TABLE_BASE && address < ADDR_TABLE_ALL)
             table_write(32'(address - ADDR_TABLE_BASE) >> 8, 32'(address[7:0]), data);
@@ -506,6 +550,8 @@
         ADDR_TILE_STATUS:   known_bits = 32'hFF00_0000;
         ADDR_OVERFLOW:      value = 32'(overflow);
         ADDR_BIST_STATUS:   value = bist_done ? 32'h0000_0003 : 32'h0;
+        ADDR_MERGE_COUNT,
+        ADDR_WRITEBACK_COUNT: known_bits = 0;
         default: begin
           if (address >= ADDR_TABLE_BASE && address < ADDR_TABLE_ALL + 'h100) known_bits = 0;
         end
