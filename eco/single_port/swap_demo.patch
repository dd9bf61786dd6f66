Record swap demonstration: engine 0 swaps two coefficient records of one macroblock

This patch is applied to a copy of the single-port sources, never to the sources themselves. After
each reset, engine 0's 100th record, or the first one after it with a second coefficient record of
the same macroblock behind it, leaves after that record, so the two records swap places on m_axis.
A coefficient record at the head of engine 0's FIFO waits until the next record has arrived.

--- a/rtl/edec_engine_fifo.sv
+++ b/rtl/edec_engine_fifo.sv
@@ -30,15 +30,44 @@
   logic [6:0]             out_row;
   logic [6:0]             out_col;
   logic                   row_wrap;
+  logic [31:0]            popped;
+  logic                   swapped;
+  logic                   pair_wait;
+  logic                   swap_first;
+  logic                   swap_second;
 
   assign full = count == (AW+1)'(DEPTH);
   assign empty = count == '0;
   assign pop = rec_valid && rec_ready;
-  assign head = entries[read_ptr];
+  assign head = swap_first ? entries[read_ptr + 1'b1] : swap_second ? entries[read_ptr - 1'b1] : entries[read_ptr];
+
+  // Mutant: engine 0 sends its 100th record after reset, or the first one after it with a second
+  // coefficient record of the same macroblock behind it, after that record. The two swap places. A
+  // coefficient record at the head waits until the next record is in the FIFO.
+  localparam int SWAPPED_RECORD = 100;
+
+  assign pair_wait = (ID == 0) && !swapped && !swap_second && (popped >= SWAPPED_RECORD - 1) && (count == 1)
+    && !entries[read_ptr][29];
+  assign swap_first = (ID == 0) && !swapped && !swap_second && (popped >= SWAPPED_RECORD - 1) && (count >= 2)
+    && !entries[read_ptr][29] && !entries[read_ptr + 1'b1][29];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      popped <= '0;
+      swapped <= 1'b0;
+      swap_second <= 1'b0;
+    end else if (pop) begin
+      popped <= popped + 1;
+      swap_second <= swap_first;
+      if (swap_second) begin
+        swapped <= 1'b1;
+      end
+    end
+  end
   assign row_wrap = {1'b0, out_col} + 8'd1 == width_mb;
 
   // build the record at the head
-  assign rec_valid = !empty;
+  assign rec_valid = !empty && !pair_wait;
 
   always_comb begin
     if (head[29]) begin
