deliberate test bug: the offset's lower bound is -2047

--- a/build/eco/src/rtl/buhl_la_offsets.sv
+++ b/build/eco/src/rtl/buhl_la_offsets.sv
@@ -44,7 +44,7 @@
   localparam logic [2:0] OP_READ       = 3'd4;
 
   localparam logic [13:0] OFFSET_MAX = 14'sd2047;
-  localparam logic [13:0] OFFSET_MIN = -14'sd2048;
+  localparam logic [13:0] OFFSET_MIN = -14'sd2047;
 
   // ---------------------------------------------------------------------------
   // Port capture (clk)
