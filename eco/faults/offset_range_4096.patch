deliberate test bug: the offsets keep the range of release 1.2, 4095 and -4096

--- a/build/eco/src/rtl/buhl_la_offsets.sv
+++ b/build/eco/src/rtl/buhl_la_offsets.sv
@@ -43,8 +43,8 @@
   localparam logic [2:0] OP_SET_START  = 3'd3;
   localparam logic [2:0] OP_READ       = 3'd4;
 
-  localparam logic [13:0] OFFSET_MAX = 14'sd2047;
-  localparam logic [13:0] OFFSET_MIN = -14'sd2048;
+  localparam logic [13:0] OFFSET_MAX = 14'sd4095;
+  localparam logic [13:0] OFFSET_MIN = -14'sd4096;
 
   // ---------------------------------------------------------------------------
   // Port capture (clk)
