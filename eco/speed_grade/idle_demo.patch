Idle cycle demonstration: one more idle cycle before each token's first bool

This patch is applied on top of the speed grade's series into a copy of its own, never into the
released sources. It adds the state TOKEN_HOLD between TOKEN_WAIT and TOKEN_SPLIT, so every token
has three idle cycles before it, and the check of the idle cycles between tokens must stop the
bench.

Hunks of rtl/edec_engine_token.sv, in order:
1. The new state TOKEN_HOLD.
2. TOKEN_WAIT goes to TOKEN_HOLD, and TOKEN_HOLD to TOKEN_SPLIT.

--- a/rtl/edec_engine_token.sv
+++ b/rtl/edec_engine_token.sv
@@ -32,6 +32,7 @@
     TOKEN_IDLE,
     TOKEN_READ,
     TOKEN_WAIT,
+    TOKEN_HOLD,
     TOKEN_SPLIT,
     TOKEN_DECIDE,
     TOKEN_END
@@ -391,6 +392,9 @@
         end
         TOKEN_WAIT: begin
           first_bool <= 1'b1;
+          state <= TOKEN_HOLD;
+        end
+        TOKEN_HOLD: begin
           state <= TOKEN_SPLIT;
         end
         TOKEN_SPLIT: begin
