deliberate test bug: the search leaves FINISH for GAP before its hand-off is taken

--- a/build/eco/src/rtl/buhl_la_search.sv
+++ b/build/eco/src/rtl/buhl_la_search.sv
@@ -207,7 +207,7 @@
         end
 
         FINISH: begin
-          if (!(off_wb_valid && !off_wb_ready) && !(hand_valid && !hand_ready)) begin
+          if (!(off_wb_valid && !off_wb_ready)) begin
             state <= GAP;
           end
         end
