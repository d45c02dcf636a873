deliberate test bug: op 2 writes its 13-bit value without the limits

--- a/build/eco/src/rtl/buhl_la_offsets.sv
+++ b/build/eco/src/rtl/buhl_la_offsets.sv
@@ -295,7 +295,7 @@
     case (modify_op)
       OP_NACK:       new_word = {base_word[20:13], offset_nack};
       OP_ACK:        new_word = {base_word[20:13], offset_ack};
-      OP_SET_OFFSET: new_word = {base_word[20:13], offset_limited};
+      OP_SET_OFFSET: new_word = {base_word[20:13], modify_value};
       OP_SET_START:  new_word = {modify_value[7:4], modify_value[3:0], base_word[12:0]};
       default:       new_word = base_word;
     endcase
