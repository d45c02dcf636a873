deliberate test bug: an error user's hand-off clears the table_new flag

--- a/build/eco/src/rtl/buhl_la_search_unit.sv
+++ b/build/eco/src/rtl/buhl_la_search_unit.sv
@@ -300,7 +300,7 @@
       table_new_flag <= 1'b0;
     end else if (table_copy) begin
       table_new_flag <= 1'b1;
-    end else if (hand_valid && hand_ready && !hand_error) begin
+    end else if (hand_valid && hand_ready) begin
       table_new_flag <= 1'b0;
     end
   end
