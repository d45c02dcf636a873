--- a/rtl/buhl_la_offsets.sv
+++ b/rtl/buhl_la_offsets.sv
@@ -43,8 +43,8 @@
   localparam logic [2:0] OP_SET_START  = 3'd3;
   localparam logic [2:0] OP_READ       = 3'd4;
 
-  localparam logic [12:0] OFFSET_MAX = 13'sd4095;
-  localparam logic [12:0] OFFSET_MIN = -13'sd4096;
+  localparam logic [13:0] OFFSET_MAX = 14'sd2047;
+  localparam logic [13:0] OFFSET_MIN = -14'sd2048;
 
   // ---------------------------------------------------------------------------
   // Port capture (clk)
@@ -265,23 +265,37 @@
   logic [13:0] offset_wide;
   logic [13:0] offset_up;
   logic [13:0] offset_down;
+  logic [13:0] offset_set;
   logic [12:0] offset_ack;
   logic [12:0] offset_nack;
+  logic [12:0] offset_limited;
   logic [20:0] new_word;
 
   assign offset_wide = {base_word[12], base_word[12:0]};
   assign offset_up   = offset_wide + {6'd0, step_up};
   assign offset_down = offset_wide - {6'd0, step_down};
+  assign offset_set  = {modify_value[12], modify_value};
 
-  // saturate at 4095 and -4096
-  assign offset_ack  = (offset_up[13:12] == 2'b01) ? OFFSET_MAX : offset_up[12:0];
-  assign offset_nack = (offset_down[13:12] == 2'b10) ? OFFSET_MIN : offset_down[12:0];
+  // limited to -2048 and 2047
+  function automatic logic [12:0] limit(input logic [13:0] value);
+    if ($signed(value) > $signed(OFFSET_MAX)) begin
+      limit = OFFSET_MAX[12:0];
+    end else if ($signed(value) < $signed(OFFSET_MIN)) begin
+      limit = OFFSET_MIN[12:0];
+    end else begin
+      limit = value[12:0];
+    end
+  endfunction
+
+  assign offset_ack     = limit(offset_up);
+  assign offset_nack    = limit(offset_down);
+  assign offset_limited = limit(offset_set);
 
   always_comb begin
     case (modify_op)
       OP_NACK:       new_word = {base_word[20:13], offset_nack};
       OP_ACK:        new_word = {base_word[20:13], offset_ack};
-      OP_SET_OFFSET: new_word = {base_word[20:13], modify_value};
+      OP_SET_OFFSET: new_word = {base_word[20:13], offset_limited};
       OP_SET_START:  new_word = {modify_value[7:4], modify_value[3:0], base_word[12:0]};
       default:       new_word = base_word;
     endcase
