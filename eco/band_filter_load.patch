--- a/rtl/jse_band_filter.sv
+++ b/rtl/jse_band_filter.sv
@@ -2,9 +2,10 @@
 //
 // For each decimated sample v the error e = v - w is formed, e * K is built
 // over twelve cycles, two bits of K a cycle from the top, and added into the
-// 48-bit state S. The first sample after a restart or band event loads S
-// instead and goes through the same sequence with e = 0, so every sample
-// takes the same number of cycles. Samples are at least 16 cycles apart.
+// 48-bit state S. After a restart, samples v[0] to v[6] load S instead, and
+// after a band event the first sample does; a sample that loads S goes
+// through the same sequence with e = 0, so every sample takes the same
+// number of cycles. Samples are at least 16 cycles apart.
 module jse_band_filter (
     input  logic             clk,
     input  logic             rst_n,
@@ -39,6 +40,8 @@
     // [12] are the twelve multiply steps and step[13] adds the product into S.
     logic [13:0] step;
     logic        load_pending;
+    logic [2:0]  startup_count;
+    logic        chain_steady;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -50,12 +53,27 @@
         end
     end
 
+    // Start-up count
+    // v[0] to v[5] after a restart hold the start-up transient of the CIC and
+    // halfband; v[6] is the first sample formed from received beats alone.
+    assign chain_steady = (startup_count == 3'd6);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            startup_count <= 3'd0;
+        end else if (restart) begin
+            startup_count <= 3'd0;
+        end else if (in_valid && !chain_steady) begin
+            startup_count <= startup_count + 3'd1;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             load_pending <= 1'b1;
         end else if (restart || band_event) begin
             load_pending <= 1'b1;
-        end else if (in_valid) begin
+        end else if (in_valid && chain_steady) begin
             load_pending <= 1'b0;
         end
     end
@@ -111,7 +129,7 @@
     end
 
     // State
-    // The first sample after a restart or band event loads S = v << 24.
+    // A sample that loads S sets S = v << 24.
     always_ff @(posedge datapath_clk or negedge rst_n) begin
         if (!rst_n) begin
             state <= 48'd0;
@@ -158,7 +176,8 @@
     assign out_w = state[47:24];
 
     // Settle count
-    // The sample that loads S counts as the first.
+    // Samples before v[6] after a restart are not counted; the sample that
+    // loads S counts as the first.
     logic [23:0] settle_count;
     logic [23:0] settle_limit;
 
@@ -169,7 +188,7 @@
             settle_count <= 24'd0;
         end else if (restart || band_event) begin
             settle_count <= 24'd0;
-        end else if (in_valid && settle_count != 24'hffffff) begin
+        end else if (in_valid && chain_steady && settle_count != 24'hffffff) begin
             settle_count <= settle_count + 24'd1;
         end
     end
