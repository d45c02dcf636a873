deliberate test bug: the second reset synchronizer stage presets with the first, as in release 2.1

--- a/build/eco/src/rtl/buhl_la_reset_sync.sv
+++ b/build/eco/src/rtl/buhl_la_reset_sync.sv
@@ -21,8 +21,12 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    stage2 <= stage1;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage2 <= 1'b1;
+    end else begin
+      stage2 <= stage1;
+    end
   end
 
   assign rst = stage2;
