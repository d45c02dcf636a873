deliberate test bug: record bit table_new is stuck at 0

--- a/build/eco/src/rtl/buhl_la_rating.sv
+++ b/build/eco/src/rtl/buhl_la_rating.sv
@@ -119,7 +119,7 @@
       user        <= hand_user;
       scode       <= hand_scode;
       error       <= hand_error;
-      table_new   <= hand_table_new && !hand_error;
+      table_new   <= 1'b0;
       buffer      <= hand_buffer;
       mcs_valid   <= 1'b0;
       streams     <= 1'b0;
