Speed grade: both outcomes of a bool are normalized beside the compare

The worst loop path ran in the second cycle from the split register through the compare, the pick of
range and value, the leading-zero count of the picked range and the window's advance. The count and
the normalizing shifts now work on both outcomes while the compare runs, so the compare's result only
selects finished values and one of two finished counts. Range, value and shift are the same as
before in every cycle.

Hunks of rtl/edec_engine_bool.sv, in order:
1. The count of leading zeros becomes a function, since each outcome needs its own.
2. The outcome for a 0 keeps split and value, the outcome for a 1 takes range - split and
   value - split, and each has its own zero count, normalized range and value window. The compare
   then selects range, value and the shift to the window, which is no longer a count of a picked
   range.
3. The renormalizing register loads the selected range and value.

--- a/rtl/edec_engine_bool.sv
+++ b/rtl/edec_engine_bool.sv
@@ -21,10 +21,28 @@
   logic [7:0]  range_minus_one;
   logic [7:0]  range_sub;
   logic [7:0]  value_sub;
+  logic [2:0]  zeros_if_zero;
+  logic [2:0]  zeros_if_one;
+  logic [7:0]  range_if_zero;
+  logic [7:0]  range_if_one;
+  logic [15:0] window_if_zero;
+  logic [15:0] window_if_one;
   logic [7:0]  range_pick;
   logic [7:0]  value_pick;
-  logic [15:0] value_window;
-  logic [2:0]  zeros;
+
+  // count leading zeros
+  function automatic logic [2:0] leading_zeros(input logic [7:0] interval);
+    casez (interval)
+      8'b1???????: leading_zeros = 3'd0;
+      8'b01??????: leading_zeros = 3'd1;
+      8'b001?????: leading_zeros = 3'd2;
+      8'b0001????: leading_zeros = 3'd3;
+      8'b00001???: leading_zeros = 3'd4;
+      8'b000001??: leading_zeros = 3'd5;
+      8'b0000001?: leading_zeros = 3'd6;
+      default:     leading_zeros = 3'd7;
+    endcase
+  endfunction
 
   // compute the split
   assign range_minus_one = range - 8'd1;
@@ -36,29 +54,23 @@
     end
   end
 
-  // compare and pick the interval
-  assign bit_out = value >= split;
+  // normalize both intervals
+  // Each outcome gets its own zero count and shifted range and value beside the compare, so that the
+  // compare's result only selects among finished values and the shift to the window.
   assign range_sub = range - split;
   assign value_sub = value - split;
-  assign range_pick = bit_out ? range_sub : split;
-  assign value_pick = bit_out ? value_sub : value;
+  assign zeros_if_zero = leading_zeros(split);
+  assign zeros_if_one = leading_zeros(range_sub);
+  assign range_if_zero = split << zeros_if_zero;
+  assign range_if_one = range_sub << zeros_if_one;
+  assign window_if_zero = {value, stream_bits} << zeros_if_zero;
+  assign window_if_one = {value_sub, stream_bits} << zeros_if_one;
 
-  // count leading zeros
-  always_comb begin
-    casez (range_pick)
-      8'b1???????: zeros = 3'd0;
-      8'b01??????: zeros = 3'd1;
-      8'b001?????: zeros = 3'd2;
-      8'b0001????: zeros = 3'd3;
-      8'b00001???: zeros = 3'd4;
-      8'b000001??: zeros = 3'd5;
-      8'b0000001?: zeros = 3'd6;
-      default:     zeros = 3'd7;
-    endcase
-  end
-
-  assign shift = {1'b0, zeros};
-  assign value_window = {value_pick, stream_bits} << zeros;
+  // compare and pick the outcome
+  assign bit_out = value >= split;
+  assign shift = {1'b0, bit_out ? zeros_if_one : zeros_if_zero};
+  assign range_pick = bit_out ? range_if_one : range_if_zero;
+  assign value_pick = bit_out ? window_if_one[15:8] : window_if_zero[15:8];
 
   // renormalize in one step
   always_ff @(posedge clk) begin
@@ -68,8 +80,8 @@
     end else if (prime_en) begin
       value <= stream_bits;
     end else if (decide_en) begin
-      range <= range_pick << zeros;
-      value <= value_window[15:8];
+      range <= range_pick;
+      value <= value_pick;
     end
   end
 
