Speed grade: the node's probability select leaves the split cycle

The split multiply of a bool's first cycle no longer waits for the 11-way select of the node's
probability. That select now runs in the second cycle beside the compare, for both values of the bit,
and the decoded bit picks the next bool's probability into a register. Each bool still takes two
cycles and at most two idle cycles stay between tokens, so every port keeps its behaviour cycle for
cycle.

Hunks of rtl/edec_engine_token.sv, in order:
1. The multiply reads a three-way select of the new register prob_next and bytes 0 and 1 of the
   captured word, chosen by first_bool and the token's start node (node[0]). A token's first bool
   thus follows the capture register directly, and no idle cycle is added before it.
2. and 3. extra_last names the last extra bit once, for the mode update and the new select. The new
   select gives the probabilities of both children of the current node, the first extra bit's
   probability at a category leaf, the next extra bit's in extra-bits mode, and 128 before the
   sign. A bit that ends the token leaves its candidate unused, because the next token starts from
   the captured word.
4. and 5. first_bool is set in TOKEN_WAIT, when the word of a new token is captured, and cleared by
   the token's first split. It is reset with the state.
6. The mode update uses extra_last instead of the same sum.
7. The decoded bit loads prob_next in TOKEN_DECIDE.

--- a/rtl/edec_engine_token.sv
+++ b/rtl/edec_engine_token.sv
@@ -159,21 +159,26 @@
 
   // select the bool's probability
   // The captured probability word is read for every bool of a token, so the memories take no other access
-  // while a macroblock is decoded.
-  logic [127:0] node_probs;
-  logic [63:0]  cat_bases;
-  logic [63:0]  cat_widths;
+  // while a macroblock is decoded. A token's first bool takes its start node's byte straight from the
+  // captured word, and every later bool takes the probability that the bool before it picked.
+  logic [10:0][7:0] node_probs;
+  logic [63:0]      cat_bases;
+  logic [63:0]      cat_widths;
+  logic             first_bool;
+  logic [7:0]       prob_next;
 
-  assign node_probs = {40'd0, prob_data};
+  assign node_probs = prob_data;
   assign cat_bases = {16'd0, DCT_CAT_BASE};
   assign cat_widths = {16'd0, DCT_CAT_BITS};
 
   always_comb begin
-    case (mode)
-      MODE_TREE: prob = node_probs[8*node +: 8];
-      MODE_EXTRA: prob = extra_prob(category, extra_index);
-      default: prob = 8'd128;
-    endcase
+    if (!first_bool) begin
+      prob = prob_next;
+    end else if (node[0]) begin
+      prob = node_probs[1];
+    end else begin
+      prob = node_probs[0];
+    end
   end
 
   assign split_en = state == TOKEN_SPLIT && window_ready && !(mode == MODE_SIGN && fifo_full);
@@ -193,6 +198,7 @@
   logic       block_flag;
   logic       token_done;
   logic [7:0] cat_bits;
+  logic       extra_last;
 
   always_comb begin
     leaf_eob = 1'b0;
@@ -250,10 +256,75 @@
   end
 
   assign cat_bits = cat_widths[8*category +: 8];
+  assign extra_last = {4'd0, extra_index} + 8'd1 == cat_bits;
   assign token_done = mode == MODE_SIGN || (mode == MODE_TREE && leaf_zero);
   assign block_done = (mode == MODE_TREE && leaf_eob) || (token_done && position == 4'd15);
   assign block_flag = (mode == MODE_TREE && leaf_eob) ? eob_flag : 1'b1;
 
+  // select the next bool's probability for either bit
+  // Both candidates are selected while the compare runs, so that the decoded bit only picks one of them.
+  // A bit that ends the token leaves its candidate unused, because the next token starts from the
+  // captured word.
+  logic [7:0] prob_if_zero;
+  logic [7:0] prob_if_one;
+
+  always_comb begin
+    prob_if_zero = 8'd128;
+    prob_if_one = 8'd128;
+    case (mode)
+      MODE_TREE: begin
+        case (node)
+          4'd0: begin
+            prob_if_one = node_probs[1];
+          end
+          4'd1: begin
+            prob_if_one = node_probs[2];
+          end
+          4'd2: begin
+            prob_if_one = node_probs[3];
+          end
+          4'd3: begin
+            prob_if_zero = node_probs[4];
+            prob_if_one = node_probs[6];
+          end
+          4'd4: begin
+            prob_if_one = node_probs[5];
+          end
+          4'd5: begin
+          end
+          4'd6: begin
+            prob_if_zero = node_probs[7];
+            prob_if_one = node_probs[8];
+          end
+          4'd7: begin
+            prob_if_zero = extra_prob(3'd0, 4'd0);
+            prob_if_one = extra_prob(3'd1, 4'd0);
+          end
+          4'd8: begin
+            prob_if_zero = node_probs[9];
+            prob_if_one = node_probs[10];
+          end
+          4'd9: begin
+            prob_if_zero = extra_prob(3'd2, 4'd0);
+            prob_if_one = extra_prob(3'd3, 4'd0);
+          end
+          default: begin
+            prob_if_zero = extra_prob(3'd4, 4'd0);
+            prob_if_one = extra_prob(3'd5, 4'd0);
+          end
+        endcase
+      end
+      MODE_EXTRA: begin
+        if (!extra_last) begin
+          prob_if_zero = extra_prob(category, extra_index + 4'd1);
+          prob_if_one = extra_prob(category, extra_index + 4'd1);
+        end
+      end
+      default: begin
+      end
+    endcase
+  end
+
   // request the next probability read
   // This is the next state of the memories' input registers, so the read still leaves in TOKEN_READ.
   always_comb begin
@@ -299,6 +370,7 @@
       state <= TOKEN_IDLE;
       mode <= MODE_TREE;
       mb_done <= 1'b0;
+      first_bool <= 1'b0;
     end else if (clear) begin
       state <= TOKEN_IDLE;
       mb_done <= 1'b0;
@@ -318,10 +390,12 @@
           state <= TOKEN_WAIT;
         end
         TOKEN_WAIT: begin
+          first_bool <= 1'b1;
           state <= TOKEN_SPLIT;
         end
         TOKEN_SPLIT: begin
           if (split_en) begin
+            first_bool <= 1'b0;
             state <= TOKEN_DECIDE;
           end
         end
@@ -358,7 +432,7 @@
             end
           end
           MODE_EXTRA: begin
-            if ({4'd0, extra_index} + 8'd1 == cat_bits) begin
+            if (extra_last) begin
               mode <= MODE_SIGN;
             end
           end
@@ -395,6 +469,7 @@
     end
 
     if (state == TOKEN_DECIDE) begin
+      prob_next <= bit_in ? prob_if_one : prob_if_zero;
       case (mode)
         MODE_TREE: begin
           node <= tree_next;
