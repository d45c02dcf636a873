deliberate test bug: the offset's upper bound is 2046

--- a/build/eco/src/rtl/buhl_la_offsets.sv
+++ b/build/eco/src/rtl/buhl_la_offsets.sv
@@ -43,7 +43,7 @@
   localparam logic [2:0] OP_SET_START  = 3'd3;
   localparam logic [2:0] OP_READ       = 3'd4;
 
-  localparam logic [13:0] OFFSET_MAX = 14'sd2047;
+  localparam logic [13:0] OFFSET_MAX = 14'sd2046;
   localparam logic [13:0] OFFSET_MIN = -14'sd2048;
 
   // ---------------------------------------------------------------------------
