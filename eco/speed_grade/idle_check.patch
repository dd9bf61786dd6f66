Speed grade: check the idle cycles between tokens

The probability register of the speed grade must not cost a cycle between tokens. An assertion holds
the decoder to at most two idle cycles there: after the second cycle of a token's last bool, when
another token of the macroblock follows, the decoder is back in TOKEN_SPLIT within three cycles,
unless an abort or reset has sent it to TOKEN_IDLE.

Hunk of rtl/edec_engine_token.sv:
1. The assertion next_token_within_3_cycles, with its two conditions.

--- a/rtl/edec_engine_token.sv
+++ b/rtl/edec_engine_token.sv
@@ -514,4 +514,18 @@
     end
   end
 
+  // check the idle cycles between tokens
+  // A token that follows another in the macroblock starts its first bool within three cycles of the
+  // last bool before it, unless an abort or reset has sent the decoder back to TOKEN_IDLE.
+  logic next_token;
+  logic split_or_idle;
+
+  assign next_token = state == TOKEN_DECIDE && prob_read_next;
+  assign split_or_idle = state == TOKEN_SPLIT || state == TOKEN_IDLE;
+
+  next_token_within_3_cycles : assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+    $past(next_token, 3) |-> split_or_idle || $past(split_or_idle) || $past(split_or_idle, 2)
+  );
+
 endmodule
