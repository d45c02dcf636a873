deliberate test bug: table_new reaches the record one searched user late

--- a/build/eco/src/rtl/buhl_la_search_unit.sv
+++ b/build/eco/src/rtl/buhl_la_search_unit.sv
@@ -305,6 +305,16 @@
     end
   end
 
+  logic table_new_late;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      table_new_late <= 1'b0;
+    end else if (hand_valid && hand_ready && !hand_error) begin
+      table_new_late <= table_new_flag;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Rating and record queue
   // ---------------------------------------------------------------------------
@@ -321,7 +331,7 @@
     .hand_user    (hand_user),
     .hand_scode   (hand_scode),
     .hand_error   (hand_error),
-    .hand_table_new (table_new_flag),
+    .hand_table_new (table_new_late),
     .hand_buffer  (hand_buffer),
     .hand_offset  (hand_offset),
     .hand_pass1   (hand_pass1),
