# =============================================================================
# rtl.patch : cull_off ECO of the RTL
# =============================================================================

diff --git a/rtl/crw.v b/rtl/crw.v
index 9766249..7d54751 100644
--- a/rtl/crw.v
+++ b/rtl/crw.v
@@ -59,6 +59,7 @@ module crw (
     wire         cfg_valid;
     wire [2:0]   cfg_engine;
     wire [15:0]  cfg_clear_depth;
+    wire         cfg_cull_off;
     wire         bist_start;
     wire         status_clear_ok;
     wire         bist_done;
@@ -165,6 +166,7 @@ module crw (
         .rst_n           (walker_rst_n),
         .scan_en         (scan_en),
         .cfg_engine      (cfg_engine),
+        .cfg_cull_off    (cfg_cull_off),
         .entry_valid     (entry_valid),
         .entry_data      (entry_data),
         .entry_take      (entry_take),
@@ -335,6 +337,7 @@ module crw (
         .cfg_valid       (cfg_valid),
         .cfg_engine      (cfg_engine),
         .cfg_clear_depth (cfg_clear_depth),
+        .cfg_cull_off    (cfg_cull_off),
         .bist_start      (bist_start),
         .status_clear_ok (status_clear_ok)
     );
diff --git a/rtl/crw_ring.v b/rtl/crw_ring.v
index 270d65f..2ccf78e 100644
--- a/rtl/crw_ring.v
+++ b/rtl/crw_ring.v
@@ -23,6 +23,7 @@ module crw_ring (
     output wire         cfg_valid,
     output wire [2:0]   cfg_engine,
     output wire [15:0]  cfg_clear_depth,
+    output wire         cfg_cull_off,
     output wire         bist_start,
     output wire         status_clear_ok
 );
@@ -34,6 +35,7 @@ module crw_ring (
     reg  [63:0] ring_q;
     reg  [2:0]  engine_copy;
     reg  [15:0] depth_copy;
+    reg         cull_off_copy;
     reg         configured;
     reg         ring_done;
     reg         done_low_seen;
@@ -76,7 +78,8 @@ module crw_ring (
     assign status_fail   = ring_done ? result_fail : 23'd0;
     assign status_cycles = ring_done ? result_cycles : 16'd0;
 
-    assign status_word = {3'd0,
+    assign status_word = {2'd0,
+                          cull_off_copy,
                           status_cycles,
                           status_fail,
                           status_pass,
@@ -112,10 +115,12 @@ module crw_ring (
         if (!ring_rst_n) begin
             engine_copy <= 3'd0;
             depth_copy  <= 16'd0;
+            cull_off_copy <= 1'b0;
             configured  <= 1'b0;
         end else if (ring_update) begin
             engine_copy <= ring_q[2:0];
             depth_copy  <= ring_q[18:3];
+            cull_off_copy <= ring_q[20];
             configured  <= 1'b1;
         end
     end
@@ -221,7 +226,7 @@ module crw_ring (
     reg         request_q;
     reg         pending_update;
     reg         pending_bist;
-    reg  [20:0] transfer_data;
+    reg  [21:0] transfer_data;
 
     wire        transfer_start;
 
@@ -281,7 +286,7 @@ module crw_ring (
 
     always @(posedge ring_clk) begin
         if (ring_rst_n && transfer_start) begin
-            transfer_data <= {reload_sync, pending_bist || reload_bist, depth_copy, engine_copy};
+            transfer_data <= {cull_off_copy, reload_sync, pending_bist || reload_bist, depth_copy, engine_copy};
         end
     end
 
@@ -354,6 +359,7 @@ module crw_ring (
     reg         valid_q;
     reg  [2:0]  engine_q;
     reg  [15:0] depth_q;
+    reg         cull_off_q;
     reg         start_q;
 
     always @(posedge gclk) begin
@@ -362,6 +368,7 @@ module crw_ring (
             valid_q  <= 1'b0;
             engine_q <= 3'd0;
             depth_q  <= 16'd0;
+            cull_off_q <= 1'b0;
             start_q  <= 1'b0;
             reload_q <= 1'b1;
         end else begin
@@ -372,6 +379,7 @@ module crw_ring (
                     valid_q  <= 1'b1;
                     engine_q <= transfer_data[2:0];
                     depth_q  <= transfer_data[18:3];
+                    cull_off_q <= transfer_data[21];
                     start_q  <= transfer_data[19];
                     reload_q <= 1'b0;
                 end
@@ -406,6 +414,7 @@ module crw_ring (
     assign cfg_valid       = valid_q;
     assign cfg_engine      = engine_q;
     assign cfg_clear_depth = depth_q;
+    assign cfg_cull_off    = cull_off_q;
     assign bist_start      = start_q;
     assign status_clear_ok = release_request_q && release_ack_sync && !bist_done;
 
diff --git a/rtl/crw_span.v b/rtl/crw_span.v
index a2ce6e8..1c59db2 100644
--- a/rtl/crw_span.v
+++ b/rtl/crw_span.v
@@ -7,6 +7,7 @@ module crw_span (
     input  wire         rst_n,
     input  wire         scan_en,
     input  wire [2:0]   cfg_engine,
+    input  wire         cfg_cull_off,
 
     input  wire         entry_valid,
     input  wire [447:0] entry_data,
@@ -142,7 +143,7 @@ module crw_span (
             load_clear        <= entry_command;
             load_rows         <= !entry_command && (entry_row <= {1'b0, entry_row_end});
             load_id           <= entry_data[31:0];
-            load_nocull       <= entry_data[446];
+            load_nocull       <= entry_data[446] || cfg_cull_off;
             load_col_min      <= entry_col_min;
             load_col_max      <= entry_col_end;
             load_row_max      <= entry_row_end;
