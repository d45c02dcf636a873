deliberate test bug: the core copies the staged table without waiting for the search boundary

--- a/build/eco/src/rtl/buhl_la_commit_core.sv
+++ b/build/eco/src/rtl/buhl_la_commit_core.sv
@@ -27,7 +27,7 @@
 
   // copy only while the synchronized request is high
   assign commit_hold = request & ~ack;
-  assign copy        = commit_hold & search_boundary;
+  assign copy        = commit_hold;
 
   always_ff @(posedge clk) begin
     if (rst) begin
