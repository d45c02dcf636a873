--- a/rtl/buhl_la.sv
+++ b/rtl/buhl_la.sv
@@ -322,6 +322,7 @@
     .tbl_cal         (tbl_cal),
     .tbl_thr         (tbl_thr),
     .commit_hold     (commit_hold),
+    .table_copy      (table_wake),
     .search_boundary (search_boundary),
     .off_rd_valid    (off_rd_valid),
     .off_rd_ready    (off_rd_ready),
--- a/rtl/buhl_la_search_unit.sv
+++ b/rtl/buhl_la_search_unit.sv
@@ -29,6 +29,7 @@
   input  logic [28*16-1:0]   tbl_cal,
   input  logic [28*26-1:0]   tbl_thr,
   input  logic               commit_hold,
+  input  logic               table_copy,
   output logic               search_boundary,
 
   // offset macro
@@ -287,6 +288,24 @@
   );
 
   // ---------------------------------------------------------------------------
+  // New-table flag
+  // ---------------------------------------------------------------------------
+  // A copy falls only while the search waits at the boundary, after the last
+  // user's hand-off, so the next searched user to be handed off is the first
+  // one on the new table. An error user leaves the flag for the next one.
+  logic table_new_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      table_new_flag <= 1'b0;
+    end else if (table_copy) begin
+      table_new_flag <= 1'b1;
+    end else if (hand_valid && hand_ready && !hand_error) begin
+      table_new_flag <= 1'b0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Rating and record queue
   // ---------------------------------------------------------------------------
   logic         record_valid;
@@ -302,6 +321,7 @@
     .hand_user    (hand_user),
     .hand_scode   (hand_scode),
     .hand_error   (hand_error),
+    .hand_table_new (table_new_flag),
     .hand_buffer  (hand_buffer),
     .hand_offset  (hand_offset),
     .hand_pass1   (hand_pass1),
--- a/rtl/buhl_la_rating.sv
+++ b/rtl/buhl_la_rating.sv
@@ -14,6 +14,7 @@
   input  logic [5:0]         hand_user,
   input  logic [2:0]         hand_scode,
   input  logic               hand_error,
+  input  logic               hand_table_new,
   input  logic               hand_buffer,
   input  logic signed [12:0] hand_offset,
   input  logic               hand_pass1,
@@ -59,6 +60,7 @@
   logic [5:0]         user;
   logic [2:0]         scode;
   logic               error;
+  logic               table_new;
   logic               buffer;
   logic signed [12:0] offset;
   logic               pass1;
@@ -117,6 +119,7 @@
       user        <= hand_user;
       scode       <= hand_scode;
       error       <= hand_error;
+      table_new   <= hand_table_new && !hand_error;
       buffer      <= hand_buffer;
       mcs_valid   <= 1'b0;
       streams     <= 1'b0;
@@ -378,7 +381,8 @@
     levels,
     6'd0,
     total2,
-    7'd0,
+    6'd0,
+    table_new,
     total1,
     ratings,
     sequence_count,
--- a/rtl/buhl_la_ingest.sv
+++ b/rtl/buhl_la_ingest.sv
@@ -365,8 +365,7 @@
     end
   end
 
-  // The reset is asserted asynchronously, so the ready register can still be
-  // high in the first cycle of a reset. Masking it keeps the port closed then.
+  // The ready register clears one edge after the reset rises
   assign chan_tready = ready_reg & ~rst;
 
   // ===========================================================================
--- a/rtl/buhl_la_offsets.sv
+++ b/rtl/buhl_la_offsets.sv
@@ -123,7 +123,7 @@
     end
   end
 
-  // masked by the asynchronously asserted reset, as at the ring input
+  // masked by the reset from the edge on which it rises, as at the ring input
   assign fb_ready = accepting & ~rst;
 
   // ---------------------------------------------------------------------------
--- a/rtl/buhl_la_record_queue.sv
+++ b/rtl/buhl_la_record_queue.sv
@@ -19,8 +19,7 @@
   logic pop;
   logic valid_reg;
 
-  // The reset is asserted asynchronously, so the valid register can still be
-  // high in the first cycle of a reset. Masking it keeps the port quiet then.
+  // The valid register clears one edge after the reset rises
   assign dec_tvalid = valid_reg & ~rst;
 
   assign push = record_valid && record_ready;
--- a/rtl/buhl_la_reset_sync.sv
+++ b/rtl/buhl_la_reset_sync.sv
@@ -1,5 +1,5 @@
 // =============================================================================
-// buhl_la_reset_sync.sv : asynchronous assert, synchronous release
+// buhl_la_reset_sync.sv : reset synchronizer, asserted and released on edges
 // =============================================================================
 module buhl_la_reset_sync (
   input  logic clk,
@@ -10,17 +10,21 @@
   logic stage1;
   logic stage2;
 
-  // The only asynchronous flops of the design. Both preset while rst_n is low.
+  // Only the first stage presets while rst_n is low. The second takes it on
+  // the next edge, so that the reset, the port masks and the clock-gate
+  // enables that follow it change only on a clock edge.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage1 <= 1'b1;
-      stage2 <= 1'b1;
     end else begin
       stage1 <= 1'b0;
-      stage2 <= stage1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    stage2 <= stage1;
+  end
+
   assign rst = stage2;
 
 endmodule
--- a/rtl/buhl_la_ring_station.sv
+++ b/rtl/buhl_la_ring_station.sv
@@ -68,9 +68,9 @@
     end
   end
 
-  // The registered ready is masked by the reset, which is asserted
-  // asynchronously. No word is taken at the first edge of a reset, and one
-  // can be taken in the first cycle after it.
+  // The reset rises on an edge and the registers clear on the next, so the
+  // mask closes the port for that cycle. A word can be taken in the first
+  // cycle after the reset.
   assign ring_in_ready = accepting & ~rst;
 
   // ---------------------------------------------------------------------------
@@ -115,8 +115,7 @@
     end
   end
 
-  // The reset is asserted asynchronously, so the outgoing flag can still be
-  // high in the first cycle of a reset. Masking it keeps the port quiet then.
+  // The outgoing flag clears one edge after the reset rises
   assign ring_out_valid = outgoing & ~rst;
   assign ring_out_data  = slot;
 
