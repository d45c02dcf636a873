deliberate test bug: record bit table_new is set in every record

--- a/build/eco/src/rtl/buhl_la_rating.sv
+++ b/build/eco/src/rtl/buhl_la_rating.sv
@@ -382,7 +382,7 @@
     6'd0,
     total2,
     6'd0,
-    table_new,
+    1'b1,
     total1,
     ratings,
     sequence_count,
