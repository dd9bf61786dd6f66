Port trace demonstration: a macroblock's first token holds its first bool for one cycle

This patch is applied on top of the speed grade's series into a copy of its own, never into the
released sources. The first token of each macroblock waits one cycle in TOKEN_SPLIT after
first_bool is set, before its first split. Every record keeps its content and order, the tokens that
follow within the macroblock keep their timing, so the bench and the check of the idle cycles
between tokens pass, and only the port trace against release 1.3 can find the records a cycle late.

Hunks of rtl/edec_engine_token.sv, in order:
1. The flags mb_first_token and first_hold.
2. The split waits while first_hold is set, which the cycle after TOKEN_WAIT of a macroblock's
   first token sets.

--- a/rtl/edec_engine_token.sv
+++ b/rtl/edec_engine_token.sv
@@ -166,6 +166,8 @@
   logic [63:0]      cat_widths;
   logic             first_bool;
   logic [7:0]       prob_next;
+  logic             mb_first_token;
+  logic             first_hold;
 
   assign node_probs = prob_data;
   assign cat_bases = {16'd0, DCT_CAT_BASE};
@@ -181,7 +183,22 @@
     end
   end
 
-  assign split_en = state == TOKEN_SPLIT && window_ready && !(mode == MODE_SIGN && fifo_full);
+  // Mutant: a macroblock's first token holds its first split for one cycle.
+  assign split_en = state == TOKEN_SPLIT && window_ready && !(mode == MODE_SIGN && fifo_full) && !first_hold;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mb_first_token <= 1'b0;
+      first_hold <= 1'b0;
+    end else begin
+      if (state == TOKEN_IDLE && mb_start) begin
+        mb_first_token <= 1'b1;
+      end else if (state == TOKEN_DECIDE) begin
+        mb_first_token <= 1'b0;
+      end
+      first_hold <= state == TOKEN_WAIT && mb_first_token;
+    end
+  end
   assign decide_en = state == TOKEN_DECIDE;
   assign above_out = above;
   assign magnitude = {5'd0, base} + {1'b0, extra};
